# ----------------------------------------------------------------------
# change_mutant_revision_value.sed   Revision without the metal change of 3.2
# ----------------------------------------------------------------------
# file: rtl/rlb_apb.sv
s/\.VALUE (8'h22)/.VALUE (8'h21)/
