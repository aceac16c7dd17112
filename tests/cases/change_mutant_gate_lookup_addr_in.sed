# ----------------------------------------------------------------------
# change_mutant_gate_lookup_addr_in.sed   Lookup request address loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_lookup.sv
s/\.enable      (core_lkup_ready),/.enable      (ready_before),/
