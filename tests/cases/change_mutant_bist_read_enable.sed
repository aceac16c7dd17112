# ----------------------------------------------------------------------
# change_mutant_bist_read_enable.sed   Log BIST port never reads
# ----------------------------------------------------------------------
# file: rtl/rlb_sram_1p512x64.sv
s/\.A_BIST_REN  (bist_ce \& ~bist_we),/.A_BIST_REN  (1'b0),/
