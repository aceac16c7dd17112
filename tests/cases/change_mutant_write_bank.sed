# ----------------------------------------------------------------------
# change_mutant_write_bank.sed   Bank write data loaded for the next bank
# ----------------------------------------------------------------------
# file: rtl/rlb_log.sv
s/\.enable      (queue_issue \&\& queue_bank == 2'(b)),/.enable      (queue_issue \&\& queue_bank == 2'(b + 1)),/
