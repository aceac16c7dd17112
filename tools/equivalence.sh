#!/bin/sh
# ----------------------------------------------------------------------
# equivalence.sh   Stitched netlist against the RTL, by eqcheck
# ----------------------------------------------------------------------
# Two proofs in a row: the RTL against the netlist of synthesis, guided
# by its stages, and that netlist against the stitched netlist of the
# layout with the registers paired by name. One job from the RTL to the
# stitched netlist ran past 20 minutes without an answer, because the
# placer's repairs leave the stages of synthesis behind; the two proofs
# take seconds.
#
# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs in in/ below it.
# The scan outputs are taken off every side and scan_en is held at 0, so
# the scan flops compare as the RTL's registers.
set -eu

work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# The RTL must be the one that was synthesized
awk 'NF == 2 && $2 ~ /\.s?v$/' "$SYNTH_DIR/inputs.md5" | md5sum -c --quiet \
  || { echo "equivalence: the RTL changed since synthesis"; exit 1; }

# Reference from the RTL, read with the array names of synthesis
macro_libs=""
for lib in $SLOW_LIB_MACROS; do
  macro_libs="$macro_libs --lib $lib"
done
gatesyn ref --top "$DESIGN_NAME" --lib "$SLOW_LIB_CELLS" $macro_libs --names slang \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Both netlists without their scan outputs, and the stages of synthesis
NETLIST_IN=$SYNTH_DIR/$DESIGN_NAME.v NETLIST_OUT=$work/in/synth.v \
  laypnr -no_splash -exit tools/eqcheck_netlist.tcl > "$work/synth_copy.log" 2>&1
NETLIST_IN=$NETLIST NETLIST_OUT=$work/in/netlist.v \
  laypnr -no_splash -exit tools/eqcheck_netlist.tcl > "$work/netlist_copy.log" 2>&1
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

libraries=$(printf "'%s', " $SLOW_LIB_CELLS $SLOW_LIB_MACROS)
libraries=${libraries%, }

# RTL against the netlist of synthesis
cat > "$work/rtl_synth.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
JOB

# Netlist of synthesis against the stitched netlist
cat > "$work/synth_layout.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/netlist.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$libraries]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1200
report_json: 'synth_layout.json'
log_file: 'synth_layout.log'
JOB

cd "$work"
eqcheck --config rtl_synth.yaml    > rtl_synth.out 2>&1    || { tail -5 rtl_synth.out; exit 1; }
grep -m1 "Verdict" rtl_synth.out
eqcheck --config synth_layout.yaml > synth_layout.out 2>&1 || { tail -5 synth_layout.out; exit 1; }
grep -m1 "Verdict" synth_layout.out
