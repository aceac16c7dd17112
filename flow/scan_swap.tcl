# ----------------------------------------------------------------------
# scan_swap.tcl   Every flop swapped for its scan twin
# ----------------------------------------------------------------------
# The router's own scan insertion crashes on this kit once the grid is
# built, so the flops are swapped here by database edits: each flop is
# replaced by an instance of its twin of the same name, with the same
# nets, and its scan enable on the scan_en port. The scan inputs stay
# open until the chains are stitched after global placement.

source flow/open.tcl

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set db [ord::get_db]
foreach flop $flops {
  set name   [$flop getName]
  set twin   [$db findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
  set nets   {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
}
puts "Scan flops: [llength $flops]"

# Nothing of the plain kind may remain
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}

report_design_area
write_db $stage_dir/$design_name.odb
