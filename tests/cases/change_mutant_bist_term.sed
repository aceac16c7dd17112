# ----------------------------------------------------------------------
# change_mutant_bist_term.sed   BIST request no longer gated by FATAL
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
/bist_request  <= write_access/{
n
s/& (fatal == 2'd0)/\& 1'b1/
}
