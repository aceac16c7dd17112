# ----------------------------------------------------------------------
# change_mutant_held_rolled_back_kept.sed   FLUSH_ROLLED_BACK kept by a held request
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
/^          if (request_wait) begin/{
n
s/flush_rolled_back <= 1'b0;/flush_rolled_back <= flush_rolled_back;/
}
