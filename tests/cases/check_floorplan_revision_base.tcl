# ----------------------------------------------------------------------
# check_floorplan_revision_base.tcl   Revision cells left at 0x01
# ----------------------------------------------------------------------
# expect: ^FAIL revision_cells: 1 found \(revision 0x01\)
# part: placed

# Bits 0 and 1 wired as in release 1.2, whatever they are now
foreach bit {0 1} level {1 0} {
  foreach inst [$block getInsts] {
    if {[string match "*u_revision.bit_*${bit}*rev_lo" [$inst getName]]} {
      set low [$inst findITerm L_LO]
    } elseif {[string match "*u_revision.bit_*${bit}*rev_hi" [$inst getName]]} {
      set high [$inst findITerm L_HI]
    }
  }
  set to   [expr {$level ? $high : $low}]
  set from [expr {$level ? $low : $high}]
  if {[$from getNet] eq "NULL" || [llength [[$from getNet] getITerms]] < 2} {
    continue
  }
  [$from getInst] setDoNotTouch 0
  [$to getInst] setDoNotTouch 0
  set net [$from getNet]
  $net setDoNotTouch 0
  $from disconnect
  if {[$to getNet] ne "NULL"} {
    [$to getNet] setDoNotTouch 0
    $to disconnect
  }
  $to connect $net
  [$from getInst] setDoNotTouch 1
  [$to getInst] setDoNotTouch 1
}
