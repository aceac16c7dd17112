-- ----------------------------------------------------------------------
-- pipeline.m   Store and lookup pipeline model, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  ADDRESSES     : 2;
  WAYS          : 2;
  SLOTS         : 2;
  BYTES         : 2;
  STAGING_DEPTH : 2;
  LENGTH        : 4;
  STORES        : 6;
  OUTSTANDING   : 1;

  -- Every switch is true in the checked model. Setting one false
  -- removes one rule and must make a property fail.
  MERGE_COPY    : true;   -- merge buffer entry copied at the compare step
  HOLD_STAGING  : true;   -- staging entry kept until its writes take effect
  SAME_EDGE     : true;   -- index write on the edge of the log write
  SEAL          : true;   -- comparison waits for the seal
  EMPTY_WAITS   : true;   -- an interval with no store is never ended

  -- Not in the plan's list. Without it a store of the closed interval
  -- still merging in staging outranks a younger store already in the
  -- new half, and a lookup returns the older byte.
  SEAL_TO_OPEN  : true;   -- a new interval opens once the last is sealed

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  addr_t    : 0..ADDRESSES-1;
  way_t     : 0..WAYS-1;
  half_t    : 0..1;
  slot_t    : 0..SLOTS-1;
  byte_t    : 0..BYTES-1;
  value_t   : 0..1;
  entry_id  : 0..STAGING_DEPTH-1;
  fill_t    : 0..STAGING_DEPTH;
  count_t   : 0..LENGTH;
  used_t    : 0..SLOTS;
  out_t     : 0..OUTSTANDING;
  strobe_t  : 1..3;

  bytes_t   : array [byte_t] of value_t;
  mask_t    : array [byte_t] of boolean;

  word_t : record
    addr : addr_t;
    data : bytes_t;
    mask : mask_t;
    way  : way_t;
  end;

  stage_t : enum {
    S_QUEUED,                     -- waits to probe
    S_PROBE0, S_PROBE1,           -- probe registered, probe latched
    S_ALLOC,                      -- waits for the bank to grant its write
    S_READ, S_CAPTURE, S_DECODE,  -- merge read path
    S_MERGE,                      -- merge step on the next edge
    S_WRITEBACK                   -- waits for the bank to grant its write-back
  };

  store_t : record
    valid    : boolean;
    addr     : addr_t;
    data     : bytes_t;
    mask     : mask_t;
    stage    : stage_t;
    -- probe result
    hit      : boolean;
    hit_half : half_t;
    hit_slot : slot_t;
    free     : array [way_t] of boolean;
    -- placement
    half     : half_t;
    slot     : slot_t;
    way      : way_t;
    read     : boolean;           -- bank read needed
    have     : boolean;           -- word held in the pipeline registers
    word     : word_t;
  end;

  lookup_t : record
    valid    : boolean;
    stage    : 0..2;
    addr     : addr_t;
    exempt   : boolean;
    young    : half_t;
    expect   : array [byte_t] of 0..2;   -- 2: nothing stored
    staged   : bytes_t;
    smask    : mask_t;
    hit      : array [half_t] of boolean;
    slot     : array [half_t] of slot_t;
  end;

  phase_t : enum { H_FREE, H_OPEN, H_CLOSED, H_MATCHED, H_DISCARDED };

  half_state_t : record
    phase  : phase_t;
    count  : count_t;
    used   : used_t;
    sent   : used_t;
    done   : used_t;
    image  : array [addr_t] of array [byte_t] of 0..2;
  end;

  index_word_t : record
    valid : boolean;
    addr  : addr_t;
    half  : half_t;
    slot  : slot_t;
  end;

  outstanding_t : record
    half : half_t;
    slot : slot_t;
    way  : way_t;
    word : word_t;
  end;

  merge_buffer_t : record
    valid : boolean;
    half  : half_t;
    slot  : slot_t;
    word  : word_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  staging     : array [entry_id] of store_t;   -- index 0 is the oldest
  lookups     : array [0..1] of lookup_t;
  lookup_wait : boolean;
  banks       : array [half_t] of array [slot_t] of word_t;
  index       : array [way_t] of index_word_t;
  merge_buf   : merge_buffer_t;
  halves      : array [half_t] of half_state_t;
  newest      : half_t;
  sweeping    : boolean;
  drain_read  : boolean;                       -- read-ahead register
  drain_half  : half_t;
  drain_slot  : slot_t;
  drain_word  : word_t;
  outstanding : array [0..OUTSTANDING-1] of outstanding_t;
  out_count   : out_t;
  invalidate  : array [way_t] of boolean;      -- one-entry queue per way
  memory      : array [addr_t] of array [byte_t] of 0..2;
  toggle      : value_t;
  issued      : 0..STORES;

  -- reference images, 2 where nothing is stored
  committed   : array [addr_t] of array [byte_t] of 0..2;
  youngest    : array [addr_t] of array [byte_t] of 0..2;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

procedure clear_store(var e: store_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

-- A bank word of a free half is kept only while an index word still
-- points at it, which keeps the stale contents a lookup could read.
procedure forget_words(h: half_t);
begin
  for s: slot_t do
    if !exists w: way_t do index[w].valid & index[w].half = h & index[w].slot = s end then
      undefine banks[h][s];
    endif;
  end;
end;

procedure clear_half(h: half_t);
begin
  halves[h].phase := H_FREE;
  halves[h].count := 0;
  halves[h].used := 0;
  halves[h].sent := 0;
  halves[h].done := 0;
  for a: addr_t do for b: byte_t do halves[h].image[a][b] := 2; end; end;
  forget_words(h);
end;

function has_open(): boolean;
begin
  return exists h: half_t do halves[h].phase = H_OPEN end;
end;

function open_half(): half_t;
begin
  for h: half_t do
    if halves[h].phase = H_OPEN then return h; endif;
  end;
  error "no open half";
end;

-- a younger store takes a stage of the merge path only when it is free
function occupied(i: entry_id; st: stage_t): boolean;
begin
  return exists j: entry_id do j < i & staging[j].valid & staging[j].stage = st end;
end;

function in_flight(h: half_t): boolean;
begin
  return exists i: entry_id do
    staging[i].valid & staging[i].stage != S_QUEUED
    & staging[i].stage != S_PROBE0 & staging[i].stage != S_PROBE1
    & staging[i].half = h
  end;
end;

-- the oldest closed half that is waiting for its comparison
function compare_ready(h: half_t): boolean;
begin
  return halves[h].phase = H_CLOSED
       & !(halves[1-h].phase = H_CLOSED & newest = h)
       & (!SEAL | !in_flight(h));
end;

function drain_target(h: half_t): boolean;
begin
  return halves[h].phase = H_MATCHED & halves[h].sent < halves[h].used
       & !(halves[1-h].phase = H_MATCHED & newest = h
           & halves[1-h].sent < halves[1-h].used);
end;

procedure close_open();
begin
  if has_open() then
    halves[open_half()].phase := H_CLOSED;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for i: entry_id do clear_store(staging[i]); end;
  for i: 0..1 do clear_lookup(lookups[i]); end;
  lookup_wait := false;
  undefine banks;
  for w: way_t do
    undefine index[w];
    index[w].valid := false;
    invalidate[w] := false;
  end;
  undefine merge_buf;
  merge_buf.valid := false;
  for h: half_t do clear_half(h); end;
  newest := 1;
  sweeping := false;
  drain_read := false;
  undefine drain_half;
  undefine drain_slot;
  undefine drain_word;
  undefine outstanding;
  out_count := 0;
  for a: addr_t do
    for b: byte_t do
      memory[a][b] := 2;
      committed[a][b] := 2;
      youngest[a][b] := 2;
    end;
  end;
  toggle := 0;
  issued := 0;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- store_in: 0 none, else address and one strobed byte. Data of a store
-- is a toggle, so neighbouring stores always differ. Lookups go to
-- address 0 only, address 1 being its mirror. compare_in: 0 wait,
-- 1 match, 2 mismatch.
ruleset store_in: 0..4; lookup_in: 0..1; response: boolean; compare_in: 0..2 do
rule "clock edge"
    (store_in = 0 | (!sweeping & issued < STORES
                     & exists i: entry_id do !staging[i].valid end))
  & (lookup_in = 0 | (!sweeping & !lookup_wait))
  & (!response | out_count > 0)
  & (compare_in = 0 | exists h: half_t do compare_ready(h) end)
==>
var
  bank_busy  : array [half_t] of array [slot_t] of boolean;
  port_b     : array [way_t] of boolean;
  old        : array [entry_id] of store_t;
  old_lookup : array [0..1] of lookup_t;
  old_index  : array [way_t] of index_word_t;
  old_banks  : array [half_t] of array [slot_t] of word_t;
  e          : store_t;
  base       : word_t;
  h          : half_t;
  w          : way_t;
  found      : boolean;
  start_way  : way_t;
  probe_ok   : boolean;
  waits      : boolean;
  a          : addr_t;
  rolled     : boolean;
  opening    : boolean;
  usable     : boolean;
begin
  old := staging;
  old_lookup := lookups;
  old_index := index;
  old_banks := banks;
  rolled := false;
  for hh: half_t do for s: slot_t do bank_busy[hh][s] := false; end; end;
  for ww: way_t do port_b[ww] := false; end;

  -- Sweep, one edge after a rollback
  if sweeping then
    for ww: way_t do
      if index[ww].valid then
        if halves[index[ww].half].phase = H_DISCARDED then
          undefine index[ww];
          index[ww].valid := false;
          port_b[ww] := true;
        endif;
      endif;
    end;
    for hh: half_t do
      if halves[hh].phase = H_DISCARDED then clear_half(hh); endif;
    end;
    sweeping := false;
  endif;

  -- Lookup log reads come first on every bank
  for i: 0..1 do
    if old_lookup[i].valid & old_lookup[i].stage = 2 then
      for hh: half_t do
        if old_lookup[i].hit[hh] then
          bank_busy[hh][old_lookup[i].slot[hh]] := true;
        endif;
      end;
    endif;
  end;

  -- Drain read into the read-ahead register
  for hh: half_t do
    if drain_target(hh) & !drain_read & !bank_busy[hh][halves[hh].sent] then
      bank_busy[hh][halves[hh].sent] := true;
      drain_read := true;
      drain_half := hh;
      drain_slot := halves[hh].sent;
      drain_word := old_banks[hh][halves[hh].sent];
      halves[hh].sent := halves[hh].sent + 1;
    endif;
  end;

  -- Store writes and merge reads, oldest store first
  for i: entry_id do
    e := old[i];
    if e.valid then
      switch e.stage
      case S_ALLOC:
        if !bank_busy[e.half][e.slot] then
          bank_busy[e.half][e.slot] := true;
          banks[e.half][e.slot] := e.word;
          if SAME_EDGE then
            index[e.way].valid := true;
            index[e.way].addr := e.addr;
            index[e.way].half := e.half;
            index[e.way].slot := e.slot;
            port_b[e.way] := true;
          endif;
          clear_store(staging[i]);
        endif;
      case S_WRITEBACK:
        if !bank_busy[e.half][e.slot] then
          bank_busy[e.half][e.slot] := true;
          banks[e.half][e.slot] := e.word;
          clear_store(staging[i]);
        endif;
      endswitch;
    endif;
  end;

  -- Invalidations take port B when no new entry does
  for ww: way_t do
    if invalidate[ww] & !port_b[ww] then
      assert index[ww].valid "invalidation of a free index word";
      h := index[ww].half;
      undefine index[ww];
      index[ww].valid := false;
      invalidate[ww] := false;
      if halves[h].phase = H_FREE then forget_words(h); endif;
    endif;
  end;

  -- Store pipeline, oldest first so that a younger store never passes
  for i: entry_id do
    e := old[i];
    if e.valid & staging[i].valid then
      switch e.stage

      case S_QUEUED:
        -- in order
        probe_ok := true;
        for j: entry_id do
          if j < i & old[j].valid then
            if old[j].stage = S_QUEUED | old[j].stage = S_PROBE0 | old[j].stage = S_PROBE1 then
              probe_ok := false;
            endif;
          endif;
        end;
        if i > 0 then
          if staging[i-1].valid & staging[i-1].stage = S_QUEUED then
            probe_ok := false;
          endif;
        endif;
        if probe_ok then
          staging[i].stage := S_PROBE0;
        endif;

      case S_PROBE0:
        -- port A serves lookup probes first
        if !exists l: 0..1 do old_lookup[l].valid & old_lookup[l].stage = 0 end then
          staging[i].stage := S_PROBE1;
        endif;

      case S_PROBE1:
        -- stall 2, an older allocation whose writes are not granted on
        -- this edge sends the store back to probe again
        waits := false;
        for j: entry_id do
          if j < i & old[j].valid & old[j].stage = S_ALLOC & staging[j].valid then
            waits := true;
          endif;
        end;
        -- stall 3, every index write up to this edge is seen
        e.hit := false;
        for ww: way_t do
          e.free[ww] := !index[ww].valid;
          if index[ww].valid then
            if index[ww].addr = e.addr & halves[index[ww].half].phase = H_OPEN then
              e.hit := true;
              e.hit_half := index[ww].half;
              e.hit_slot := index[ww].slot;
            endif;
          endif;
        end;
        -- compare step: place the store or end the interval early
        if waits then
          staging[i].stage := S_QUEUED;
        elsif e.hit & has_open() & e.hit_half = open_half() & occupied(i, S_READ) then
          -- the read stage is held by an older merge, compare again
        elsif e.hit & has_open() & e.hit_half = open_half() then
          h := e.hit_half;
          staging[i].half := h;
          staging[i].slot := e.hit_slot;
          staging[i].stage := S_READ;
          staging[i].read := true;
          staging[i].have := false;
          if merge_buf.valid & merge_buf.half = h & merge_buf.slot = e.hit_slot then
            staging[i].read := false;
            if MERGE_COPY then
              staging[i].have := true;
              staging[i].word := merge_buf.word;
            endif;
          endif;
        else
          -- the free half opens only if the store can be placed in it
          opening := false;
          usable := false;
          if has_open() then
            h := open_half();
            usable := true;
          elsif halves[1-newest].phase = H_FREE
                & (!SEAL_TO_OPEN | !exists j: entry_id do j < i & old[j].valid end) then
            h := 1-newest;
            opening := true;
            usable := true;
          endif;
          found := false;
          if usable then
            if halves[h].used < SLOTS then
              start_way := halves[h].used % WAYS;
              for k: 0..WAYS-1 do
                if !found & e.free[(start_way + k) % WAYS] then
                  found := true;
                  w := (start_way + k) % WAYS;
                endif;
              end;
            endif;
            if !found & !opening then
              -- early end, the store probes again into the next interval
              halves[h].phase := H_CLOSED;
            endif;
          endif;
          if !found & opening & !EMPTY_WAITS then
            -- broken variant, the empty interval opens and ends at once
            halves[h].phase := H_CLOSED;
            newest := h;
          endif;
          if found then
            if opening then
              halves[h].phase := H_OPEN;
              newest := h;
            endif;
            staging[i].half := h;
            staging[i].slot := halves[h].used;
            staging[i].way := w;
            staging[i].stage := S_ALLOC;
            staging[i].word.addr := e.addr;
            staging[i].word.data := e.data;
            staging[i].word.mask := e.mask;
            staging[i].word.way := w;
            undefine staging[i].have;
            undefine staging[i].read;
            halves[h].used := halves[h].used + 1;
            if !SAME_EDGE then
              -- broken variant, index written before the log write
              index[w].valid := true;
              index[w].addr := e.addr;
              index[w].half := h;
              index[w].slot := staging[i].slot;
            endif;
            merge_buf.valid := true;
            merge_buf.half := h;
            merge_buf.slot := staging[i].slot;
            merge_buf.word := staging[i].word;
          else
            staging[i].stage := S_QUEUED;
            undefine staging[i].hit;
            undefine staging[i].hit_half;
            undefine staging[i].hit_slot;
            undefine staging[i].free;
          endif;
        endif;
        if staging[i].stage != S_QUEUED & staging[i].stage != S_PROBE1 then
          h := staging[i].half;
          for b: byte_t do
            if e.mask[b] then halves[h].image[e.addr][b] := e.data[b]; endif;
          end;
          halves[h].count := halves[h].count + 1;
          if halves[h].count = LENGTH then
            halves[h].phase := H_CLOSED;
          endif;
          undefine staging[i].hit;
          undefine staging[i].hit_half;
          undefine staging[i].hit_slot;
          undefine staging[i].free;
        endif;

      case S_READ:
        if occupied(i, S_CAPTURE) then
          -- held behind the older merge
        elsif !e.read then
          staging[i].stage := S_CAPTURE;
        elsif !bank_busy[e.half][e.slot] then
          bank_busy[e.half][e.slot] := true;
          staging[i].stage := S_CAPTURE;
          staging[i].have := true;
          staging[i].word := old_banks[e.half][e.slot];
        endif;

      case S_CAPTURE:
        if !occupied(i, S_DECODE) then staging[i].stage := S_DECODE; endif;

      case S_DECODE:
        if !occupied(i, S_MERGE) then staging[i].stage := S_MERGE; endif;

      case S_MERGE:
        if !occupied(i, S_WRITEBACK) then
          -- a newer copy in the merge buffer wins over the word held
          if merge_buf.valid & merge_buf.half = e.half & merge_buf.slot = e.slot then
            base := merge_buf.word;
          elsif e.have then
            base := e.word;
          else
            -- The word was never read, so the registers hold nothing.
            base.addr := e.addr;
            base.way := 0;
            for b: byte_t do base.data[b] := 0; base.mask[b] := false; end;
          endif;
          for b: byte_t do
            if e.mask[b] then
              base.data[b] := e.data[b];
              base.mask[b] := true;
            endif;
          end;
          staging[i].word := base;
          undefine staging[i].have;
          undefine staging[i].read;
          staging[i].stage := S_WRITEBACK;
          merge_buf.valid := true;
          merge_buf.half := e.half;
          merge_buf.slot := e.slot;
          merge_buf.word := base;
        endif;

      else
        -- writes and write-backs were granted above
      endswitch;
    endif;
  end;

  -- Staging is a FIFO, keep the oldest at index 0
  if !staging[0].valid & staging[1].valid then
    staging[0] := staging[1];
    clear_store(staging[1]);
  endif;

  -- Lookup pipeline
  for i: 0..1 do
    if old_lookup[i].valid then
      switch old_lookup[i].stage
      case 0:
        -- staging search and index probe, written words bypassed
        lookups[i].stage := 1;
        for b: byte_t do lookups[i].smask[b] := false; lookups[i].staged[b] := 0; end;
        for j: entry_id do
          -- broken variant of stall 1, a placed store is no longer searched
          if old[j].valid & old[j].addr = old_lookup[i].addr
             & (HOLD_STAGING | old[j].stage = S_QUEUED
                | old[j].stage = S_PROBE0 | old[j].stage = S_PROBE1) then
            for b: byte_t do
              if old[j].mask[b] then
                lookups[i].smask[b] := true;
                lookups[i].staged[b] := old[j].data[b];
              endif;
            end;
          endif;
        end;
        for hh: half_t do lookups[i].hit[hh] := false; end;
        lookups[i].young := newest;
        for ww: way_t do
          if index[ww].valid then
            if index[ww].addr = old_lookup[i].addr then
              lookups[i].hit[index[ww].half] := true;
              lookups[i].slot[index[ww].half] := index[ww].slot;
            endif;
          endif;
        end;
      case 1:
        lookups[i].stage := 2;
      case 2:
        -- log read, address check and youngest-byte merge
        if !old_lookup[i].exempt then
          for b: byte_t do
            found := old_lookup[i].smask[b];
            if found then
              assert old_lookup[i].staged[b] = old_lookup[i].expect[b]
                "lookup: staging byte is not the youngest";
            endif;
            for k: half_t do
              -- younger half first
              if k = 0 then h := old_lookup[i].young; else h := 1 - old_lookup[i].young; endif;
              if !found & old_lookup[i].hit[h] then
                base := old_banks[h][old_lookup[i].slot[h]];
                if !isundefined(base.addr) then
                  if base.addr = old_lookup[i].addr & base.mask[b] then
                    found := true;
                    assert base.data[b] = old_lookup[i].expect[b]
                      "lookup: log byte is not the youngest";
                  endif;
                endif;
              endif;
            end;
            if !found then
              assert memory[old_lookup[i].addr][b] = old_lookup[i].expect[b]
                "lookup: byte missed while memory does not hold it";
            endif;
          end;
        endif;
        clear_lookup(lookups[i]);
      endswitch;
    endif;
  end;

  -- AXI write from the read-ahead register
  if drain_read & out_count < OUTSTANDING then
    outstanding[out_count].half := drain_half;
    outstanding[out_count].slot := drain_slot;
    outstanding[out_count].way := drain_word.way;
    outstanding[out_count].word := drain_word;
    out_count := out_count + 1;
    drain_read := false;
    undefine drain_half;
    undefine drain_slot;
    undefine drain_word;
  endif;

  -- AXI write response, the invalidation waits in its way's queue
  if response & !invalidate[outstanding[0].way] then
    a := outstanding[0].word.addr;
    for b: byte_t do
      if outstanding[0].word.mask[b] then
        memory[a][b] := outstanding[0].word.data[b];
      endif;
    end;
    h := outstanding[0].half;
    assert halves[h].phase = H_MATCHED "response for a half not draining";
    invalidate[outstanding[0].way] := true;
    halves[h].done := halves[h].done + 1;
    if halves[h].done = halves[h].used then
      clear_half(h);
    endif;
    out_count := out_count - 1;
    undefine outstanding[out_count];
  endif;

  -- Comparison of the oldest closed half
  if compare_in != 0 then
    for hh: half_t do
      if compare_ready(hh) & !rolled then
        if compare_in = 1 then
          halves[hh].phase := H_MATCHED;
          for aa: addr_t do for b: byte_t do
            if halves[hh].image[aa][b] != 2 then
              committed[aa][b] := halves[hh].image[aa][b];
            endif;
          end; end;
        else
          -- rollback of this half and every younger store
          rolled := true;
          for k: half_t do
            if halves[k].phase = H_OPEN | halves[k].phase = H_CLOSED then
              halves[k].phase := H_DISCARDED;
              if merge_buf.valid & merge_buf.half = k then
                undefine merge_buf;
                merge_buf.valid := false;
              endif;
            endif;
          end;
          for i: entry_id do clear_store(staging[i]); end;
          for i: 0..1 do
            if lookups[i].valid then lookups[i].exempt := true; endif;
          end;
          youngest := committed;
          sweeping := true;
        endif;
      endif;
    end;
  endif;

  -- Ports, a lookup and a store taken on the same edge
  if lookup_in != 0 then
    for i: 0..1 do
      if !lookups[i].valid & lookup_in != 0 then
        undefine lookups[i];
        lookups[i].valid := true;
        lookups[i].stage := 0;
        lookups[i].addr := lookup_in - 1;
        lookups[i].exempt := false;
        lookup_in := 0;
      endif;
    end;
    lookup_wait := true;
  else
    lookup_wait := false;
  endif;

  if store_in != 0 then
    for i: entry_id do
      if !staging[i].valid & store_in != 0 then
        clear_store(staging[i]);
        staging[i].valid := true;
        staging[i].addr := (store_in - 1) / 2;
        staging[i].stage := S_QUEUED;
        for b: byte_t do
          staging[i].mask[b] := (store_in - 1) % 2 = b;
          if staging[i].mask[b] then
            staging[i].data[b] := toggle;
            youngest[staging[i].addr][b] := toggle;
          else
            staging[i].data[b] := 0;
          endif;
        end;
        store_in := 0;
      endif;
    end;
    toggle := 1 - toggle;
    issued := issued + 1;
  endif;

  -- expected bytes of a lookup, taken after this edge's store
  for i: 0..1 do
    if lookups[i].valid & lookups[i].stage = 0 & isundefined(lookups[i].expect[0]) then
      lookups[i].expect := youngest[lookups[i].addr];
    endif;
  end;
end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "index word points at a slot holding its address"
  forall w: way_t do
    index[w].valid ->
      (!isundefined(banks[index[w].half][index[w].slot].addr)
       & banks[index[w].half][index[w].slot].addr = index[w].addr)
  end;

invariant "memory holds the matched stores"
  (out_count = 0 & !drain_read
   & forall h: half_t do halves[h].phase != H_MATCHED end)
  -> forall a: addr_t do forall b: byte_t do
       memory[a][b] = committed[a][b]
     end end;

-- With the store budget spent, every state must still reach a state
-- with the log drained and nothing in flight.
liveness "every store completes and drains"
  issued = STORES & !staging[0].valid & !staging[1].valid
  & out_count = 0 & !drain_read & !sweeping
  & forall h: half_t do halves[h].phase = H_FREE | halves[h].phase = H_OPEN end;
