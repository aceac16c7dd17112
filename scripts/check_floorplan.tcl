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
  # Place and orientation from the plan, fixed, with no cell in the halo
  set failures {}
  set halo [dbu $macro_halo]
  foreach {master_name places} [list $log_master $log_places $index_master $index_places] {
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
  # Scan chains
  # ----------------------------------------------------------------------
  # Every scan flop in exactly one chain, each chain wired from scan_in to
  # scan_out in the order of the chain file, on the clock that it names.
  # Repairs may have put buffers, hold delay cells or inverter pairs
  # between two links.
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
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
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
