# ----------------------------------------------------------------------
# change_mutant_gate_found_data.sed   Staging data loads only with no byte
# ----------------------------------------------------------------------
# file: rtl/rlb_lookup.sv
s/assign data_load = stage_valid\[s-1\] \& (s == 3 ? |staging_mask : |found_mask\[s-1\]);/assign data_load = stage_valid[s-1] \& (s == 3 ? ~|staging_mask : ~|found_mask[s-1]);/
