# ----------------------------------------------------------------------
# change_mutant_revision_value.sed   Revision without the metal change of 3.3
# ----------------------------------------------------------------------
# file: rtl/rlb_apb.sv
s/\.VALUE (8'h23)/.VALUE (8'h22)/
