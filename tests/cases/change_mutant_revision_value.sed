# ----------------------------------------------------------------------
# change_mutant_revision_value.sed   Revision without the metal change
# ----------------------------------------------------------------------
# file: rtl/rlb_apb.sv
s/\.VALUE (8'h21)/.VALUE (8'h20)/
