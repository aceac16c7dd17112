-- ----------------------------------------------------------------------
-- interval.m   Interval protocol model
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  SLOTS          : 2;
  ADDRESSES      : 2;
  WAYS           : 2;
  STAGING_DEPTH  : 1;
  LENGTH         : 2;
  SPAN           : 12;
  AXI_DEPTH      : 1;

  -- Every switch is true in the checked model. Setting one false
  -- removes one rule and must make a property fail.
  SEALED_COMPARE : true;   -- comparison waits for the seal
  RESTART_OLDER  : true;   -- restart from the cut before the failed interval
  WATCHDOG_HOLD  : true;   -- watchdog held while the lead port is stopped
  WATCHDOG_ORDER : true;   -- expiry taken once older intervals are compared
  FREE_AFTER_B   : true;   -- half free once every response has returned
  FLUSH_ENDS     : true;   -- a flush or BIST request ends the open interval

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  half_t    : 0..1;
  slot_t    : 0..SLOTS-1;
  addr_t    : 0..ADDRESSES-1;
  data_t    : 0..1;
  way_t     : 0..WAYS-1;
  set_t     : 0..1;
  count_t   : 0..LENGTH;
  pos_t     : 0..SPAN;
  fill_t    : 0..STAGING_DEPTH;
  axi_fill_t: 0..AXI_DEPTH;
  saved_t   : 0..3;

  phase_t   : enum { H_FREE, H_OPEN, H_CLOSED, H_COMMITTED, H_DISCARDED };
  request_t : enum { R_NONE, R_STOP, R_WAIT, R_BIST, R_CLEAR };
  kind_t    : enum { K_NONE, K_FLUSH, K_BIST };

  store_t : record
    addr : addr_t;
    data : data_t;
  end;

  entry_t : record
    used : boolean;
    addr : addr_t;
    data : data_t;
    busy : boolean;
    next : data_t;
    sent : boolean;
    done : boolean;
  end;

  way_entry_t : record
    valid : boolean;
    addr  : addr_t;
    half  : half_t;
    slot  : slot_t;
  end;

  interval_t : record
    phase : phase_t;
    lead  : count_t;
    chk   : count_t;
    cut   : boolean;
    bad   : boolean;
    first : pos_t;
    slots : array [slot_t] of entry_t;
  end;

  write_t : record
    half : half_t;
    slot : slot_t;
    addr : addr_t;
    data : data_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- cores, positions counted from the last commit point
  lead_pos      : pos_t;
  chk_pos       : pos_t;
  chk_offer     : boolean;
  saved         : array [0..2] of pos_t;
  saved_count   : saved_t;

  -- staging buffer
  staging       : array [0..STAGING_DEPTH-1] of store_t;
  staging_count : fill_t;

  -- interval unit, one interval per half
  halves        : array [half_t] of interval_t;
  newest        : half_t;
  sweeping      : boolean;
  request       : request_t;
  request_kind  : kind_t;
  rolled        : boolean;

  -- index
  index         : array [set_t] of array [way_t] of way_entry_t;

  -- drain and AXI
  drain_queue   : array [0..1] of half_t;
  drain_count   : 0..2;
  axi           : array [0..AXI_DEPTH-1] of write_t;
  axi_count     : axi_fill_t;
  memory        : array [addr_t] of data_t;

  -- watchdog and APB request
  expire_pending: boolean;
  apb_msg       : kind_t;

  -- reference, the committed image
  reference     : array [addr_t] of data_t;
  parity        : data_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function set_of(a: addr_t): set_t;
begin
  if a = 2 then return 1; else return 0; endif;
end;

function active(h: half_t): boolean;
begin
  return halves[h].phase = H_OPEN | halves[h].phase = H_CLOSED;
end;

function busy_half(h: half_t): boolean;
begin
  return halves[h].phase != H_FREE;
end;

-- the older of two taken halves is the one not opened last
function is_older(h: half_t): boolean;
begin
  return busy_half(1-h) & newest = 1-h;
end;

function sealed(h: half_t): boolean;
begin
  return forall s: slot_t do !halves[h].slots[s].busy end;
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

-- the checker works on the oldest active interval that has no cut yet
function has_chk_half(): boolean;
begin
  return exists h: half_t do
    active(h) & !halves[h].cut & !(active(1-h) & !halves[1-h].cut & is_older(1-h))
  end;
end;

function chk_half(): half_t;
begin
  for h: half_t do
    if active(h) & !halves[h].cut & !(active(1-h) & !halves[1-h].cut & is_older(1-h)) then
      return h;
    endif;
  end;
  error "checker has no interval";
end;

function chk_gate(): boolean;
var h: half_t;
begin
  if !has_chk_half() then return false; endif;
  h := chk_half();
  return halves[h].chk < halves[h].lead;
end;

function lead_stopped(): boolean;
begin
  return request != R_NONE | sweeping;
end;

function chk_port_ready(): boolean;
begin
  return !sweeping & request != R_BIST & request != R_CLEAR & !expire_pending;
end;

-- The checker is owed a store exactly when its gate is open.
function watchdog_running(): boolean;
var refused: boolean;
begin
  refused := chk_offer & !(chk_port_ready() & chk_gate());
  if WATCHDOG_HOLD & lead_stopped() then
    return chk_gate();
  endif;
  return chk_gate() | refused;
end;

function free_way(st: set_t): boolean;
begin
  return exists w: way_t do !index[st][w].valid end;
end;

function no_reference(h: half_t): boolean;
begin
  return (forall st: set_t do forall w: way_t do
            !(index[st][w].valid & index[st][w].half = h) end end)
       & (forall i: 0..AXI_DEPTH-1 do i >= axi_count | axi[i].half != h end)
       & (forall i: 0..1 do i >= drain_count | drain_queue[i] != h end);
end;

procedure clear_half(h: half_t);
begin
  halves[h].phase := H_FREE;
  halves[h].lead := 0;
  halves[h].chk := 0;
  halves[h].cut := false;
  halves[h].bad := false;
  undefine halves[h].first;
  for s: slot_t do
    halves[h].slots[s].used := false;
    halves[h].slots[s].busy := false;
    halves[h].slots[s].sent := false;
    halves[h].slots[s].done := false;
    undefine halves[h].slots[s].addr;
    undefine halves[h].slots[s].data;
    undefine halves[h].slots[s].next;
  end;
end;

-- core_cut: both cores take the checker's position as a restart point
procedure give_cut(h: half_t);
begin
  halves[h].cut := true;
  assert saved_count < 3 "restart points overflow";
  saved[saved_count] := chk_pos;
  saved_count := saved_count + 1;
end;

procedure close_half(h: half_t);
begin
  halves[h].phase := H_CLOSED;
  if has_chk_half() then
    if chk_half() = h & halves[h].chk = halves[h].lead then
      give_cut(h);
    endif;
  endif;
end;

-- positions move down by the length of each committed interval
procedure shift(n: count_t);
begin
  assert lead_pos >= n & chk_pos >= n "order: restart before the commit point";
  lead_pos := lead_pos - n;
  chk_pos := chk_pos - n;
  for i: 0..2 do
    if i < saved_count then
      assert saved[i] >= n "order: restart point before the commit point";
      saved[i] := saved[i] - n;
    endif;
  end;
  for h: half_t do
    if active(h) then
      assert halves[h].first >= n "order: interval starts before the commit point";
      halves[h].first := halves[h].first - n;
    endif;
  end;
end;

procedure commit(h: half_t);
var n: count_t;
begin
  assert halves[h].first = 0 "order: committed interval is not the next in program order";
  for s: slot_t do
    if halves[h].slots[s].used then
      if halves[h].slots[s].busy then
        reference[halves[h].slots[s].addr] := halves[h].slots[s].next;
      else
        reference[halves[h].slots[s].addr] := halves[h].slots[s].data;
      endif;
    endif;
  end;
  n := halves[h].lead;
  halves[h].phase := H_COMMITTED;
  halves[h].lead := 0;
  halves[h].chk := 0;
  halves[h].cut := false;
  undefine halves[h].first;
  assert drain_count < 2 "drain queue overflow";
  drain_queue[drain_count] := h;
  drain_count := drain_count + 1;

  -- cores drop the point of the interval before
  for i: 0..1 do
    if i + 1 < saved_count then saved[i] := saved[i+1]; endif;
  end;
  saved_count := saved_count - 1;
  undefine saved[saved_count];
  shift(n);
  parity := (parity + n) % 2;
end;

-- rollback of h, or of the staging buffer alone when h is not given
procedure rollback(has_target: boolean; h: half_t);
var restart: pos_t;
begin
  if has_target then
    halves[h].phase := H_DISCARDED;
    if active(1-h) & newest = 1-h then
      halves[1-h].phase := H_DISCARDED;
    endif;
  endif;
  staging_count := 0;
  undefine staging;
  chk_offer := false;

  if RESTART_OLDER then
    restart := saved[0];
  else
    restart := saved[saved_count-1];
  endif;
  lead_pos := restart;
  chk_pos := restart;
  for i: 1..2 do undefine saved[i]; end;
  saved[0] := restart;
  saved_count := 1;

  -- a rollback restarts the watchdog and drops an expiry not yet taken
  expire_pending := false;
  sweeping := true;
  if request = R_STOP | request = R_WAIT then
    rolled := true;
    request := R_WAIT;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  lead_pos := 0;
  chk_pos := 0;
  chk_offer := false;
  undefine saved;
  saved[0] := 0;
  saved_count := 1;
  undefine staging;
  staging_count := 0;
  for h: half_t do
    undefine halves[h];
    clear_half(h);
  end;
  newest := 1;
  sweeping := false;
  request := R_NONE;
  request_kind := K_NONE;
  rolled := false;
  for st: set_t do
    for w: way_t do
      index[st][w].valid := false;
      undefine index[st][w].addr;
      undefine index[st][w].half;
      undefine index[st][w].slot;
    end;
  end;
  undefine drain_queue;
  drain_count := 0;
  undefine axi;
  axi_count := 0;
  undefine memory;
  expire_pending := false;
  apb_msg := K_NONE;
  undefine reference;
  parity := 0;
end;

-- ----------------------------------------------------------------------
-- Lead core and staging
-- ----------------------------------------------------------------------

-- Store data is the parity of the store's program position, so a store
-- and the stores next to it always differ and a re-executed store
-- carries the same data as before.
ruleset a: addr_t do
  rule "lead store accepted"
    !lead_stopped() & staging_count < STAGING_DEPTH
  ==>
  begin
    staging[staging_count].addr := a;
    staging[staging_count].data := (lead_pos + parity) % 2;
    staging_count := staging_count + 1;
    lead_pos := lead_pos + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Placement
-- ----------------------------------------------------------------------

rule "store placed"
  staging_count > 0 & !sweeping
==>
var
  store : store_t;
  h     : half_t;
  st    : set_t;
  slot  : slot_t;
  way   : way_t;
  hit   : boolean;
  room  : boolean;
  found : boolean;
begin
  store := staging[0];
  st := set_of(store.addr);

  -- open a new interval in the free half
  if !has_open() then
    h := 1 - newest;
    if busy_half(h) | !free_way(st) then
      -- A store that finds no free way in an empty interval waits for
      -- the drain to free one, because an empty interval is never ended.
      return;
    endif;
    assert no_reference(h) "ownership: free half still referenced";
    halves[h].phase := H_OPEN;
    halves[h].first := lead_pos - staging_count;
    newest := h;
  endif;
  h := open_half();

  -- merge or allocate
  hit := false;
  for s: slot_t do
    if halves[h].slots[s].used & halves[h].slots[s].addr = store.addr then
      hit := true;
      slot := s;
    endif;
  end;

  if hit then
    halves[h].slots[slot].busy := true;
    halves[h].slots[slot].next := store.data;
  else
    room := false;
    for s: slot_t do
      if !room & !halves[h].slots[s].used then
        room := true;
        slot := s;
      endif;
    end;
    found := false;
    for w: way_t do
      if !found & !index[st][w].valid then
        found := true;
        way := w;
      endif;
    end;
    if !room | !found then
      -- early end, the store opens the next interval
      close_half(h);
      return;
    endif;
    halves[h].slots[slot].used := true;
    halves[h].slots[slot].addr := store.addr;
    halves[h].slots[slot].busy := true;
    halves[h].slots[slot].next := store.data;
    index[st][way].valid := true;
    index[st][way].addr := store.addr;
    index[st][way].half := h;
    index[st][way].slot := slot;
  endif;

  halves[h].lead := halves[h].lead + 1;

  for i: 0..STAGING_DEPTH-1 do
    if i + 1 < staging_count then staging[i] := staging[i+1]; endif;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];

  if halves[h].lead = LENGTH then
    close_half(h);
  endif;
end;

ruleset h: half_t; s: slot_t do
  rule "log write takes effect"
    halves[h].slots[s].busy
  ==>
  begin
    halves[h].slots[s].data := halves[h].slots[s].next;
    halves[h].slots[s].busy := false;
    undefine halves[h].slots[s].next;
  end;
end;

-- ----------------------------------------------------------------------
-- Checker core
-- ----------------------------------------------------------------------

-- The checker may offer the store that the lead has not yet issued,
-- because it runs the same program a slip behind. An offer is kept in
-- the state only while it is refused, which the watchdog sees.
rule "checker offer refused"
  !chk_offer & chk_pos <= lead_pos & !(chk_port_ready() & chk_gate())
==>
begin
  chk_offer := true;
end;

ruleset corrupt: boolean do
  rule "checker store accepted"
    chk_pos <= lead_pos & chk_port_ready() & chk_gate()
  ==>
  var h: half_t;
  begin
    h := chk_half();
    halves[h].chk := halves[h].chk + 1;
    if corrupt then halves[h].bad := true; endif;
    chk_pos := chk_pos + 1;
    chk_offer := false;
    if halves[h].phase = H_CLOSED & halves[h].chk = halves[h].lead then
      give_cut(h);
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Comparison
-- ----------------------------------------------------------------------

ruleset h: half_t do
  rule "signatures compared"
    halves[h].phase = H_CLOSED & halves[h].cut
    & (sealed(h) | !SEALED_COMPARE)
    & !(halves[1-h].phase = H_CLOSED & is_older(1-h))
  ==>
  begin
    if halves[h].bad then
      rollback(true, h);
    else
      commit(h);
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Watchdog
-- ----------------------------------------------------------------------

rule "watchdog expires"
  !expire_pending & watchdog_running()
==>
begin
  expire_pending := true;
end;

rule "expiry taken"
  expire_pending
  & (!WATCHDOG_ORDER | !exists h: half_t do halves[h].phase = H_CLOSED & halves[h].cut end)
==>
begin
  assert request != R_BIST & request != R_CLEAR "expiry while BIST runs";
  assert !sweeping "expiry during the sweep";
  if has_chk_half() then
    rollback(true, chk_half());
  else
    rollback(false, 0);
  endif;
end;

-- ----------------------------------------------------------------------
-- Index sweep after a rollback
-- ----------------------------------------------------------------------

rule "index swept"
  sweeping
  & forall h: half_t do halves[h].phase != H_DISCARDED | sealed(h) end
==>
begin
  for st: set_t do
    for w: way_t do
      if index[st][w].valid then
        if halves[index[st][w].half].phase = H_DISCARDED then
          index[st][w].valid := false;
          undefine index[st][w].addr;
          undefine index[st][w].half;
          undefine index[st][w].slot;
        endif;
      endif;
    end;
  end;
  sweeping := false;
  for h: half_t do
    if halves[h].phase = H_DISCARDED then
      clear_half(h);
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Drain and AXI
-- ----------------------------------------------------------------------

rule "drain write issued"
  drain_count > 0 & axi_count < AXI_DEPTH
==>
var h: half_t; s: slot_t; found: boolean;
begin
  h := drain_queue[0];
  found := false;
  for i: slot_t do
    if !found & halves[h].slots[i].used & !halves[h].slots[i].sent then
      found := true;
      s := i;
    endif;
  end;
  assert found "drain of a half with nothing to send";
  assert halves[h].phase = H_COMMITTED "ownership: drain of a half not committed";

  -- a write not yet taken effect leaves the old contents in the bank
  axi[axi_count].half := h;
  axi[axi_count].slot := s;
  axi[axi_count].addr := halves[h].slots[s].addr;
  if isundefined(halves[h].slots[s].data) then
    axi[axi_count].data := 0;
  else
    axi[axi_count].data := halves[h].slots[s].data;
  endif;
  axi_count := axi_count + 1;
  halves[h].slots[s].sent := true;

  if forall i: slot_t do !halves[h].slots[i].used | halves[h].slots[i].sent end then
    if drain_count = 2 then
      drain_queue[0] := drain_queue[1];
    endif;
    drain_count := drain_count - 1;
    undefine drain_queue[drain_count];

    -- broken variant, the half is released once its writes are issued
    if !FREE_AFTER_B then
      clear_half(h);
    endif;
  endif;
end;

rule "write response"
  axi_count > 0
==>
var h: half_t; s: slot_t; found: boolean;
begin
  memory[axi[0].addr] := axi[0].data;
  h := axi[0].half;
  s := axi[0].slot;
  for i: 0..AXI_DEPTH-1 do
    if i + 1 < axi_count then axi[i] := axi[i+1]; endif;
  end;
  axi_count := axi_count - 1;
  undefine axi[axi_count];

  assert halves[h].phase = H_COMMITTED "ownership: response for a half not draining";
  assert halves[h].slots[s].sent & !halves[h].slots[s].done "unexpected response";
  halves[h].slots[s].done := true;

  found := false;
  for st: set_t do
    for w: way_t do
      if index[st][w].valid then
        if index[st][w].half = h & index[st][w].slot = s then
          found := true;
          index[st][w].valid := false;
          undefine index[st][w].addr;
          undefine index[st][w].half;
          undefine index[st][w].slot;
        endif;
      endif;
    end;
  end;
  assert found "drained entry has no index word";

  if FREE_AFTER_B & forall i: slot_t do !halves[h].slots[i].used | halves[h].slots[i].done end then
    clear_half(h);
  endif;
end;

-- ----------------------------------------------------------------------
-- Flush and BIST requests
-- ----------------------------------------------------------------------

ruleset kind: kind_t do
  rule "request from APB"
    kind != K_NONE & apb_msg = K_NONE & request = R_NONE
  ==>
  begin
    apb_msg := kind;
  end;
end;

rule "request taken"
  apb_msg != K_NONE
==>
begin
  assert request = R_NONE "request while busy";
  request := R_STOP;
  request_kind := apb_msg;
  rolled := false;
  apb_msg := K_NONE;
end;

-- every accepted store is placed, then the open interval ends
rule "lead port drained"
  request = R_STOP & staging_count = 0
==>
begin
  if has_open() & FLUSH_ENDS then
    close_half(open_half());
  endif;
  request := R_WAIT;
end;

rule "log empty"
  request = R_WAIT & !sweeping & !expire_pending & axi_count = 0
  & staging_count = 0 & forall h: half_t do halves[h].phase = H_FREE end
==>
begin
  if request_kind = K_BIST & !rolled then
    request := R_BIST;
  else
    request := R_NONE;
    request_kind := K_NONE;
    rolled := false;
  endif;
end;

rule "BIST done"
  request = R_BIST
==>
begin
  for st: set_t do
    for w: way_t do
      assert !index[st][w].valid "index word left over BIST";
    end;
  end;
  request := R_CLEAR;
end;

rule "index cleared"
  request = R_CLEAR
==>
begin
  request := R_NONE;
  request_kind := K_NONE;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "index word points at a slot holding its address"
  forall st: set_t do forall w: way_t do
    index[st][w].valid ->
      (halves[index[st][w].half].phase != H_FREE
       & halves[index[st][w].half].slots[index[st][w].slot].used
       & halves[index[st][w].half].slots[index[st][w].slot].addr = index[st][w].addr
       & set_of(index[st][w].addr) = st)
  end end;

invariant "one open interval"
  !(halves[0].phase = H_OPEN & halves[1].phase = H_OPEN);

invariant "memory holds the matched stores"
  (axi_count = 0 & drain_count = 0
   & forall h: half_t do halves[h].phase != H_COMMITTED end)
  -> forall a: addr_t do
       (isundefined(memory[a]) & isundefined(reference[a]))
       | (!isundefined(memory[a]) & !isundefined(reference[a]) & memory[a] = reference[a])
     end;

invariant "staging holds no store of a discarded interval"
  !sweeping | staging_count = 0;

-- One combined goal keeps the liveness pass short. Reaching it means
-- that every request has completed, the lead port can accept and an
-- interval has just committed.
liveness "requests complete, lead stores and intervals commit"
  request = R_NONE & !lead_stopped() & staging_count < STAGING_DEPTH & drain_count > 0;
