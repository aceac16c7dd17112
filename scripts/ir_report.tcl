# ----------------------------------------------------------------------
# ir_report.tcl   Static IR drop of both rails under the virus
# ----------------------------------------------------------------------
# Ends with exit 1 and a FAIL line when a rail is over the limit, when a
# Metal1 rail is fed from too far, when the activity covers too few pins
# or when any step cannot run. A point of the virus requirement that the
# run misses gets a WARN line. CASE names a script from tests/cases that
# damages the design first.

set report_dir     $::env(IR_DIR)
set power_dir      $::env(POWER_DIR)
set design_name    rlb
set rails          {VDD VSS}
set load_scale     1.25
set bin_coarse     100.0
set bin_fine       10.0
set least_share    0.90
set least_toggling 0.50
set hot_count      10
set hot_spacing    50.0
set far_reach      100.0

file mkdir $report_dir
set lines    {}
set failures {}

proc note {line} {
  lappend ::lines $line
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL ir: $reason"
}

proc captured {command} {
  with_output_to_variable text {
    uplevel 1 $command
  }
  return $text
}

# Unit of an instance, the top level for the buffers and gates that the
# flow adds there
proc unit_of {inst_name} {
  set parts [split $inst_name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set status [catch {

  # ----------------------------------------------------------------------
  # Inputs
  # ----------------------------------------------------------------------
  foreach name {STAGE_IN POWER_DIR IR_CORNERS VIRUS_TABLE LIMITS_FILE TYP_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corners $::env(IR_CORNERS)
  set power_files [lmap corner $corners {file join $power_dir power_$corner.tcl}]
  foreach file [concat $::env(STAGE_IN) $::env(VIRUS_TABLE) $::env(LIMITS_FILE) $::env(TYP_LIB_FILES) \
                  $power_files $power_dir/power_summary.tcl $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    if {![file readable $file] || [file size $file] == 0} {
      error "no input $file"
    }
  }

  # Limit of the specification, at the virus power
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_file $::env(LIMITS_FILE)] match limit_pct]} {
    error "no ir_drop_pct in $::env(LIMITS_FILE)"
  }

  # Supply of each corner, from its cell library
  foreach corner $corners {
    set name LIB_FILES_$corner
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
    set cell_lib [lindex $::env($name) 0]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_file $cell_lib] match volts]} {
      error "no nom_voltage in $cell_lib"
    }
    set supply($corner) $volts
    set corner_lib($corner) [file tail $cell_lib]
  }

  # Power of every instance at each corner and the activity behind it
  source $power_dir/power_summary.tcl
  lassign $activity_pins pin_count annotated toggling
  if {$pin_count == 0} {
    error "the power step counted no pin"
  }
  foreach corner $corners {
    if {![info exists corner_power($corner)]} {
      error "no power of corner $corner in $power_dir"
    }
    set instance_power($corner) [dict create]
    foreach {match inst_name power} [regexp -all -line -inline \
        {^set_pdnsim_inst_power -inst (\S+|\{[^\}]*\}) -power (\S+)$} [read_file $power_dir/power_$corner.tcl]] {
      dict set instance_power($corner) [string trim $inst_name "{}"] $power
    }
  }

  # ----------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(STAGE_IN)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set_thread_count $::env(THREADS)

  set case_name ""
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    set case_name $::env(CASE)
    source $case_name
  }

  # ----------------------------------------------------------------------
  # Header
  # ----------------------------------------------------------------------
  set share        [expr {double($annotated) / $pin_count}]
  set toggle_share [expr {double($toggling) / $pin_count}]
  note "# Virus IR report of $design_name, written by scripts/ir_report.tcl"
  note ""
  note [format "%-22s %s" "Database"    $::env(STAGE_IN)]
  note [format "%-22s %s" "Instance power" "$power_dir, from scripts/ir_power.tcl"]
  note [format "%-22s %s" "Parasitics"  $parasitics]
  note [format "%-22s %s" "Activity window" "the whole virus run, reset included"]
  if {$case_name ne ""} {
    note [format "%-22s %s" "Damaged by" $case_name]
  }
  note [format "%-22s %.2f %% of the corner's supply at 1x, %.2f %% at %.2fx" "Limit" $limit_pct \
          [expr {$limit_pct * $load_scale}] $load_scale]
  note [format "%-22s %d of %d pins (%.1f %%), at least %.0f %% needed" "Annotated activity" \
          $annotated $pin_count [expr {100 * $share}] [expr {100 * $least_share}]]
  note [format "%-22s %d pins (%.1f %%), at least %.0f %% needed" "Toggling in the dump" \
          $toggling [expr {100 * $toggle_share}] [expr {100 * $least_toggling}]]
  note ""
  if {$share < $least_share} {
    fail [format "activity: only %.1f %% of the pins annotated" [expr {100 * $share}]]
  }
  if {$toggle_share < $least_toggling} {
    fail [format "activity: only %.1f %% of the pins toggle in the dump" [expr {100 * $toggle_share}]]
  }

  # ----------------------------------------------------------------------
  # Virus traffic
  # ----------------------------------------------------------------------
  note "Virus traffic, from the ports and macro pins in the dump (scripts/ir_virus.py):"
  note ""
  set missed {}
  foreach line [split [string trimright [read_file $::env(VIRUS_TABLE)]] "\n"] {
    if {[regexp {^missed: (.*)$} $line match figure]} {
      lappend missed $figure
    } else {
      note $line
    }
  }
  note ""
  set warnings {}
  if {[llength $missed]} {
    lappend warnings "WARN virus: [llength $missed] figures miss the requirement, so the drop is that of a weaker virus"
    note "  Not met: [join $missed {, }]."
    note ""
  }

  # ----------------------------------------------------------------------
  # Sources at the supply pins
  # ----------------------------------------------------------------------
  # One source on each TopMetal1 pin of the rail's block terminal, where
  # the chip's grid lands on it. The files hold 0 V for both rails and are
  # written again with each corner's supply before its solve.
  set top_layer [$tech findLayer TopMetal1]
  set die [$block getDieArea]
  set die_width  [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set sources {}

  foreach rail $rails {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
      error "no block pin $rail"
    }
    set source_boxes($rail) {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $top_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        set edge [expr {$y > $die_height / 2 ? "north" : "south"}]
        lappend source_boxes($rail) [list $x $y $size]
        lappend sources [list $rail $edge $x $y]
      }
    }
    if {[llength $source_boxes($rail)] == 0} {
      error "no TopMetal1 pin on $rail"
    }
  }

  proc write_sources {rail volts} {
    set path $::report_dir/sources_$rail.csv
    set file [open $path w]
    foreach box $::source_boxes($rail) {
      puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$box $volts]
    }
    close $file
    return $path
  }

  note "Sources, one at each TopMetal1 supply pin:"
  note ""
  note [format "  %-4s %-6s %9s %9s" rail edge x y]
  foreach source [lsort -index 2 -real [lsort -index 0 $sources]] {
    note [format "  %-4s %-6s %9.1f %9.1f" {*}$source]
  }
  note ""

  # ----------------------------------------------------------------------
  # Metal5 tracks under the supply beside the keep-out
  # ----------------------------------------------------------------------
  # The corridors between the log columns and the keep-out and the strip
  # north of it carry the buses. The keep-out is the largest obstruction
  # on Metal5. A horizontal Metal5 track counts as taken
  # where a supply shape on Metal5 lies within half a pitch of it across
  # half the area's width or more. The macro grids reach a few microns
  # into the corridors and are not counted there.
  set metal5 [$tech findLayer Metal5]
  set keepout {}
  set keepout_area 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box getDX] * double([$box getDY]) > $keepout_area} {
      set keepout_area [expr {[$box getDX] * double([$box getDY])}]
      set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  if {$keepout eq ""} {
    note "Metal5 tracks beside the keep-out: no keep-out obstruction on Metal5 in the database"
    note ""
  } else {
    lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
    set west_edge  0.0
    set west_top   0.0
    set east_edge  $die_width
    set index_foot $die_height
    set index_west $die_width
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 >= $keep_y2} {
        set index_foot [expr {min($index_foot, $y1)}]
        set index_west [expr {min($index_west, $x1)}]
      } elseif {$x2 <= $keep_x1} {
        set west_edge [expr {max($west_edge, $x2)}]
        set west_top  [expr {max($west_top, $y2)}]
      } elseif {$x1 >= $keep_x2} {
        set east_edge [expr {min($east_edge, $x1)}]
      }
    }
    set areas [list \
      "west corridor" [list $west_edge $keep_y1 $keep_x1 $keep_y2] \
      "east corridor" [list $keep_x2 $keep_y1 $east_edge $keep_y2] \
      "north strip"   [list $keep_x1 $keep_y2 $keep_x2 $index_foot] \
      "north-west"    [list 0.0 $west_top $index_west $die_height]]
    set grid  [$block findTrackGrid $metal5]
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    set track_origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
    note "Metal5 tracks taken by the supply beside the keep-out, and west of the index row:"
    note ""
    note [format "  %-14s %-30s %7s %7s" area "x and y, um" tracks taken]
    foreach {name area} $areas {
      lassign $area x1 y1 x2 y2
      set first [expr {int(ceil(($y1 - $track_origin) / $pitch))}]
      set last  [expr {int(floor(($y2 - $track_origin) / $pitch))}]
      array unset taken
      foreach rail $rails {
        foreach swire [[$block findNet $rail] getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $metal5} {
              continue
            }
            set box_x1 [expr {[$box xMin] / double($dbu)}]
            set box_x2 [expr {[$box xMax] / double($dbu)}]
            set box_y1 [expr {[$box yMin] / double($dbu)}]
            set box_y2 [expr {[$box yMax] / double($dbu)}]
            if {min($box_x2, $x2) - max($box_x1, $x1) < ($x2 - $x1) / 2 || $box_y2 <= $y1 || $box_y1 >= $y2} {
              continue
            }
            set low  [expr {max($first, int(ceil(($box_y1 - $pitch / 2 - $track_origin) / $pitch)))}]
            set high [expr {min($last, int(floor(($box_y2 + $pitch / 2 - $track_origin) / $pitch)))}]
            for {set track $low} {$track <= $high} {incr track} {
              set taken($track) 1
            }
          }
        }
      }
      note [format "  %-14s %-30s %7d %7d" $name [format "%.0f-%.0f, %.0f-%.0f" $x1 $x2 $y1 $y2] \
              [expr {$last - $first + 1}] [array size taken]]
    }
    note ""
  }

  # ----------------------------------------------------------------------
  # Drop at each corner
  # ----------------------------------------------------------------------
  # The solver takes every instance's power from the power step, so each
  # corner's drop comes from that corner's Liberty power at its supply.
  set corner_rows {}
  set worst_corner ""
  foreach corner $corners {
    source [file join $power_dir power_$corner.tcl]
    set_pdnsim_net_voltage -net VDD -voltage $supply($corner)
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set row [list $corner $supply($corner) $corner_power($corner)]
    set corner_pct 0.0
    foreach rail $rails {
      set volts [expr {$rail eq "VDD" ? $supply($corner) : 0.0}]
      set voltage_file $report_dir/voltage_${corner}_$rail.csv
      file delete -force $voltage_file
      set solver_text [captured {
        analyze_power_grid -net $rail -vsrc [write_sources $rail $volts] \
          -voltage_file $voltage_file -error_file $report_dir/grid_faults_$rail.txt
      }]
      puts $solver_text
      if {![regexp -line {^Total power\s*:\s*(\S+)} $solver_text match rail_power]} {
        error "no result of analyze_power_grid on $rail at $corner"
      }
      if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $solver_text match solver_drop]} {
        error "no worst drop from analyze_power_grid on $rail at $corner"
      }
      if {abs($rail_power - $corner_power($corner)) > 0.02 * $corner_power($corner)} {
        error [format "the solver took %.2f mW on %s at %s, not the %.2f mW of the power step" \
                 [expr {$rail_power * 1000}] $rail $corner [expr {$corner_power($corner) * 1000}]]
      }
      set solved($corner,$rail) $solver_drop
      set pct [expr {100.0 * $solver_drop / $supply($corner)}]
      lappend row $solver_drop $pct
      set corner_pct [expr {max($corner_pct, $pct)}]
    }
    lappend corner_rows $row
    if {$worst_corner eq "" || $corner_pct > $worst_pct} {
      set worst_corner $corner
      set worst_pct    $corner_pct
    }
  }

  note "Virus power and worst drop at each corner, in percent of that corner's supply:"
  note ""
  note [format "  %-6s %9s %10s %9s %8s %9s %8s %10s" corner "supply V" "power mW" "VDD mV" "VDD %" \
          "VSS mV" "VSS %" "${load_scale}x %"]
  foreach row $corner_rows {
    lassign $row corner volts power vdd_drop vdd_pct vss_drop vss_pct
    note [format "  %-6s %9.3f %10.2f %9.2f %8.3f %9.2f %8.3f %10.3f" $corner $volts [expr {$power * 1000}] \
            [expr {$vdd_drop * 1000}] $vdd_pct [expr {$vss_drop * 1000}] $vss_pct \
            [expr {max($vdd_pct, $vss_pct) * $load_scale}]]
  }
  note ""
  note "  The $worst_corner corner ($corner_lib($worst_corner)) has the largest drop, so the maps,"
  note "  hot spots and verdict below are taken there, at $load_scale times its virus power."
  note ""
  note [format "  %-12s %10s %8s" "drawn by" "power mW" "share"]
  dict for {group power} $corner_groups($worst_corner) {
    note [format "  %-12s %10.2f %7.1f %%" $group [expr {$power * 1000}] \
            [expr {100.0 * $power / $corner_power($worst_corner)}]]
  }
  note ""

  # ----------------------------------------------------------------------
  # Current at each tap
  # ----------------------------------------------------------------------
  # The solver's wire currents at the worst corner, summed over the pieces
  # that leave each source square, give the current that each tap feeds.
  # Their sum comes to the rail's current, or the summing is wrong and the
  # report stops.
  source [file join $power_dir power_$worst_corner.tcl]
  set_pdnsim_net_voltage -net VDD -voltage $supply($worst_corner)
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  note "Current at each tap at the $worst_corner corner, in mA:"
  note ""
  note [format "  %-4s %9s %9s %9s %9s" rail x y "1x" "${load_scale}x"]
  foreach rail $rails {
    set volts [expr {$rail eq "VDD" ? $supply($worst_corner) : 0.0}]
    set current_file $report_dir/currents_$rail.csv
    file delete -force $current_file
    captured {
      analyze_power_grid -net $rail -vsrc [write_sources $rail $volts] -enable_em -em_outfile $current_file
    }
    if {![file exists $current_file]} {
      error "no wire currents from analyze_power_grid on $rail"
    }
    set taps {}
    foreach box $::source_boxes($rail) {
      lassign $box x y size
      lappend taps [list $x $y [expr {$size / 2.0}] 0.0]
    }
    set pieces [open $current_file]
    gets $pieces header
    if {![string match "Node0 Layer,*Current" $header]} {
      error "unexpected header in $current_file: $header"
    }
    while {[gets $pieces line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      set index 0
      foreach tap $taps {
        lassign $tap x y half sum
        set inside0 [expr {abs($x0 - $x) <= $half && abs($y0 - $y) <= $half && $layer0 eq "TopMetal1"}]
        set inside1 [expr {abs($x1 - $x) <= $half && abs($y1 - $y) <= $half && $layer1 eq "TopMetal1"}]
        if {$inside0 != $inside1} {
          lset taps $index 3 [expr {$sum + abs($current)}]
        }
        incr index
      }
    }
    close $pieces
    set total 0.0
    foreach tap $taps {
      lassign $tap x y half sum
      set total [expr {$total + $sum}]
      note [format "  %-4s %9.1f %9.1f %9.2f %9.2f" $rail $x $y [expr {$sum * 1000}] [expr {$sum * 1000 * $load_scale}]]
    }
    set rail_current [expr {$corner_power($worst_corner) / $supply($worst_corner)}]
    note [format "  %-4s %19s %9.2f %9.2f   rail current %.2f mA" $rail total [expr {$total * 1000}] \
            [expr {$total * 1000 * $load_scale}] [expr {$rail_current * 1000}]]
    if {abs($total - $rail_current) > 0.05 * $rail_current} {
      error [format "tap currents of %s add up to %.2f mA, not the rail's %.2f mA" $rail \
               [expr {$total * 1000}] [expr {$rail_current * 1000}]]
    }
  }
  note ""

  set supply_volts $supply($worst_corner)
  set limit_volts  [expr {$limit_pct / 100.0 * $supply_volts}]
  set scaled_limit [expr {$limit_volts * $load_scale}]
  set powers       $instance_power($worst_corner)

  # ----------------------------------------------------------------------
  # Places of the cells and macros, for the hot spots
  # ----------------------------------------------------------------------
  set macros {}
  set cells  {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set inst_name [$inst getName]
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]
        || [string match *decap* [$master getName]]} {
      set spacer($inst_name) 1
      continue
    }
    set sta_name [string map {\\ {}} $inst_name]
    set power [expr {[dict exists $powers $sta_name] ? [dict get $powers $sta_name] : 0.0}]
    if {![$master isBlock]} {
      set master_name [$master getName]
      if {[string match clkbuf* $inst_name] || [string match clk_root* $inst_name]} {
        set kind "clock buffers"
      } elseif {[$master isSequential] || [string match *df* $master_name]} {
        set kind "registers [unit_of $inst_name]"
      } else {
        set kind "logic [unit_of $inst_name]"
      }
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $master_name $kind $power]
    } else {
      lappend macros [list $inst_name [$master getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $power]
    }
  }

  # Metal1 rails of each net and the x of the via stacks on each rail
  set metal1 [$tech findLayer Metal1]
  foreach rail $rails {
    set rail_rows($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $metal1} {
            lappend rail_rows($rail) [list $y [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] eq $metal1} {
          lappend stacks($rail,$y) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }

  # Rail pieces that reach far from their nearest stack, farthest first
  foreach rail $rails {
    set far_rails($rail) {}
    foreach row $rail_rows($rail) {
      lassign $row y x1 x2
      set xs {}
      if {[info exists stacks($rail,$y)]} {
        foreach stack_x [lsort -real $stacks($rail,$y)] {
          if {$stack_x >= $x1 && $stack_x <= $x2} {
            lappend xs $stack_x
          }
        }
      }
      if {[llength $xs] == 0} {
        set reach [expr {$x2 - $x1}]
        set where [format "%.0f to %.0f, no stack" $x1 $x2]
      } else {
        set reach [expr {max([lindex $xs 0] - $x1, $x2 - [lindex $xs end])}]
        set where [format "%.0f to %.0f, no stack from %.0f to %.0f" $x1 $x2 $x1 [lindex $xs 0]]
        if {$x2 - [lindex $xs end] > [lindex $xs 0] - $x1} {
          set where [format "%.0f to %.0f, no stack from %.0f to %.0f" $x1 $x2 [lindex $xs end] $x2]
        }
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
          if {($right - $left) / 2 > $reach} {
            set reach [expr {($right - $left) / 2}]
            set where [format "%.0f to %.0f, no stack from %.0f to %.0f" $x1 $x2 $left $right]
          }
        }
      }
      if {$reach > $far_reach} {
        lappend far_rails($rail) [list $reach $y $where]
      }
    }
    set far_rails($rail) [lsort -real -decreasing -index 0 $far_rails($rail)]
  }

  # ----------------------------------------------------------------------
  # Maps and hot spots of each rail
  # ----------------------------------------------------------------------
  set summary {}
  foreach rail $rails {
    set file [open $report_dir/voltage_${worst_corner}_$rail.csv]
    gets $file
    set points {}
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst_name term layer x y voltage
      set drop [expr {$rail eq "VDD" ? $supply_volts - $voltage : $voltage}]
      lappend points [list [expr {$drop * $load_scale}] $x $y $inst_name]
    }
    close $file
    if {[llength $points] == 0} {
      error "no voltage of any pin on $rail"
    }
    set points [lsort -real -decreasing -index 0 $points]
    set worst  [expr {[lindex $points 0 0] / $load_scale}]
    set solver_drop $solved($worst_corner,$rail)
    if {abs($worst - $solver_drop) > max(0.02 * $solver_drop, 0.0002)} {
      error "the pin voltages of $rail disagree with the solver's worst drop"
    }
    set scaled [expr {$worst * $load_scale}]
    set worst_pct  [expr {100.0 * $worst / $supply_volts}]
    set scaled_pct [expr {100.0 * $scaled / $supply_volts}]
    set verdict [expr {$worst > $limit_volts ? "FAIL" : "PASS"}]
    lappend summary [list $rail [expr {$corner_power($worst_corner)}] $worst $worst_pct $scaled $scaled_pct $verdict]

    note "## $rail at the $worst_corner corner"
    note ""
    note [format "  %-30s %.2f mW" "power carried" [expr {$corner_power($worst_corner) * 1000}]]
    note [format "  %-30s %.2f mV  %.3f %%" "worst drop at 1x" [expr {$worst * 1000}] $worst_pct]
    note [format "  %-30s %.2f mV  %.3f %%" "worst drop at ${load_scale}x" [expr {$scaled * 1000}] $scaled_pct]
    note [format "  %-30s %d" "instance pins solved" [llength $points]]
    note ""

    # Coarse and fine maps of the worst drop in each bin, at the scaled load
    foreach bin [list $bin_coarse $bin_fine] {
      set columns [expr {int(ceil($die_width / $bin))}]
      set rows    [expr {int(ceil($die_height / $bin))}]
      array unset worst_bin
      foreach point $points {
        lassign $point drop x y
        set key [expr {min(int($x / $bin), $columns - 1)}],[expr {min(int($y / $bin), $rows - 1)}]
        if {![info exists worst_bin($key)] || $drop > $worst_bin($key)} {
          set worst_bin($key) $drop
        }
      }
      if {$bin == $bin_coarse} {
        note "  Worst drop in mV at ${load_scale}x in each ${bin} um square, north up ('.' holds no cell):"
        note ""
        for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
          set text [format "  %5.0f |" [expr {$row * $bin}]]
          for {set column 0} {$column < $columns} {incr column} {
            if {[info exists worst_bin($column,$row)]} {
              append text [format "%5.1f" [expr {$worst_bin($column,$row) * 1000}]]
            } else {
              append text "    ."
            }
          }
          note $text
        }
        set text "        +"
        for {set column 0} {$column < $columns} {incr column 2} {
          append text [format "%-10.0f" [expr {$column * $bin}]]
        }
        note $text
        note ""
      } else {
        set file [open $report_dir/map_$rail.csv w]
        puts $file "# $rail worst drop in V at ${load_scale}x, $worst_corner corner, $columns columns by $rows rows of $bin um, limit $scaled_limit V"
        foreach source $sources {
          if {[lindex $source 0] eq $rail} {
            puts $file "# source [lindex $source 2] [lindex $source 3]"
          }
        }
        for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
          set values {}
          for {set column 0} {$column < $columns} {incr column} {
            lappend values [expr {[info exists worst_bin($column,$row)] ? $worst_bin($column,$row) : -1}]
          }
          puts $file [join $values ,]
        }
        close $file
      }
    }

    # Hot spots, each at least hot_spacing from a worse one. Fill cells draw
    # no current, so a spot is named by a cell that does.
    set spots {}
    foreach point $points {
      lassign $point drop x y inst_name
      if {[info exists spacer($inst_name)]} {
        continue
      }
      set near 0
      foreach spot $spots {
        if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $hot_spacing} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend spots $point
        if {[llength $spots] == $hot_count} {
          break
        }
      }
    }
    note [format "  Metal1 rails with a point more than %.0f um from a stack to TopMetal1: %d" \
            $far_reach [llength $far_rails($rail)]]
    if {[llength $far_rails($rail)]} {
      note ""
      note [format "  %9s %9s  %s" "y" "reach um" "piece from x to x"]
      foreach far [lrange $far_rails($rail) 0 [expr {$hot_count - 1}]] {
        lassign $far reach y where
        note [format "  %9.2f %9.0f  %s" $y $reach $where]
      }
    }
    note ""

    note "  Hot spots at ${load_scale}x. The draw is the cells' power within $hot_spacing um of the spot, by kind:"
    note ""
    note [format "  %2s %8s %8s %8s  %-24s %-20s %s" "" x y "drop mV" "nearest tap" "rail fed from" draw]
    set rank 0
    foreach spot $spots {
      lassign $spot drop x y inst_name

      set nearest {}
      foreach source $sources {
        if {[lindex $source 0] eq $rail} {
          set distance [expr {hypot($x - [lindex $source 2], $y - [lindex $source 3])}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lindex $source 2] [lindex $source 3]]
          }
        }
      }
      set tap [format "(%.0f, %.0f) %4.0f um" [lindex $nearest 1] [lindex $nearest 2] [lindex $nearest 0]]

      # What draws the current around the spot
      array unset draw
      foreach cell $cells {
        lassign $cell cell_x cell_y cell_master kind power
        if {abs($cell_x - $x) <= $hot_spacing && abs($cell_y - $y) <= $hot_spacing} {
          set draw($kind) [expr {[info exists draw($kind)] ? $draw($kind) + $power : $power}]
        }
      }
      set kinds [lsort -stride 2 -index 1 -real -decreasing [array get draw]]
      set text {}
      foreach {kind power} [lrange $kinds 0 5] {
        lappend text [format "%s %.2f mW" $kind [expr {$power * 1000}]]
      }

      # A macro draws over its whole area, so it is named with its total
      foreach macro $macros {
        lassign $macro macro_name macro_master x1 y1 x2 y2 power
        set gap [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
        if {$gap < $hot_spacing} {
          lappend text [format "%s macro %s, %.2f mW in all" [expr {$gap == 0 ? "in" : "by"}] \
                          $macro_name [expr {$power * 1000}]]
        }
      }

      # Distance along the cell's rail to its nearest stack; a macro takes
      # its supply from Metal4 and has no rail
      set inst [$block findInst $inst_name]
      set row {}
      set rows_here $rail_rows($rail)
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set rows_here {}
      }
      foreach candidate $rows_here {
        lassign $candidate row_y row_x1 row_x2
        if {$x >= $row_x1 - 1 && $x <= $row_x2 + 1
            && ($row eq "" || abs($row_y - $y) < abs([lindex $row 0] - $y))} {
          set row $candidate
        }
      }
      set feed ""
      set fed "Metal4 pins"
      if {$row ne "" && [info exists stacks($rail,[lindex $row 0])]} {
        foreach stack_x $stacks($rail,[lindex $row 0]) {
          if {$feed eq "" || abs($stack_x - $x) < $feed} {
            set feed [expr {abs($stack_x - $x)}]
          }
        }
        set fed [format "y %.2f, %.0f um" [lindex $row 0] $feed]
      } elseif {$row ne ""} {
        set fed [format "y %.2f, no stack" [lindex $row 0]]
      }
      lappend spot_feeds($rail) [list $x $y $drop [lindex $row 0] $feed]
      note [format "  %2d %8.1f %8.1f %8.2f  %-24s %-20s %s" [incr rank] $x $y [expr {$drop * 1000}] \
              $tap $fed [join $text ", "]]
      note [format "  %2s %s (%s)" "" $inst_name [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]]
    }
    note ""
  }

  # ----------------------------------------------------------------------
  # Verdict
  # ----------------------------------------------------------------------
  note "## Summary, $worst_corner corner, [format %.3f $supply_volts] V"
  note ""
  note [format "  %-4s %9s %9s %8s %12s %9s  %s" rail "power mW" "drop mV" "drop %" \
          "${load_scale}x mV" "${load_scale}x %" verdict]
  foreach row $summary {
    lassign $row rail rail_power worst worst_pct scaled scaled_pct verdict
    note [format "  %-4s %9.2f %9.2f %8.3f %12.2f %9.3f  %s" $rail [expr {$rail_power * 1000}] \
            [expr {$worst * 1000}] $worst_pct [expr {$scaled * 1000}] $scaled_pct $verdict]
  }
  note ""
  note "  The drop at ${load_scale}x is the drop at 1x times $load_scale. The grid is a linear"
  note "  network of resistors fed at fixed voltages, and every cell is a current sink of"
  note "  its power over the supply, so scaling all currents scales every drop alike."
  note ""

  # Proposed fixes of a rail over the limit, from its hot spots. A spot
  # whose rail is fed from further than the strap pitch needs stacks on
  # that rail, others more strap width.
  foreach row $summary {
    lassign $row rail rail_power worst worst_pct scaled scaled_pct verdict
    if {$verdict ne "FAIL"} {
      continue
    }
    note "## Proposed fix of $rail"
    note ""
    array unset starved
    foreach spot $spot_feeds($rail) {
      lassign $spot x y drop row_y feed
      if {$drop <= 0.8 * $scaled_limit} {
        continue
      }
      if {$row_y ne "" && ($feed eq "" || $feed > $hot_spacing)} {
        lappend starved($row_y) $x
      } else {
        note [format "  Add TopMetal1 and Metal5 strap width around (%.0f, %.0f), %.2f mV." $x $y [expr {$drop * 1000}]]
      }
    }
    foreach row_y [lsort -real [array names starved]] {
      set xs [lsort -real $starved($row_y)]
      note [format "  Add Metal1 to TopMetal1 via stacks on the %s rail at y %.2f from x %.0f to %.0f," \
              $rail $row_y [lindex $xs 0] [lindex $xs end]]
      note "  which the grid leaves fed from its far end."
    }
    note ""
  }

  # A rail fed from one far end stays a hot spot whatever the straps carry
  foreach rail $rails {
    if {[llength $far_rails($rail)]} {
      lassign [lindex $far_rails($rail) 0] reach y where
      fail [format "%s rail: %d Metal1 pieces reach more than %.0f um from a stack, the farthest at y %.2f (%.0f um)" \
              $rail [llength $far_rails($rail)] $far_reach $y $reach]
    }
  }

  foreach row $summary {
    lassign $row rail rail_power worst worst_pct scaled scaled_pct verdict
    if {$verdict eq "FAIL"} {
      fail [format "%s %.2f mV (%.3f %%) at 1x is over %.2f %%, %.3f %% at %sx, %s corner" \
              $rail [expr {$worst * 1000}] $worst_pct $limit_pct $scaled_pct $load_scale $worst_corner]
    }
  }

} message]

if {$status} {
  puts $::errorInfo
  fail "a step did not run: $message"
}
if {[info exists warnings]} {
  foreach line $warnings {
    note $line
  }
}
if {[llength $failures] == 0} {
  note "PASS ir: both rails within [format %.2f $limit_pct] % at 1x and [format %.2f [expr {$limit_pct * $load_scale}]] % at ${load_scale}x, $worst_corner corner"
}

set file [open $report_dir/ir_report.txt w]
puts $file [join $lines "\n"]
close $file
exit [expr {[llength $failures] ? 1 : 0}]
