# ----------------------------------------------------------------------
# change_mutant_gate_lookup_stage_3.sed   Lookup stage 3 loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_lookup.sv
/: g_stage/,/^  end$/s/\.enable      (stage_valid\[s-1\]),/.enable      (s == 3 ? stage_valid[s] : stage_valid[s-1]),/
