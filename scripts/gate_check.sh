#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gate_check.sh   One gate-level check of the netlist, or a bad case
# ----------------------------------------------------------------------
# Usage: gate_check.sh CHECK [CASE], with CHECK one of scan_shift,
# reset_state and memory_bist, and the inputs named in the environment.
#
# A CASE from tests/cases damages the input first, and the check must
# then fail with a FAIL line that matches the case's "# expect:" line.
# An .awk case edits the netlist and a .sed case the macro models.

set -u -o pipefail

check=${1:?usage: gate_check.sh CHECK [CASE]}
case_file=${2:-}

fail() {
  echo "FAIL $check${case_file:+ ($case_file)}: $*"
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
bench=tests/gate/${check}_tb.sv
[[ -f $bench ]] || fail "no testbench $bench"
for name in GATE_SIM_CMD GATE_NETLIST GATE_DIR CELL_MODELS MACRO_MODELS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
[[ -s $GATE_NETLIST ]] || fail "no netlist $GATE_NETLIST"
chains=
if [[ $check == scan_shift || $case_file == *.awk ]]; then
  [[ -s ${GATE_CHAINS:-} ]] || fail "no chain description '${GATE_CHAINS:-}'"
  chains=$(realpath "$GATE_CHAINS")
fi
for model in $CELL_MODELS $MACRO_MODELS; do
  [[ -s $model ]] || fail "no model $model"
done

run=$check
expect=
if [[ -n $case_file ]]; then
  [[ -f $case_file ]] || fail "no case $case_file"
  [[ $(basename "$case_file") == ${check}_* ]] || fail "case $case_file is not one of $check"
  run=$(basename "${case_file%.*}")
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  [[ -n $expect ]] || fail "case $case_file has no '# expect:' line"
fi
run_dir=$GATE_DIR/$run
rm -rf "$run_dir"
mkdir -p "$run_dir"

# ----------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------
netlist=$GATE_NETLIST
macro_models=$MACRO_MODELS
case $case_file in
  "")
    ;;
  *.awk)
    netlist=$run_dir/netlist.v
    awk -v chains="$chains" -f "$case_file" "$GATE_NETLIST" > "$netlist" || fail "case did not apply"
    changed=$(diff "$GATE_NETLIST" "$netlist" | grep -c '^>')
    [[ $changed -gt 0 ]] || fail "case changed nothing in the netlist"
    echo "case: $changed netlist lines changed"
    ;;
  *.sed)
    macro_models=
    changed=0
    for model in $MACRO_MODELS; do
      copy=$run_dir/$(basename "$model")
      sed -f "$case_file" "$model" > "$copy" || fail "case did not apply"
      changed=$((changed + $(diff "$model" "$copy" | grep -c '^>')))
      macro_models="$macro_models $copy"
    done
    [[ $changed -gt 0 ]] || fail "case changed nothing in the macro models"
    echo "case: $changed model lines changed"
    ;;
  *)
    fail "case $case_file is neither .awk nor .sed"
    ;;
esac

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
{
  echo "$PWD/$bench"
  realpath "$netlist"
  for model in $CELL_MODELS $macro_models; do
    realpath "$model"
  done
} > "$run_dir/files.f"

# The expected value of ID, which the Makefile takes from its one place
id=${GATE_ID:-}
[[ $id =~ ^[0-9A-Fa-f]{8}$ ]] || fail "no expected ID to check against (GATE_ID '$id')"

log=$run_dir/sim.log
start=$(date +%s)
(cd "$run_dir" && timeout "${GATE_TIMEOUT:-900}" $GATE_SIM_CMD -f files.f --top "${check}_tb" \
  +chains="$chains" +seed="${GATE_SEED:-1}" +id="$id") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

tail -40 "$log"
echo "netlist $GATE_NETLIST, $seconds s, log $log"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# A pass needs exit 0, the bench's PASS line and no FAIL line. A time-out
# or a run that ends without either line is a failure of its own.
[[ $status -eq 124 ]] && fail "timed out after ${GATE_TIMEOUT:-900} s"
passed=0
if [[ $status -eq 0 ]] && grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
  passed=1
fi

if [[ -z $case_file ]]; then
  [[ $passed -eq 1 ]] || fail "see $log"
  echo "PASS $check"
  exit 0
fi

# A bad case must end with the bench's own FAIL lines, one of which
# names the damage
[[ $passed -eq 0 ]] || fail "the check passed a damaged input"
grep -q '^FAIL' "$log" || fail "the check did not run to its verdict, see $log"
match=$(grep '^FAIL' "$log" | grep -m1 -E -- "$expect") \
  || fail "no FAIL line matches '$expect', see $log"
echo "$case_file: fails as it must: $match"
