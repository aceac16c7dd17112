# ----------------------------------------------------------------------
# spare_access.tcl   Router access to the pins of open spare cells
# ----------------------------------------------------------------------
# The pins that a change can take on the open spare cells of each group
# are joined in a net of the group, every other net is held as routed,
# and the router lists the pins that the fixed wires shut in before it
# starts. The database is not written.

source flow/open.tcl

# The cells and pins that the change takes
set change_members {dff0 mux0 hi0 buf0 aoi0 aoi1 inv0 inv1}
if {[info exists ::env(SPARE_MEMBERS)]} {
  set change_members $::env(SPARE_MEMBERS)
}
set change_pins    {D Q RESET_B A0 A1 S X L_HI A A2 B1 B2 Y}

set probed 0
set freed {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}g\[0-9\]+_([join $change_members |])\$" [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  if {!$open} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] ni $change_pins} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group
    set net [$block findNet probe_$group]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block probe_$group]
    }
    $iterm connect $net
    incr probed
  }
}
puts "spare pins probed: $probed"

# The tie nets that held the probed inputs are routed again, as in a
# change
set freed [lsort -unique $freed]
foreach net $freed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  if {![string match probe_* [$net getName]] && [lsearch -exact $freed $net] < 0} {
    $net setDoNotTouch 1
    $net setWireType FIXED
  }
}
global_route -start_incremental
global_route -end_incremental
if {[catch {detailed_route -droute_end_iter 1 -output_drc $stage_dir/access_drc.rpt} message]} {
  puts "pin access: $message"
}
