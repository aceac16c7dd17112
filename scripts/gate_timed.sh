#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gate_timed.sh   One timed netlist run at one corner, or a bad case
# ----------------------------------------------------------------------
# Usage: gate_timed.sh CORNER RUN [CASE], with the inputs named in the
# environment. RUN is a gate-level bench of tests/gate (scan_shift,
# reset_state, memory_bist) or a test of the testbench (+test=RUN).
#
# A CASE from tests/cases writes a damaged copy of the corner's SDF, and
# the run must then fail with a FAIL line that matches its "# expect:"
# line.

set -u -o pipefail

corner=${1:?usage: gate_timed.sh CORNER RUN [CASE]}
run=${2:?usage: gate_timed.sh CORNER RUN [CASE]}
case_file=${3:-}
title="gate_timed $corner $run${case_file:+ ($(basename "$case_file"))}"

stop() {
  echo "FAIL $title: $*"
  exit 1
}

failures=()
flag() {
  failures+=("$*")
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
for name in GATE_TIMED_DIR GATE_TIMED_NETLIST GATE_TIMED_SIM_CMD GATE_TIMED_ANNOTATE GATE_TIMED_LOG \
            GATE_TIMED_RTL_CMD GATE_TIMED_RTL_FILES GATE_TIMED_TB_FILES GATE_TIMED_SYNC GATE_TIMED_PATHS_CMD \
            GATE_TIMED_MACROS CELL_MODELS MACRO_MODELS "GATE_TIMED_MTM_$corner" "GATE_TIMED_LIBS_$corner" \
            "GATE_TIMED_SPEF_$corner"; do
  [[ -n ${!name:-} ]] || stop "$name is not set"
done
mtm_name=GATE_TIMED_MTM_$corner
libs_name=GATE_TIMED_LIBS_$corner
spef_name=GATE_TIMED_SPEF_$corner
# Absolute, since both runs start in their own folder
corner_dir=$(realpath -m "$GATE_TIMED_DIR")/$corner
sdf=$corner_dir/rlb.sdf
arrival=$corner_dir/arrival.txt
for file in "$GATE_TIMED_NETLIST" "$sdf" "$arrival" "${!spef_name}" $CELL_MODELS $MACRO_MODELS; do
  [[ -s $file ]] || stop "no file $file"
done

case $run in
  scan_shift | reset_state | memory_bist)
    top=${run}_tb
    bench_files=$PWD/tests/gate/${run}_tb.sv
    [[ -f $bench_files ]] || stop "no testbench $bench_files"
    ;;
  *)
    top=rlb_tb
    bench_files=$(realpath $GATE_TIMED_TB_FILES) || stop "testbench files missing"
    ;;
esac
scope=$top.dut.u_netlist

plusargs=()
clk_period=8333
case $run in
  scan_shift)
    [[ -s ${GATE_TIMED_CHAINS:-} ]] || stop "no chain description '${GATE_TIMED_CHAINS:-}'"
    plusargs+=(+chains="$(realpath "$GATE_TIMED_CHAINS")")
    clk_period=50000
    ;;
  memory_bist)
    [[ ${GATE_TIMED_ID:-} =~ ^[0-9A-Fa-f]{8}$ ]] || stop "no value of ID to check (GATE_TIMED_ID '${GATE_TIMED_ID:-}')"
    plusargs+=(+id="$GATE_TIMED_ID")
    ;;
  reset_state)
    ;;
  *)
    [[ ${GATE_TIMED_ID:-} =~ ^[0-9A-Fa-f]{8}$ ]] || stop "no value of ID to check (GATE_TIMED_ID '${GATE_TIMED_ID:-}')"
    plusargs+=(+test="$run" +id="$GATE_TIMED_ID" +period_ns=8.333)
    ;;
esac
window=${GATE_TIMED_WINDOW:-0}
[[ $run == workload && $window -gt 0 ]] && plusargs+=(+stop_cycle="$window")

run_dir=$corner_dir/$run
expect=
if [[ -n $case_file ]]; then
  [[ -f $case_file ]] || stop "no case $case_file"
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  [[ -n $expect ]] || stop "case $case_file has no '# expect:' line"
  run_dir=$corner_dir/cases/$(basename "${case_file%.*}")
fi
rm -rf "$run_dir"
mkdir -p "$run_dir"
report=$run_dir/report.txt

# ----------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------
if [[ -n $case_file ]]; then
  sh "$case_file" "$sdf" "$run_dir/rlb.sdf" || stop "case did not apply"
  changed=$(diff "$sdf" "$run_dir/rlb.sdf" | grep -c '^[<>]')
  [[ $changed -gt 0 ]] || stop "case changed nothing in the SDF"
  echo "case: $changed SDF lines differ"
  sdf=$run_dir/rlb.sdf
fi

# ----------------------------------------------------------------------
# Netlist, synchronizers and input delays
# ----------------------------------------------------------------------
# The wrapper of tests/gate takes the name rlb, so the netlist's own
# module is renamed in a copy.
netlist=$run_dir/netlist.v
sed 's/^module rlb (/module rlb_netlist (/' "$GATE_TIMED_NETLIST" > "$netlist"
[[ $(grep -c '^module rlb_netlist (' "$netlist") -eq 1 ]] || stop "the netlist has no single module rlb"

# A synchronizer stage keeps its timing checks, and the run lists each
# violation there, but its notifier is held so that the stage takes
# either value, as the flop does, instead of an unknown that would spread
# through the whole domain. Each change of its input within a nanosecond
# of its clock edge is logged, because there the RTL may take the
# crossing a cycle apart from the netlist.
sync_cells=()
{
  echo "module gate_timed_sync;"
  echo "  timeunit 1ns;"
  echo "  timeprecision 1ps;"
  index=0
  for name in $GATE_TIMED_SYNC; do
    pattern="^ *sg13g2_[a-z0-9_]* \\\\${name//./\\.}\\\$[^ ]* "
    cells=$(grep -o "$pattern" "$netlist" | awk '{ print $2 }')
    [[ $(echo "$cells" | grep -c .) -eq 1 ]] || stop "synchronizer register $name is not one cell of the netlist"
    sync_cells+=("${cells#\\}")
    cell="$scope.$cells "
    echo "  realtime input_$index = -1.0e9;"
    echo "  realtime edge_$index = -1.0e9;"
    echo "  initial force $cell.notifier = 1'b0;"
    echo "  always @($cell.D) begin"
    echo "    input_$index = \$realtime;"
    echo "    if (input_$index - edge_$index < 1.0)"
    echo "      \$display(\"PORTS crossing $name at clk cycle %0d\", $top.dut.u_gate_timed_ports.cycle);"
    echo "  end"
    echo "  always @(posedge $cell.CLK) begin"
    echo "    edge_$index = \$realtime;"
    echo "    if (edge_$index - input_$index < 1.0)"
    echo "      \$display(\"PORTS crossing $name at clk cycle %0d\", $top.dut.u_gate_timed_ports.cycle);"
    echo "  end"
    index=$((index + 1))
  done
  echo "endmodule"
} > "$run_dir/gate_timed_sync.sv"

clk_delay=$(awk '$1 == "clk" { print $2 }' "$arrival")
pclk_delay=$(awk '$1 == "pclk" { print $2 }' "$arrival")
[[ -n $clk_delay && -n $pclk_delay ]] || stop "no clock arrival in $arrival"

# ----------------------------------------------------------------------
# Timing checks of the kit's models
# ----------------------------------------------------------------------
# Every register and latch cell of the netlist must carry setup and hold
# checks, and those with a reset recovery and removal, in its model.
awk -v netlist="$netlist" '
  BEGIN {
    while ((getline line < netlist) > 0)
      if (match(line, /^ *sg13g2_[a-z0-9_]+ /)) {
        cell = substr(line, RSTART, RLENGTH)
        gsub(/ /, "", cell)
        used[cell] = 1
      }
  }
  /^module / { name = $2; sub(/\(.*/, "", name); state = 0; setuphold = 0; recrem = 0; reset = 0 }
  /ihp_dff|ihp_latch/ { state = 1 }
  /input.*RESET_B|input.*SET_B/ { reset = 1 }
  /\$setuphold/ { setuphold++ }
  /\$recrem/ { recrem++ }
  /^endmodule/ && state && (name in used) {
    printf "model %-20s setuphold %d, recrem %d\n", name, setuphold, recrem
    if (setuphold == 0 || (reset && recrem == 0))
      printf "FAIL model %s has no %s checks\n", name, setuphold == 0 ? "setup and hold" : "recovery and removal"
  }
' $CELL_MODELS > "$run_dir/models.txt"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
{
  printf '%s\n' $bench_files
  echo "$PWD/tests/gate/gate_timed_ports.sv"
  echo "$PWD/tests/gate/gate_timed_rlb.sv"
  echo "$run_dir/gate_timed_sync.sv"
  echo "$netlist"
  realpath $CELL_MODELS $MACRO_MODELS
} > "$run_dir/files.f"

annotate=${GATE_TIMED_ANNOTATE//\{mtm\}/${!mtm_name}}
annotate=${annotate//\{scope\}/$scope}
annotate=${annotate//\{sdf\}/$(realpath "$sdf")}
annotate=${annotate//\{report\}/checks.tsv}

start=$(date +%s)
(cd "$run_dir" && timeout "${GATE_TIMED_TIMEOUT:-2400}" $GATE_TIMED_SIM_CMD -f files.f --top "$top" --top gate_timed_sync \
  "${plusargs[@]}" +clk_input_delay="$clk_delay" +pclk_input_delay="$pclk_delay" +port_trace=trace.txt $annotate) \
  > "$run_dir/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The RTL of the same bench and test gives the reference trace and its
# unknown outputs. Its top sits in the same wrapper, with its clocks as
# late as the netlist's, so that both take the crossings between clk and
# pclk at the same phase. The RTL has no scan chains, so scan shift has
# no reference.
rtl_dir=$run_dir/rtl
if [[ $run != scan_shift ]]; then
  mkdir -p "$rtl_dir"
  rtl_top=
  {
    for word in $GATE_TIMED_RTL_FILES; do
      if [[ $word == [+-]* ]]; then
        echo "$word"
      elif grep -qE '^module rlb( #)?\(' "$word"; then
        rtl_top=$rtl_dir/$(basename "$word")
        sed -E 's/^module rlb( #)?\(/module rlb_netlist\1(/' "$word" > "$rtl_top"
        echo "$rtl_top"
      else
        realpath "$word"
      fi
    done
    printf '%s\n' $bench_files
    echo "$PWD/tests/gate/gate_timed_ports.sv"
    echo "$PWD/tests/gate/gate_timed_rlb.sv"
  } > "$rtl_dir/files.f"
  [[ -n $rtl_top ]] || flag "no RTL file holds the module rlb"
  (cd "$rtl_dir" && timeout "${GATE_TIMED_TIMEOUT:-2400}" $GATE_TIMED_RTL_CMD -f files.f --top "$top" "${plusargs[@]}" \
    +clk_input_delay="$clk_delay" +pclk_input_delay="$pclk_delay" +delay_clocks +port_trace=trace.txt) \
    > "$rtl_dir/sim.log" 2>&1
  rtl_status=$?
fi

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
[[ $status -eq 124 ]] && flag "timed out after ${GATE_TIMED_TIMEOUT:-2400} s"
grep -q '^FAIL' "$run_dir/models.txt" && flag "a register model lacks its timing checks"

macro_count=$(grep -cE "^ *($(echo $GATE_TIMED_MACROS | tr ' ' '|')) " "$netlist")
awk -v part=annotation -v macros="$macro_count" -f "$GATE_TIMED_LOG" "$run_dir/sim.log" > "$run_dir/annotation.txt" \
  || flag "the SDF did not annotate the netlist whole, see $run_dir/annotation.txt"

# The bench's own verdict. The workload may be cut at its window, where
# the bench has not yet given one.
cycles=$(sed -n 's/^PORTS sampled \([0-9]*\) clk cycles$/\1/p' "$run_dir/sim.log")
stopped=$(sed -n 's/^PORTS stop at clk cycle \([0-9]*\)$/\1/p' "$run_dir/sim.log")
case $top in
  rlb_tb)
    if grep -q '^CHECK FAIL\|^BENCH FAIL' "$run_dir/sim.log"; then
      flag "the testbench failed: $(grep -m1 '^CHECK FAIL\|^BENCH FAIL' "$run_dir/sim.log")"
    elif [[ -n $stopped ]]; then
      [[ $stopped -eq $window ]] || flag "the run stopped at clk cycle $stopped, not $window"
    elif ! grep -qx 'BENCH PASS' "$run_dir/sim.log" || [[ $status -ne 0 ]]; then
      flag "the testbench gave no pass (exit $status)"
    fi
    ;;
  *)
    if [[ $status -ne 0 ]] || ! grep -q '^PASS' "$run_dir/sim.log" || grep -q '^FAIL' "$run_dir/sim.log"; then
      flag "the bench failed: $(grep -m1 '^FAIL' "$run_dir/sim.log" || echo "exit $status")"
    fi
    ;;
esac
[[ -n $cycles && $cycles -gt 0 ]] || flag "no clk cycle was sampled"

# ----------------------------------------------------------------------
# Timing-check violations
# ----------------------------------------------------------------------
# Each violation must fall in one of three classes, else it is not
# explained and the run fails.
#   power-up     up to two clk cycles after the resets are first driven,
#                while registers, tie nets and inputs leave unknown
#   synchronizer at a synchronizer stage, whose input the path report
#                shows to come from the other clock or a reset port
#   reset        while a reset port is asserted, at a register whose
#                input the path report shows to be reached from it
violations=$run_dir/violations.tsv
if [[ -f $run_dir/checks.tsv ]]; then
  awk -F'\t' -v part=violations -v scope="$scope" -f "$GATE_TIMED_LOG" "$run_dir/checks.tsv" > "$violations"
else
  flag "the simulator wrote no timing-check report"
  : > "$violations"
fi

grep '^PORTS reset ' "$run_dir/sim.log" | awk -v clk_delay="$clk_delay" -v pclk_delay="$pclk_delay" \
  -v clk_period="$clk_period" '
  {
    name = $3; value = $4; time = $6
    delay = (name == "rst_n" ? clk_delay : pclk_delay) * 1000
    period = (name == "rst_n" ? clk_period : 25000)
    if (first == "" || time + delay < first)
      first = time + delay
    if (value == "0") { asserted[name] = time + delay }
    else if (value == "1" && (name in asserted)) {
      printf "reset\t%s\t%d\t%d\n", name, asserted[name], time + delay + 2 * period
      delete asserted[name]
    }
  }
  END {
    for (name in asserted)
      printf "reset\t%s\t%d\t%d\n", name, asserted[name], 1e18
    printf "powerup\t%d\n", first + 2 * clk_period
  }' > "$run_dir/windows.tsv"
powerup_end=$(awk -F'\t' '$1 == "powerup" { print $2 }' "$run_dir/windows.tsv")
awk -F'\t' -v end="$powerup_end" '$1 > end { print $2 }' "$violations" | sort -u > "$run_dir/path_queries.txt"

# ----------------------------------------------------------------------
# Unknown outputs
# ----------------------------------------------------------------------
# Each output that was unknown in a sample must be so only in power-up,
# only while the valid that it is read with is low, only until the chains
# have filled in shift, or in the same cycles as in the RTL run. The path
# report names the register that launches it.
powerup_cycle=$(( powerup_end / clk_period + 1 ))
longest_chain=0
if [[ -s ${GATE_TIMED_CHAINS:-} ]]; then
  longest_chain=$(awk '!/^#/ { n[$1]++ } END { for (c in n) if (n[c] > m) m = n[c]; print m + 0 }' "$GATE_TIMED_CHAINS")
fi
unknown_fields() {
  grep '^PORTS unknown ' "$1" 2>/dev/null | tr -d ',' \
    | awk '{ printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n", $3, $5, $8, $10, $12, $15, $17, $19 }'
}
unknown_fields "$run_dir/sim.log" > "$run_dir/unknown.tsv"
unknown_fields "$rtl_dir/sim.log" > "$run_dir/rtl_unknown.tsv"
awk -F'\t' -v end="$powerup_cycle" '$4 > end { print "port:" $1 }' "$run_dir/unknown.tsv" >> "$run_dir/path_queries.txt"

# ----------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------
# Paths into each instance and to each output flagged after power-up,
# from the layout at this corner
: > "$run_dir/paths.tsv"
if [[ -s $run_dir/path_queries.txt ]]; then
  CORNER_LIB_FILES="${!libs_name}" CORNER_SPEF="${!spef_name}" PATH_QUERIES=$run_dir/path_queries.txt \
    PATH_SUMMARY=$run_dir/paths.tsv PATH_REPORT=$run_dir/paths.rpt $GATE_TIMED_PATHS_CMD > "$run_dir/paths.log" 2>&1 \
    || flag "the path report did not run, see $run_dir/paths.log"
fi

printf '%s\n' "${sync_cells[@]}" > "$run_dir/sync_cells.txt"
awk -F'\t' -v sync_file="$run_dir/sync_cells.txt" -v windows="$run_dir/windows.tsv" -v paths="$run_dir/paths.tsv" '
  BEGIN {
    split("clk pclk rst_n presetn", sources, " ")
    while ((getline line < sync_file) > 0)
      sync[line] = 1
    while ((getline line < windows) > 0) {
      split(line, field, "\t")
      if (field[1] == "powerup")
        powerup = field[2]
      else {
        count++
        window_name[count] = field[2]; window_from[count] = field[3]; window_to[count] = field[4]
      }
    }
    while ((getline line < paths) > 0) {
      split(line, field, "\t")
      if (field[1] != "path")
        continue
      key = field[2] SUBSEP field[3]
      if (!(key in from))
        from[key] = field[4] " to " field[5] " (" field[6] ", slack " field[7] ")"
      clock[field[2]] = field[6]
    }
  }
  {
    time = $1; instance = $2; check = $4; class = ""; cause = ""
    if (time <= powerup) {
      class = "power-up"
      cause = "registers, tie nets and inputs leave unknown as the resets first act"
    } else if (instance in sync) {
      own = clock[instance]
      for (s = 1; s <= 4 && class == ""; s++) {
        source = sources[s]
        if (source != own && ((instance, source) in from)) {
          class = "synchronizer"
          cause = "from " source ": " from[instance, source]
        }
      }
    }
    for (w = 1; w <= count && class == ""; w++)
      if (time >= window_from[w] && time <= window_to[w] && ((instance, window_name[w]) in from)) {
        class = "reset"
        cause = window_name[w] " asserted: " from[instance, window_name[w]]
      }
    if (class == "")
      class = "not-explained"
    printf "%s\t%s\t%s\t%s\t%s\t%s\n", time, instance, check, $7, class, cause
  }
' "$violations" > "$run_dir/violations_explained.tsv"

awk -F'\t' -v rtl="$run_dir/rtl_unknown.tsv" -v paths="$run_dir/paths.tsv" -v powerup="$powerup_cycle" \
  -v run="$run" -v longest="$longest_chain" '
  BEGIN {
    while ((getline line < rtl) > 0) {
      split(line, field, "\t")
      rtl_from[field[1]] = field[7]; rtl_to[field[1]] = field[8]
    }
    while ((getline line < paths) > 0) {
      split(line, field, "\t")
      if (field[3] == "port" && !(field[2] in launch))
        launch[field[2]] = "launched by " field[4]
    }
  }
  {
    port = $1; first = $3; last = $4; valid = $6; valid_first = $7; valid_last = $8
    cause = ("port:" port in launch) ? launch["port:" port] : "no timed path to it"
    if (last <= powerup) {
      class = "power-up"; cause = "not yet out of unknown as the resets first act"
    } else if (valid == 0 || valid_last <= powerup) {
      class = "valid-low"; cause = "only while its valid is low, " cause
    } else if (run == "scan_shift" && last <= longest + 1) {
      class = "chain-fill"; cause = "no reset in shift, every register is loaded from its chain within the longest chain of " longest
    } else if ((port in rtl_from) && rtl_to[port] > 0 && rtl_from[port] <= valid_first && rtl_to[port] + 2 >= valid_last) {
      class = "as-rtl"; cause = "unknown with its valid high in the RTL run too, cycles " rtl_from[port] " to " rtl_to[port] ", " cause
    } else {
      class = "not-explained"; cause = "unknown with its valid high from cycle " valid_first " to " valid_last ", " cause
    }
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n", port, $2, first, last, $5, class, cause
  }' "$run_dir/unknown.tsv" > "$run_dir/unknown_explained.tsv"

# ----------------------------------------------------------------------
# Trace against the RTL
# ----------------------------------------------------------------------
# After power-up the port trace must equal the RTL's in every cycle. A
# data output is compared only in the cycles in which its valid is high,
# because the RTL's registers come out of an unknown enable known where
# the netlist's stay unknown. scan_out is left out, because the RTL drives
# it 0. A first difference up to 16 cycles after a synchronizer input
# changed within a nanosecond of its edge ends the comparison there, since
# the crossing may then be taken a cycle apart. The workload must compare
# at least GATE_TIMED_MIN_CYCLES cycles.
trace_note=
if [[ $run != scan_shift ]]; then
  if [[ ${rtl_status:-1} -ne 0 || ! -s $rtl_dir/trace.txt ]]; then
    flag "the RTL run failed or gave no trace, see $rtl_dir/sim.log"
  else
    grep '^PORTS crossing ' "$run_dir/sim.log" | awk '{ print $3, $7 }' > "$run_dir/crossings.txt"
    trace_note=$(awk -v from="$powerup_cycle" -v crossings="$run_dir/crossings.txt" '
      BEGIN {
        split("7 6 8 6 9 6 14 13 15 13 16 13 17 13 19 18 20 18 21 18 23 24 25 24", pairs, " ")
        for (i = 1; i < 24; i += 2)
          valid_of[pairs[i]] = pairs[i + 1]
        while ((getline line < crossings) > 0) {
          split(line, field, " ")
          crossing[field[2]] = field[1]
        }
      }
      NR == FNR { reference[FNR] = $0; lines = FNR; next }
      FNR == 1 { split($0, name, " "); next }
      $1 <= from { next }
      {
        if (!(FNR in reference)) { print "FAIL the netlist ran past the RTL at cycle " $1; bad = 1; exit }
        split(reference[FNR], want, " ")
        for (i = 3; i <= NF; i++) {
          if ((i in valid_of) && $(valid_of[i]) != "0000000000000001")
            continue
          if ($i != want[i]) {
            for (c = $1; c >= $1 - 16; c--)
              if (c in crossing) {
                printf "cut at cycle %d, where %s is %s and in the RTL %s, after %s changed at its edge in cycle %d; ", \
                  $1, name[i], $i, want[i], crossing[c], c
                cut = 1
                exit
              }
            printf "FAIL cycle %d: %s is %s, RTL %s\n", $1, name[i], $i, want[i]
            bad = 1
            exit
          }
        }
        compared++
      }
      END {
        if (!bad && !cut && compared + from < lines - 1)
          printf "FAIL the netlist stopped at cycle %d, the RTL ran to %d\n", compared + from, lines - 1
        else if (!bad)
          printf "equal to the RTL in %d cycles after power-up, data outputs while valid, scan_out left out\n", compared
      }
    ' "$rtl_dir/trace.txt" "$run_dir/trace.txt")
    [[ $trace_note == FAIL* ]] && flag "the port trace differs from the RTL's: ${trace_note#FAIL }"
    compared=$(echo "$trace_note" | sed -n 's/.*equal to the RTL in \([0-9]*\) cycles.*/\1/p')
    if [[ $run == workload && ${compared:-0} -lt ${GATE_TIMED_MIN_CYCLES:-20000} ]]; then
      flag "the trace compares ${compared:-0} cycles, fewer than ${GATE_TIMED_MIN_CYCLES:-20000}"
    fi
  fi
fi

unexplained=$(awk -F'\t' '$5 == "not-explained"' "$run_dir/violations_explained.tsv" | wc -l)
[[ $unexplained -eq 0 ]] || flag "$unexplained timing-check violations not explained, first $(awk -F'\t' '$5 == "not-explained" { print $3 " at " $2 " at " $1 " ps"; exit }' "$run_dir/violations_explained.tsv")"
unknown=$(awk -F'\t' '$6 == "not-explained"' "$run_dir/unknown_explained.tsv" | wc -l)
[[ $unknown -eq 0 ]] || flag "$unknown outputs unknown without cause, first $(awk -F'\t' '$6 == "not-explained" { print $1 " from cycle " $3; exit }' "$run_dir/unknown_explained.tsv")"

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
{
  echo "run         $corner $run"
  echo "netlist     $GATE_TIMED_NETLIST"
  echo "sdf         $sdf (${!mtm_name} values)"
  echo "inputs      after clk + $clk_delay ns, pclk + $pclk_delay ns"
  echo "cycles      ${cycles:-0} clk cycles in $seconds s"
  cat "$run_dir/annotation.txt" "$run_dir/models.txt" | sed 's/^/            /'
  echo "violations  $(wc -l < "$run_dir/violations_explained.tsv"):" \
    "$(awk -F'\t' '{ n[$5]++ } END { for (c in n) printf "%s %d  ", c, n[c] }' "$run_dir/violations_explained.tsv")"
  awk -F'\t' '{ printf "            %12d ps  %-9s  %-60s  short %5d ps  %s  %s\n", $1, $3, $2, $4, $5, $6 }' \
    "$run_dir/violations_explained.tsv"
  echo "unknown     $(wc -l < "$run_dir/unknown_explained.tsv") outputs"
  awk -F'\t' '{ printf "            %-20s %6d cycles, %6d to %6d, bits %s  %s  %s\n", $1, $2, $3, $4, $5, $6, $7 }' \
    "$run_dir/unknown_explained.tsv"
  [[ -n $trace_note ]] && echo "trace       $trace_note"
  [[ -s $rtl_dir/sim.log ]] && echo "rtl         $(grep -m1 -x 'BENCH PASS\|BENCH FAIL' "$rtl_dir/sim.log" \
    || grep -m1 '^PASS\|^FAIL\|^PORTS stop' "$rtl_dir/sim.log" || echo "no verdict") in the RTL run of the same bench"
  [[ -s $run_dir/paths.rpt ]] && echo "paths       $run_dir/paths.rpt"
  for failure in "${failures[@]}"; do
    echo "FAIL $title: $failure"
  done
  if [[ ${#failures[@]} -eq 0 ]]; then
    echo "PASS $title: ${cycles} clk cycles, $(wc -l < "$run_dir/violations_explained.tsv") violations explained, $seconds s"
  fi
} > "$report"

if [[ -z $case_file ]]; then
  cat "$report"
  [[ ${#failures[@]} -eq 0 ]]
  exit
fi

# A bad case must fail, with a FAIL line that names the damage
grep '^FAIL' "$report"
[[ ${#failures[@]} -gt 0 ]] || stop "the run passed a damaged SDF"
match=$(grep '^FAIL' "$report" | grep -m1 -E -- "$expect") || stop "no FAIL line matches '$expect', see $report"
echo "$case_file: fails as it must: $match"
