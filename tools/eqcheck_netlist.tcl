# ----------------------------------------------------------------------
# eqcheck_netlist.tcl   Netlist copy without scan outputs for eqcheck
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
link_design rlb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
