# ----------------------------------------------------------------------
# eco_metal.tcl   Metal-only change on the base layers
# ----------------------------------------------------------------------

source flow/open.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set touched {}
set kept_nets {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Spare and revision cells and their nets are kept from repair, which
# also bars any change of their connections, so each is freed for its
# own edit and kept again afterwards.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach old [list [$iterm getNet] $net] {
    if {$old ne "NULL"} {
      lappend ::touched $old
      lappend ::kept_nets [list $old [$old isDoNotTouch]]
      $old setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::change_net_prefix$name]
  lappend ::touched $net
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------
# Each register is found by its name, which synthesis extends with the
# kind of flop
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
set ready_registers [lmap name $change_ready {register $name}]
set lookup_register [register $change_lookup_ready]
set bist_register   [register $change_bist_flag]
set rollback        [[pin [register $change_rollback] D] getNet]
set bist_flag       [[pin $bist_register Q] getNet]
puts "rollback term [$rollback getName], BIST flag [$bist_flag getName]"

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------
# A group is complete while all its planned cells stand with every output
# open
set planned {}
set counts [dict create]
foreach row_cells $spare_group_rows {
  foreach {kind cell count} $row_cells {
    for {set n 0} {$n < $count} {incr n} {
      dict incr counts $kind
      lappend planned [format "%s%d" $kind [expr {[dict get $counts $kind] - 1}]] $cell
    }
  }
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_(\[a-z\]+\[0-9\]+)\$" [$inst getName] -> group member]} {
    dict set groups $group $member $inst
  }
}

# The complete group whose centre lies nearest the cells, along x plus
# along y, summed over them
proc nearest_group {targets} {
  set best {}
  dict for {group cells} $::groups {
    set complete 1
    foreach {member cell} $::planned {
      if {![dict exists $cells $member] || [[[dict get $cells $member] getMaster] getName] ne $cell} {
        set complete 0
        break
      }
      foreach iterm [[dict get $cells $member] getITerms] {
        if {[$iterm isOutputSignal] && ![string match lo* $member] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] > 1} {
          set complete 0
        }
      }
    }
    if {!$complete} {
      continue
    }
    set x1 {}
    dict for {member inst} $cells {
      set box [$inst getBBox]
      if {$x1 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set distance 0.0
    foreach target $targets {
      set box [$target getBBox]
      set distance [expr {$distance + abs(($x1 + $x2) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0)
                          + abs(($y1 + $y2) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0)}]
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq {}} {
    error "no complete spare group"
  }
  lassign $best group distance
  puts [format "spare group %s, %.1f um from [join [lmap target $targets {$target getName}] {, }] in all" \
    $group [expr {$distance / $::dbu}]]
  return [dict get $::groups $group]
}

# ----------------------------------------------------------------------
# Gate the ready registers
# ----------------------------------------------------------------------
# data = former data & !rollback, by an inverter and a NOR2 beside each
# store port's register
foreach register $ready_registers name $change_ready {
  set cells  [nearest_group [list $register]]
  set inv    [dict get $cells inv0]
  set nor    [dict get $cells nor0]
  set unit   [lindex [split $name .] 0]
  set former [[pin $register D] getNet]
  set former_n [new_net ${unit}_ready_n]
  set gated    [new_net ${unit}_ready_d]
  rewire [pin $register D] $gated
  rewire [pin $inv A] $former
  rewire [pin $inv Y] $former_n
  rewire [pin $nor A] $former_n
  rewire [pin $nor B] $rollback
  rewire [pin $nor Y] $gated
  puts "[$register getName]/D: [$inv getName] and [$nor getName] after [$former getName]"
}

# The BIST flag stands by the interval unit, far east of the lookup
# port, so a strong buffer beside its register drives the long net
set flag_cells [nearest_group [list $bist_register]]
set buffer     [dict get $flag_cells buf0]
set bist_far   [new_net bist_flag]
rewire [pin $buffer A] $bist_flag
rewire [pin $buffer X] $bist_far

# data = former data & !(rollback | flag), by a NOR2, a NAND2 and an
# inverter beside the lookup port's register
set cells    [nearest_group [list $lookup_register]]
set nor      [dict get $cells nor0]
set nand     [dict get $cells nand0]
set inv      [dict get $cells inv0]
set former   [[pin $lookup_register D] getNet]
set open_n   [new_net lookup_open]
set gated_n  [new_net lookup_ready_n]
set gated    [new_net lookup_ready_d]
rewire [pin $lookup_register D] $gated
rewire [pin $nor A] $rollback
rewire [pin $nor B] $bist_far
rewire [pin $nor Y] $open_n
rewire [pin $nand A] $former
rewire [pin $nand B] $open_n
rewire [pin $nand Y] $gated_n
rewire [pin $inv A] $gated_n
rewire [pin $inv Y] $gated
puts "[$lookup_register getName]/D: [$nor getName], [$nand getName] and [$inv getName] after [$former getName]"

# ----------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------
# Each bit whose value changes moves its loads to the other cell of its
# pair
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set pair [dict create]
  foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]] && [regexp {bit_\\?\[([0-9]+)\\?\]} [$inst getName] -> index]
        && $index == $bit} {
      dict set pair [[$inst getMaster] getName] $inst
    }
  }
  if {[dict size $pair] != 2} {
    error "revision bit $bit has cells [dict keys $pair]"
  }
  set high [[dict get $pair sg13g2_tiehi] findITerm L_HI]
  set low  [[dict get $pair sg13g2_tielo] findITerm L_LO]
  set wanted [expr {($revision_value >> $bit) & 1}]
  set from [expr {$wanted ? $low : $high}]
  set to   [expr {$wanted ? $high : $low}]
  set net  [$from getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  if {[$to getNet] eq "NULL"} {
    rewire $to [new_net revision_$bit]
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $from} {
      rewire $iterm [$to getNet]
    }
  }
  puts "revision bit $bit set to $wanted on [[$to getInst] getName]"
}

# ----------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------
foreach entry $kept_nets {
  lassign $entry net kept
  $net setDoNotTouch $kept
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [llength $touched]"
foreach net $touched {
  puts "  [$net getName]"
}
global_route -end_incremental

# The router moves sound wires of other nets to make way unless they are
# under dont_touch, so every untouched net is held for the route and
# freed again afterwards. Antenna cures use metal alone, since a diode
# would add a cell.
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0} {
    lappend held_nets [list $net [$net isDoNotTouch] [$net getWireType]]
    $net setDoNotTouch 1
    $net setWireType FIXED
  }
}
detailed_route -output_drc $stage_dir/route_drc.rpt -bridge_antennas -verbose 1
foreach entry $held_nets {
  lassign $entry net kept wire_type
  $net setDoNotTouch $kept
  $net setWireType $wire_type
}

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations: $antenna_count"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count 0
set report [open $stage_dir/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $report
puts "router DRC violations: $drc_count"
check_placement -verbose

write_db      $stage_dir/$design_name.odb
write_def     $stage_dir/$design_name.def
write_verilog -remove_cells $filler_cells $stage_dir/$design_name.v

source flow/mode_timing.tcl

# ----------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------
set_mode func
set rollback_name [get_nets [$rollback getName]]
set report $stage_dir/change_paths.rpt
file delete $report
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes func_$corner -through [get_nets $change_net_prefix*] \
      -group_path_count 2 -fields {cap fanout} -digits 3 >> $report
    report_checks -path_delay $side -scenes func_$corner -through $rollback_name \
      -group_path_count 2 -fields {cap fanout} -digits 3 >> $report
  }
}
