# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------
# Prints a PASS or FAIL line for each target and ends with an error if
# any fails. CHECK_PART outline reads the database after the scan swap,
# whose cells give the utilization at the floorplan, and checks the
# outline. CHECK_PART placed reads the placed design and checks the
# rest. CASE names a script that damages the design or the settings
# first, for the cases in tests/cases.

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set part $::env(CHECK_PART)
if {$part ni {outline placed}} {
  error "CHECK_PART must be outline or placed, not $part"
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "damaged by $::env(CASE)"
  source $::env(CASE)
}

set failed 0
proc report {name failures {figure ""}} {
  if {[llength $failures]} {
    puts "FAIL $name: [llength $failures] found $figure"
    foreach failure [lrange $failures 0 9] {
      puts "     $failure"
    }
    set ::failed 1
  } else {
    puts "PASS $name $figure"
  }
}
proc dbu {microns} {
  expr {round($microns * $::dbu)}
}
proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

lassign [lmap value $keepout_area {dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
lassign [lmap value $die_area {dbu $value}] die_x1 die_y1 die_x2 die_y2

set keepout_size [expr {double($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1) / $dbu / $dbu}]

proc areas {block} {
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

if {$part eq "outline"} {
  # ----------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------
  # Aspect ratio of the die, keep-out share of it and its place, and the
  # utilization of the core less the keep-out with the scan-swapped netlist

  set failures {}
  set die [$block getDieArea]
  set die_size [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    lappend failures [format "aspect ratio %.3f outside %.2f to %.2f" $aspect $low $high]
  }

  set share [expr {$keepout_size / $die_size}]
  if {abs($share - $keepout_share) > 0.005} {
    lappend failures [format "keep-out %.2f%% of the die, not %.1f%% +- 0.5%%" [expr {100 * $share}] [expr {100 * $keepout_share}]]
  }
  if {abs(($keepout_x1 + $keepout_x2) - ([$die xMin] + [$die xMax])) > 2 * $dbu} {
    lappend failures "keep-out not centered east-west"
  }
  if {abs(2 * $keepout_y2 - ([$die yMin] + [$die yMax])) > 2 * $dbu} {
    lappend failures "keep-out north edge off the die's center line"
  }

  lassign [areas $block] cell_area macro_area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_size)}]
  lassign $floorplan_utilization low high
  if {$utilization < $low || $utilization > $high} {
    lappend failures [format "utilization at the floorplan %.2f%% outside %.1f%% to %.1f%%" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  report outline $failures [format "(%.2f x %.2f um, %.3f:1, keep-out %.2f%%, %.2f%% with cells %.0f um2 and macros %.0f um2)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect [expr {100 * $share}] \
    [expr {100 * $utilization}] $cell_area $macro_area]

}

if {$part eq "placed"} {
  # ----------------------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------------------
  # Of the placed design, with buffers, the clock tree and repairs
  lassign [areas $block] cell_area macro_area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_size)}]
  lassign $utilization_range low high
  set failures {}
  if {$utilization < $low || $utilization > $high} {
    lappend failures [format "%.3f outside %.2f to %.2f" $utilization $low $high]
  }
  report utilization $failures [format "(%.1f%%, cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

  # ----------------------------------------------------------------------
  # Keep-out
  # ----------------------------------------------------------------------
  set failures {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
      lappend failures "instance [$inst getName] inside"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
      lappend failures "row [$row getName] crosses it"
    }
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 \
          && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
      set hard 1
    }
  }
  if {!$hard} {
    lappend failures "no hard placement blockage covers it"
  }
  foreach layer_name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 \
            && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend failures "no routing blockage on $layer_name"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
          lappend failures "supply shape of [$net getName] on [[$box getTechLayer] getName] inside"
          break
        }
      }
    }
  }
  report keepout $failures

  # ----------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------
  # Each port on its edge, its layer and its stretch, in table order
  set failures {}
  set grouped {}
  foreach {edge from to names} $pin_groups {
    set layer_name [expr {$edge in {left right} ? $pin_layer_hor : $pin_layer_ver}]
    set previous {}
    foreach name $names {
      set ports {}
      foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
          lappend ports [list 0 $bterm]
        } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
          lappend ports [list $bit $bterm]
        }
      }
      if {![llength $ports]} {
        lappend failures "no port $name"
      }
      foreach entry [lsort -integer -index 0 $ports] {
        set bterm [lindex $entry 1]
        set port  [$bterm getName]
        lappend grouped $port
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
          lappend failures "$port has [llength $pins] pins"
          continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        switch $edge {
          left   { set on_edge [expr {[$box xMin] == $die_x1}]; set along $centre_y }
          right  { set on_edge [expr {[$box xMax] == $die_x2}]; set along $centre_y }
          top    { set on_edge [expr {[$box yMax] == $die_y2}]; set along $centre_x }
          bottom { set on_edge [expr {[$box yMin] == $die_y1}]; set along $centre_x }
        }
        if {!$on_edge} {
          lappend failures "$port is not on the $edge edge"
        }
        if {[[$box getTechLayer] getName] ne $layer_name} {
          lappend failures "$port is on [[$box getTechLayer] getName], not $layer_name"
        }
        if {$along < min($from, $to) || $along > max($from, $to)} {
          lappend failures "$port at $along lies outside $from to $to"
        }
        if {$previous ne {} && ($to - $from) * ($along - $previous) <= 0} {
          lappend failures "$port is out of order"
        }
        set previous $along
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $grouped} {
      lappend failures "[$bterm getName] belongs to no pin group"
    }
  }

  # Supply taps on TopMetal1 within a quarter strap pitch of their places,
  # as tall as the chip's strap and centred on it
  foreach tap $supply_taps {
    lassign $tap net_name position centre_y
    set bterm [$block findBTerm $net_name]
    set found 0
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set height   [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
          if {[[$box getTechLayer] getName] eq "TopMetal1" && abs($centre_x - $position) <= $top_pitch / 4.0 + 0.01
              && abs($middle_y - $centre_y) < 0.01 && abs($height - $tap_pin_height) < 0.01} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      lappend failures "no $net_name tap at $position $centre_y"
    }
  }
  report pins $failures

  # ----------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------
  # Place and orientation from the plan, fixed, with no cell in the halo.
  # A layout built on an older floorplan, such as the base of a metal
  # change, is checked against the settings that built it (PLAN_SETTINGS).
  set plan [interp create]
  $plan eval [list source $::env(PLAN_SETTINGS)]
  set plan_places [$plan eval {list $log_places $index_places}]
  interp delete $plan
  set failures {}
  set halo [dbu $macro_halo]
  foreach {master_name places} [list $log_master [lindex $plan_places 0] $index_master [lindex $plan_places 1]] {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend macros [list [$inst getName] $inst]
      }
    }
    if {[llength $macros] != [llength $places]} {
      lappend failures "[llength $macros] instances of $master_name, [llength $places] places"
      continue
    }
    foreach entry [lsort -dictionary -index 0 $macros] place $places {
      lassign $entry name inst
      lassign $place x y orientation
      set box [$inst getBBox]
      if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        lappend failures "$name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], not $x $y"
      }
      if {[$inst getOrient] ne $orientation} {
        lappend failures "$name turned [$inst getOrient], not $orientation"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is not fixed"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      if {$other ne $inst && [overlaps [$other getBBox] $x1 $y1 $x2 $y2]} {
        lappend failures "[$other getName] inside the halo of [$inst getName]"
      }
    }
  }
  report macros $failures

  # ----------------------------------------------------------------------
  # Spare groups
  # ----------------------------------------------------------------------
  # Every group complete, with each spare input held by a tie-low cell of
  # its own group, the flop's clock on the clock tree of spare_clock and
  # every spare output open, fixed and kept from repair

  # The port behind a clock pin's net, through the tree's buffers and
  # inverters
  proc clock_source {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        return ""
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }

  set failures {}
  set planned [dict create]
  set planned_counts [dict create]
  foreach row_cells $spare_group_rows {
    foreach {kind cell count} $row_cells {
      for {set n 0} {$n < $count} {incr n} {
        dict incr planned_counts $kind
        dict set planned [format "%s%d" $kind [expr {[dict get $planned_counts $kind] - 1}]] $cell
      }
    }
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\[0-9\]+)_(\[a-z\]+\[0-9\]+)\$" [$inst getName] -> group member]} {
      dict set members $group $member $inst
    }
  }
  # A cell that drives a load has been taken by a metal change. Its inputs
  # must then be driven, and the rest of its group stays as planned.
  proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 1
      }
    }
    return 0
  }

  set complete {}
  set in_use {}
  set taken {}
  dict for {group cells} $members {
    set problems {}
    set group_taken {}
    dict for {member cell} $planned {
      if {![dict exists $cells $member]} {
        lappend problems "no $member"
      } elseif {[[[dict get $cells $member] getMaster] getName] ne $cell} {
        lappend problems "$member is [[[dict get $cells $member] getMaster] getName], not $cell"
      }
    }
    dict for {member inst} $cells {
      if {![dict exists $planned $member]} {
        lappend problems "$member not in the plan"
        continue
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$member is not fixed"
      }
      if {![$inst isDoNotTouch]} {
        lappend problems "$member is not kept from repair"
      }
      if {![string match lo* $member] && [drives_load $inst]} {
        lappend group_taken $member
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && ($net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]))} {
            lappend problems "$member is taken with [[$iterm getMTerm] getName] open"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match lo* $member]} {
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            if {$loads > $spare_tie_fanout} {
              lappend problems "$member holds $loads inputs"
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend problems "$member/[$mterm getName] is connected"
          }
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          if {[clock_source $net] ne $spare_clock} {
            lappend problems "$member/CLK is not on $spare_clock"
          }
          continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"
            || ![string match "${spare_prefix}${group}_lo*" [[$driver getInst] getName]]} {
          lappend problems "$member/[$mterm getName] is not held low by its group"
        }
      }
    }
    if {[llength $problems]} {
      lappend failures "$group: [join [lrange $problems 0 3] {, }]"
    } elseif {[llength $group_taken]} {
      lappend in_use $group
      lappend taken {*}[lmap member $group_taken {string cat ${spare_prefix}${group}_ $member}]
    } else {
      lappend complete $group
    }
  }
  if {![dict size $members]} {
    lappend failures "no spare group"
  }
  set taken_text [expr {[llength $taken] ? "; taken by a change: [join $taken { }]" : ""}]
  report spare_groups $failures [format "(%d complete of %d, %d cells%s)" [llength $complete] [dict size $members] \
    [expr {[llength $complete] * [dict size $planned]}] $taken_text]

  # Inside the core, clear of the keep-out and of every macro halo, and
  # within the density caps of the corridor tops
  set failures {}
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set cap_areas [lmap area $corridor_tops {lmap value $area {dbu $value}}]
  set cap_used  [lrepeat [llength $cap_areas] 0.0]
  set centres [dict create]
  dict for {group cells} $members {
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
      set index 0
      foreach area $cap_areas {
        if {[overlaps $box {*}$area]} {
          lset cap_used $index [expr {[lindex $cap_used $index] + double([$box dx]) * [$box dy]}]
        }
        incr index
      }
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend failures "$group leaves the core"
    }
    if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
      lappend failures "$group lies in the keep-out"
    }
    foreach entry $halos {
      lassign $entry macro hx1 hy1 hx2 hy2
      if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
        lappend failures "$group lies in the halo of $macro"
      }
    }
    dict set centres $group [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  foreach area $cap_areas used $cap_used {
    lassign $area x1 y1 x2 y2
    set share [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
    if {$share > $corridor_density} {
      lappend failures [format "spares take %.1f%% of the corridor top at %.0f %.0f, over its cap of %d%%" \
        $share [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $corridor_density]
    }
  }
  report spare_places $failures

  # No logic cell farther from the centre of a group than the distance of
  # the plan, along x plus along y. The groups that a change has taken
  # count as placed, and the distance to a complete group is given too.
  set failures {}
  set worst 0.0
  set worst_cell {}
  set targets [lmap group [concat $complete $in_use] {dict get $centres $group}]
  set complete_targets [lmap group $complete {dict get $centres $group}]
  set worst_complete 0.0
  if {![llength $targets]} {
    lappend failures "no complete group"
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match ${spare_prefix}* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest {}
      foreach target $targets {
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
      }
      if {$nearest > $spare_distance * $dbu} {
        lappend failures [format "%s %.1f um from a group" [$inst getName] [expr {$nearest / $dbu}]]
      }
      if {[llength $in_use]} {
        set nearest {}
        foreach target $complete_targets {
          set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        set worst_complete [expr {max($worst_complete, $nearest)}]
      }
    }
  }
  set complete_text [expr {[llength $in_use] ? [format "; %.1f um to a complete group" [expr {$worst_complete / $dbu}]] : ""}]
  report spare_distance $failures [format "(largest %.1f um, at %s, limit %d um%s)" [expr {$worst / $dbu}] $worst_cell \
    $spare_distance $complete_text]

  # ----------------------------------------------------------------------
  # Revision cells
  # ----------------------------------------------------------------------
  # A tie-high and a tie-low cell for each bit, abutting in one row,
  # fixed and kept, with the bit's net on exactly one of them
  set failures {}
  set value 0
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set pair [dict create]
    foreach inst [$block getInsts] {
      if {[string match $revision_pattern [$inst getName]] && [regexp {bit_\\?\[([0-9]+)\\?\]} [$inst getName] -> index]
          && $index == $bit} {
        dict set pair [[$inst getMaster] getName] $inst
      }
    }
    if {![dict exists $pair sg13g2_tiehi] || ![dict exists $pair sg13g2_tielo] || [dict size $pair] != 2} {
      lappend failures "bit $bit has cells [dict keys $pair]"
      continue
    }
    set high [dict get $pair sg13g2_tiehi]
    set low  [dict get $pair sg13g2_tielo]
    set high_box [$high getBBox]
    set low_box  [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || [$high_box xMax] != [$low_box xMin]} {
      lappend failures "bit $bit: [$high getName] and [$low getName] do not abut in one row"
    }
    foreach inst [list $high $low] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
        lappend failures "bit $bit: [$inst getName] is not fixed and kept"
      }
    }
    set driving {}
    foreach inst [list $high $low] level {1 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend driving $level
        }
      }
    }
    if {[llength $driving] != 1} {
      lappend failures "bit $bit is driven by [llength $driving] tie cells"
    } else {
      set value [expr {$value | ([lindex $driving 0] << $bit)}]
    }
  }
  if {$value != $revision_value} {
    lappend failures [format "revision 0x%02X, not the specification's 0x%02X" $value $revision_value]
  }
  report revision_cells $failures [format "(revision 0x%02X)" $value]

  # ----------------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------------
  # Every scan flop but the open spares in exactly one chain, each chain
  # wired from scan_in to scan_out in the order of the chain file, on the
  # clock that it names. A spare flop that a change takes is a flop of the
  # block and must be in a chain. Repairs may have put buffers, hold delay cells or
  # inverter pairs between two links.
  proc source_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate4sd* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
      return INVERTED
    }
    return $net
  }

  set failures {}
  set chains [dict create]
  set listed [dict create]
  set chain_file [open $::env(SCAN_CHAINS)]
  foreach line [split [read $chain_file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split [string trim $line]] chain order name clock
    dict lappend chains $chain [list $name $clock]
    dict incr listed $name
  }
  close $chain_file

  foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]
        && (![string match ${spare_prefix}* [$inst getName]] || [drives_load $inst])} {
      set name [$inst getName]
      if {![dict exists $listed $name]} {
        lappend failures "$name is in no chain"
      } elseif {[dict get $listed $name] > 1} {
        lappend failures "$name is in [dict get $listed $name] chains"
      }
    }
  }
  if {[dict size $chains] != $clk_chains + 1} {
    lappend failures "[dict size $chains] chains, [expr {$clk_chains + 1}] planned"
  }
  dict for {chain flops} $chains {
    set expected [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $flops {
      lassign $entry name clock
      if {$clock ne $expected} {
        lappend failures "chain $chain holds $name on $clock"
      }
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        lappend failures "chain $chain names $name, which does not exist"
        set previous NULL
        continue
      }
      if {$previous eq "NULL" || [source_net [[$flop findITerm SCD] getNet]] ne $previous} {
        lappend failures "chain $chain is broken before $name"
      }
      set previous [[$flop findITerm Q] getNet]
    }
    if {[source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous} {
      lappend failures "chain $chain does not end on scan_out\[$chain\]"
    }
  }
  report scan_chains $failures "([dict size $listed] flops)"

  # ----------------------------------------------------------------------
  # Routing layers
  # ----------------------------------------------------------------------
  # Signals on Metal1 to Metal5, the supplies up to TopMetal1
  set failures {}
  set top_signal [lindex [split $signal_layers -] 1]
  if {[$tech findRoutingLayer [$block getMaxRoutingLayer]] ne [$tech findLayer $top_signal] || $top_signal ne "Metal5"} {
    lappend failures "signal layers end on [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  }
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend failures "[$net getName] on TopMetal2"
          break
        }
      }
    }
  }
  report routing_layers $failures

}

if {$failed} {
  error "the placed design misses the floorplan"
}
