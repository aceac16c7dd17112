# ----------------------------------------------------------------------
# change_mutant_flush_term.sed   Flush request no longer gated by FATAL
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
/flush_request <= write_access/{
n
s/& (fatal == 2'd0)/\& 1'b1/
}
