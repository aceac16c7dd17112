# ----------------------------------------------------------------------
# check_floorplan_revision_base.tcl   Revision cells left at 0x02
# ----------------------------------------------------------------------
# expect: ^FAIL revision_cells: 1 found \(revision 0x02\)
# part: placed

# Every bit wired as in release 1.3, whatever it is now
set base_revision 0x02
for {set bit 0} {$bit < 8} {incr bit} {
  set level [expr {($base_revision >> $bit) & 1}]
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
