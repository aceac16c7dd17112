#!/usr/bin/env bash
# ----------------------------------------------------------------------
# mutant_94_proof.sh   Equivalence proof of mutant 94, the log's busy flag
# ----------------------------------------------------------------------
# The whole block is proved with the mutant's flag formed beside the
# original one in rlb_log and carried to rlb_interval, which must see
# both flags equal wherever it reads the flag. The APB side and the
# macro wrappers are cut out, so their outputs are free, and the test
# inputs are held at 0.
set -euo pipefail

dir=${PROOF_DIR:-build/proof/mutant_94}
mutant=${MUTANT_BUSY:-"m_valid | (queue_count != 4'd0) | write_valid"}
seconds=${PROOF_SECONDS:-1200}

fail() { echo "FAIL mutant_94_proof: $*"; exit 1; }

# ----------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------
rm -rf "$dir"
mkdir -p "$dir"
cp rtl/*.sv tb/sg13g2_cells.sv "$dir/"
cd "$dir"

# Cut modules keep their ports only
for module in rlb_apb rlb_sram_1p512x64 rlb_sram_2p512x32; do
  awk 'BEGIN { print "(* blackbox *)" } /^module/ { on = 1 } on { print } on && /^\);/ { print "endmodule"; exit }' \
    "$module.sv" > "cut_$module.sv"
  rm "$module.sv"
done

# Each edit must change its file
edit() {
  local file=$1
  shift
  cp "$file" "$file.before"
  "$@" "$file"
  cmp -s "$file" "$file.before" && fail "edit of $file changed nothing"
  rm "$file.before"
}

edit rlb_log.sv sed -i \
  -e 's/^  output logic          busy,$/&\n  output logic          busy_mutant,/' \
  -e "/^  assign busy = /a\\
  assign busy_mutant = $mutant;"

edit rlb_interval.sv sed -i \
  -e 's/^  input  logic          log_busy,$/&\n  input  logic          log_busy_mutant,\n  output logic          busy_agree,/' \
  -e '/^  assign count_commit /a\
  assign busy_agree = (!(staging_empty \&\& !lead_out_valid) || log_busy == log_busy_mutant)\
                      \&\& (!(mode == MODE_ROLLBACK \&\& rollback_wait[3] \&\& !lookup_busy)\
                          || log_busy == log_busy_mutant);'

edit rlb.sv sed -i \
  -e 's/^  input  logic        test_mode,$/  output logic        test_mode_cut,/' \
  -e 's/^  input  logic        scan_en,$/  output logic        scan_en_cut,/' \
  -e 's/^  logic          log_busy;$/&\n  logic          log_busy_mutant;\n  logic          busy_agree;/' \
  -e 's/^    \.busy                (log_busy),$/&\n    .busy_mutant         (log_busy_mutant),/' \
  -e 's/^    \.log_busy           (log_busy),$/&\n    .log_busy_mutant    (log_busy_mutant),\n    .busy_agree         (busy_agree),/'

# Functional mode, and the check from the first reset of the clk side on
python3 - <<'EOF'
text = open("rlb.sv").read()
start = text.index("  localparam int PW")
text = text[:start] + """  logic test_mode;
  logic scan_en;

  assign test_mode     = 1'b0;
  assign scan_en       = 1'b0;
  assign test_mode_cut = 1'b0;
  assign scan_en_cut   = 1'b0;

""" + text[start:]
end = text.rindex("endmodule")
text = text[:end] + """  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always_comb
    if (reset_seen)
      assume (busy_agree);

""" + text[end:]
open("rlb.sv", "w").write(text)
EOF
for word in busy_mutant busy_agree reset_seen; do
  grep -q "$word" rlb.sv rlb_log.sv rlb_interval.sv || fail "no $word in the copies"
done

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
# The design's own assertions are removed and the check is the one left.
# Both clocks run free, so the gated clocks keep their latches.
files="cut_rlb_apb.sv cut_rlb_sram_1p512x64.sv cut_rlb_sram_2p512x32.sv sg13g2_cells.sv"
files="$files $(ls rlb_*.sv | grep -v '^rlb\.sv$' | tr '\n' ' ') rlb.sv"
cat > model.ys <<EOF
read_slang $files --top rlb
hierarchy -top rlb
chformal -assert -remove
chformal -assume2assert
delete t:rlb_apb t:rlb_sram_1p512x64 t:rlb_sram_2p512x32
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
setundef -undriven -anyseq
setundef -anyseq
flatten
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
setundef -anyseq
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map model.aim model.aig
EOF
yosys -q -l model.log model.ys > /dev/null 2>&1 || { tail -5 model.log; fail "model not built, see $dir/model.log"; }
grep -q '\$assert' model.log || fail "no check in the model"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
TMPDIR=/tmp yosys-abc -c "read_aiger model.aig; strash; scleanup; print_stats; pdr -T $seconds; write_cex -a cex.txt" \
  > proof.log 2>&1 || { tail -5 proof.log; fail "no result, see $dir/proof.log"; }
grep -E 'i/o =' proof.log | sed 's/\x1b\[[0-9;]*m//g'
if grep -q 'Property proved' proof.log; then
  echo "PASS mutant_94_proof: equal where read, proved by PDR ($(grep -o 'Time = *[0-9.]* sec' proof.log | tail -1))"
elif grep -q 'was asserted in frame' proof.log; then
  fail "counterexample: $(grep -o 'was asserted in frame [0-9]*' proof.log), trace in $dir/cex.txt"
else
  fail "undecided after $seconds s: $(grep -E 'Reached timeout|UNDECIDED' proof.log | tr '\n' ' ')"
fi
