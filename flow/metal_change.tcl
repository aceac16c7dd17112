# ----------------------------------------------------------------------
# metal_change.tcl   Metal-only change of release 3.3
# ----------------------------------------------------------------------

source flow/open.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set touched {}
set kept_nets {}

# Bus bits are named with escaped brackets in the database
proc find_net {name} {
  foreach form [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc find_inst {name} {
  foreach form [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# A spare cell is free while every output is open. A cell is taken from
# the group, complete or not, whose cell lies nearest the given points
# along x plus along y, summed over them. A member given as inv0|inv1
# takes the first of them that is free.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_(\[a-z\]+\[0-9\]+)\$" [$inst getName] -> group member]} {
    dict set spares $group $member $inst
  }
}
set taken_now {}

proc is_free {inst} {
  if {[lsearch -exact $::taken_now $inst] >= 0 || [lsearch -exact $::change_shut_spares [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc spare_near {members points} {
  set best {}
  dict for {group cells} $::spares {
    set ok 1
    set chosen {}
    foreach member $members {
      set found {}
      foreach choice [split $member |] {
        if {$found eq {} && [dict exists $cells $choice] && [is_free [dict get $cells $choice]]} {
          set found $choice
        }
      }
      if {$found eq {}} {
        set ok 0
      }
      lappend chosen $found
    }
    if {!$ok} {
      continue
    }
    lassign [centre [dict get $cells [lindex $chosen 0]]] x y
    set distance 0.0
    foreach point $points {
      lassign $point px py
      set distance [expr {$distance + abs($x - $px) + abs($y - $py)}]
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance $chosen]
    }
  }
  if {$best eq {}} {
    error "no spare group has $members free"
  }
  lassign $best group distance members
  set cells {}
  foreach member $members {
    lappend ::taken_now [dict get $::spares $group $member]
    lappend cells [dict get $::spares $group $member]
  }
  puts [format "spare %s %s, %.1f um from its points in all" $group [join $members {, }] [expr {$distance / $::dbu}]]
  return $cells
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "[$net getName] has no driver"
}

# The leaf net of the rst_n tree nearest the point that drives fewer
# than max_fanout loads, so that a spare flop can join it
proc reset_leaf_near {point} {
  lassign $point px py
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match ${::reset_tree_prefix}rst_n_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set leaf 1
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "RESET_B"} {
          set leaf 0
        }
      }
      if {!$leaf || [llength [$net getITerms]] > $::max_fanout} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq {}} {
    error "no leaf of the rst_n tree has room"
  }
  return [lindex $best 0]
}

# A net that runs farther than change_reach to its new load gets a
# strong buffer of the group nearest the midpoint on the way, so that
# its driver's load stays within the capacitance bound
proc reach {net point name} {
  lassign [driver_place $net] dx dy
  lassign $point px py
  if {abs($dx - $px) + abs($dy - $py) <= $::change_reach * $::dbu} {
    return $net
  }
  set middle [list [expr {($dx + $px) / 2.0}] [expr {($dy + $py) / 2.0}]]
  lassign [spare_near buf0 [list $middle]] repeater
  set far [new_net ${name}_far]
  rewire [pin $repeater A] $net
  rewire [pin $repeater X] $far
  puts "[$net getName] reaches its load through [$repeater getName]"
  return $far
}

# ----------------------------------------------------------------------
# Stored flag
# ----------------------------------------------------------------------
# The flag is set by a placement and kept while the half stays open:
# D = place | (flag & open), by an AND-OR-invert and a NAND2 that
# inverts, each with one input tied high. Its reset pin joins the
# nearest leaf of the rst_n tree with room. Its group stands between the
# open half's register, the placement and INTERVAL, and its buffer drives
# the muxes.
set open_net      [find_net $change_open_valid]
set place_net     [find_net $change_place]
set open_register [register $change_open_register]
set corridor_points [list [driver_place $open_net] [driver_place $place_net] [centre $open_register] \
  [driver_place [find_net [lindex $change_length_bits 1]]]]
lassign [spare_near {dff0 aoi0|aoi1 nand0|nand1 hi0 buf0} $corridor_points] flag_flop gate inverter high flag_buffer
set flag      [new_net open_stored]
set flag_n    [new_net open_stored_n]
set flag_d    [new_net open_stored_d]
set flag_high [new_net open_stored_high]
rewire [pin $gate A1] $flag
rewire [pin $gate A2] $open_net
rewire [pin $gate B1] $place_net
rewire [pin $high L_HI] $flag_high
rewire [pin $gate B2] $flag_high
rewire [pin $gate Y] $flag_n
rewire [pin $inverter A] $flag_n
rewire [pin $inverter B] $flag_high
rewire [pin $inverter Y] $flag_d
rewire [pin $flag_flop D] $flag_d
rewire [pin $flag_flop RESET_B] [reset_leaf_near [centre $flag_flop]]
rewire [pin $flag_flop Q] $flag
puts "stored flag: [$flag_flop getName] after [$open_net getName] and [$place_net getName]"

# ----------------------------------------------------------------------
# Held interval length
# ----------------------------------------------------------------------
# Each bit passes a mux that gives INTERVAL's bit until the flag is set
# and then the held bit. The flop beside it holds the mux's own output
# and needs no reset, so its reset pin takes the group's tie-high cell.
# Bits take their groups in the order of change_length_order, since the
# compare ripples up from the low bits.
set moves {}
foreach {bit live_name loads} $change_length_bits {
  set live   [find_net $live_name]
  set points [list [driver_place $live]]
  foreach {inst_name pin_name from_name} $loads {
    set iterm [pin [find_inst $inst_name] $pin_name]
    if {[$iterm getNet] ne [find_net $from_name]} {
      error "$inst_name/$pin_name is not on $from_name"
    }
    lappend points [centre [find_inst $inst_name]]
    lappend moves $bit $iterm
  }
  dict set length_points $bit $points
  dict set length_live $bit $live
}

set muxes {}
foreach bit $change_length_order {
  lassign [spare_near {mux0 dff0 hi0} [dict get $length_points $bit]] mux flop high
  set live  [dict get $length_live $bit]
  set taken [new_net length_taken_$bit]
  set held  [new_net length_held_$bit]
  set tie   [new_net length_high_$bit]
  rewire [pin $mux A0] [reach $live [centre $mux] length_live_$bit]
  rewire [pin $mux A1] $held
  rewire [pin $mux X] $taken
  rewire [pin $flop D] $taken
  rewire [pin $flop Q] $held
  rewire [pin $high L_HI] $tie
  rewire [pin $flop RESET_B] $tie
  foreach {move_bit iterm} $moves {
    if {$move_bit == $bit} {
      rewire $iterm $taken
    }
  }
  lappend muxes $mux
  puts "length bit $bit: [$mux getName] and [$flop getName] after [$live getName]"
}

# The buffer beside the flag drives the muxes of the first half of
# change_length_order, whose compare paths are the longest, and a second
# buffer between the flag and the other muxes drives those
set near_muxes [lrange $muxes 0 7]
set far_muxes  [lrange $muxes 8 end]
set select_near [new_net length_select_near]
rewire [pin $flag_buffer A] $flag
rewire [pin $flag_buffer X] $select_near
foreach mux $near_muxes {
  rewire [pin $mux S] $select_near
}
set points [lrepeat [llength $far_muxes] [centre $flag_buffer]]
foreach mux $far_muxes {
  lappend points [centre $mux]
}
lassign [spare_near buf0 $points] far_buffer
set select_far [new_net length_select_far]
rewire [pin $far_buffer A] $flag
rewire [pin $far_buffer X] $select_far
foreach mux $far_muxes {
  rewire [pin $mux S] $select_far
}
puts "select: [$flag_buffer getName] to [llength $near_muxes] muxes and [$far_buffer getName],\
  [$far_buffer getName] to [llength $far_muxes] muxes"

# ----------------------------------------------------------------------
# Watchdog enable
# ----------------------------------------------------------------------
# A spare flop delays the enable with the due flag. It takes the nearest
# group still free, since its paths have slack to spare. Every load of
# the enable but the scan chain moves to it, and its reset pin joins the
# nearest leaf of the rst_n tree with room.
set enable_register [register $change_watch_enable]
set enable          [[pin $enable_register Q] getNet]
lassign [spare_near dff0 [list [centre $enable_register]]] flop
set delayed [new_net watch_due_on]
foreach iterm [$enable getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    rewire $iterm $delayed
  }
}
rewire [pin $flop D] [reach $enable [centre $flop] watch_on]
rewire [pin $flop RESET_B] [reset_leaf_near [centre $flop]]
lassign [centre $enable_register] register_x register_y
lassign [centre $flop] flop_x flop_y
if {abs($register_x - $flop_x) + abs($register_y - $flop_y) > $change_reach * $dbu} {
  set delayed_near [new_net watch_due_on_near]
  set middle [list [expr {($register_x + $flop_x) / 2.0}] [expr {($register_y + $flop_y) / 2.0}]]
  lassign [spare_near buf0 [list $middle]] repeater
  rewire [pin $flop Q] $delayed_near
  rewire [pin $repeater A] $delayed_near
  rewire [pin $repeater X] $delayed
  puts "[$delayed getName] reaches its loads through [$repeater getName]"
} else {
  rewire [pin $flop Q] $delayed
}
puts "watchdog enable: [$flop getName] after [$enable getName]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Every spare flop that the change takes joins a chain of clk, so that
# the block stays full scan. It goes in before the flop of a chain,
# position 1 on, whose scan input it lengthens least: from the driver of
# that scan input's net to the spare flop and on to the flop, less the
# hop as it was. The spare flop's scan input takes that net and the
# flop's scan input takes the spare flop's output. Its scan enable joins
# the nearest net of the scan_en tree with room. The chains
# are those of 3.0 (SCAN_CHAINS_IN), which 3.1 kept, and the grown
# chains are written in their format to the stage.
proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [centre [$driver getInst]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets of the scan_en tree that carry scan_en itself: the port's net and
# those behind its buffers and an even number of its inverters
proc scan_enable_nets {} {
  set nets {}
  set queue [list [list [[$::block findBTerm $::scan_enable_port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        set step [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $step}]]
          }
        }
      }
    }
  }
  return $nets
}

proc scan_enable_near {point} {
  set best {}
  foreach net [scan_enable_nets] {
    if {[llength [$net getITerms]] > $::max_fanout || [llength [$net getBTerms]]} {
      continue
    }
    set has_enable 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        set has_enable 1
      }
    }
    if {!$has_enable} {
      continue
    }
    set here [distance [driver_centre $net] $point]
    if {$best eq {} || $here < [lindex $best 1]} {
      set best [list $net $here]
    }
  }
  if {$best eq {}} {
    error "no net of the scan_en tree has room"
  }
  return [lindex $best 0]
}

set chain_order [dict create]
set chain_clock [dict create]
set chains_in [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $chains_in] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line]] chain position name clock
  if {![dict exists $chain_order $chain]} {
    dict set chain_order $chain {}
  }
  if {$position != [llength [dict get $chain_order $chain]]} {
    error "chain $chain lists $name at $position out of order"
  }
  dict lappend chain_order $chain [find_inst $name]
  dict set chain_clock $chain $clock
}
close $chains_in

set change_flops {}
foreach inst $taken_now {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend change_flops $inst
  }
}
foreach flop $change_flops {
  set place [centre $flop]
  set best {}
  dict for {chain order} $chain_order {
    if {[dict get $chain_clock $chain] ne $spare_clock} {
      continue
    }
    for {set position 1} {$position < [llength $order]} {incr position} {
      set next [lindex $order $position]
      set from [driver_centre [[pin $next SCD] getNet]]
      set to   [centre $next]
      set added [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
      if {$best eq {} || $added < [lindex $best 2]} {
        set best [list $chain $position $added]
      }
    }
  }
  lassign $best chain position added
  set order [dict get $chain_order $chain]
  set next  [lindex $order $position]
  set hop   [[pin $next SCD] getNet]
  set output [[pin $flop Q] getNet]
  rewire [pin $flop SCD] $hop
  rewire [pin $next SCD] $output
  rewire [pin $flop SCE] [scan_enable_near $place]
  dict set chain_order $chain [linsert $order $position $flop]
  puts [format "scan: %s in chain %d at %d, before %s, %.1f um added" [$flop getName] $chain $position \
    [$next getName] [expr {$added / $dbu}]]
}

set chains_out [open $stage_dir/${design_name}_scan_chains.txt w]
puts $chains_out "# chain order instance clock"
dict for {chain order} $chain_order {
  set position 0
  foreach flop $order {
    puts $chains_out "$chain $position [$flop getName] [dict get $chain_clock $chain]"
    incr position
  }
  puts "chain $chain: [llength $order] flops"
}
close $chains_out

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
set report $stage_dir/change_paths.rpt
file delete $report
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes func_$corner -through [get_nets $change_net_prefix*] \
      -group_path_count 4 -fields {cap fanout slew} -digits 3 >> $report
  }
}

# Shift paths into and out of the spare flops that joined the chains
set_mode shift
set report $stage_dir/change_scan_paths.rpt
file delete $report
set flop_names [lmap flop $change_flops {$flop getName}]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach ends [list [list -to [get_pins [lmap name $flop_names {string cat $name /SCD}]]] \
                       [list -from [get_pins [lmap name $flop_names {string cat $name /CLK}]]]] {
      report_checks -path_delay $side -scenes shift_$corner {*}$ends -group_path_count 40 -format end \
        -digits 3 >> $report
    }
  }
}
report_checks -path_delay min -scenes shift_fast -from [get_pins [lmap name $flop_names {string cat $name /CLK}]] \
  -group_path_count 4 -fields {cap slew} -digits 3 >> $report
