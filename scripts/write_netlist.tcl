# ----------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist written from a layout database
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)

write_verilog $::env(NETLIST_OUT)
