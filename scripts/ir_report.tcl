# ----------------------------------------------------------------------
# ir_report.tcl   Static IR drop of both rails under the virus
# ----------------------------------------------------------------------
# Ends with exit 1 and a FAIL line when a rail is over the limit, when
# the activity covers too few pins or when any step cannot run. CASE
# names a script from tests/cases that damages the design first.

set report_dir     $::env(IR_DIR)
set design_name    rlb
set rails          {VDD VSS}
set load_scale     1.25
set bin_coarse     100.0
set bin_fine       10.0
set least_share    0.90
set least_toggling 0.50
set hot_count      10
set hot_spacing    50.0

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

set status [catch {

  # ----------------------------------------------------------------------
  # Inputs
  # ----------------------------------------------------------------------
  foreach name {STAGE_IN ACTIVITY SDC_FILE LIMITS_FILE TYP_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat $::env(STAGE_IN) $::env(ACTIVITY) $::env(SDC_FILE) $::env(LIMITS_FILE) \
                  $::env(TYP_LIB_FILES) $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    if {![file readable $file] || [file size $file] == 0} {
      error "no input $file"
    }
  }

  # Limit of the specification, at the virus power
  set file   [open $::env(LIMITS_FILE)]
  set limits [read $file]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits match limit_pct]} {
    error "no ir_drop_pct in $::env(LIMITS_FILE)"
  }

  # Supply of the typical corner
  set cell_lib [lindex $::env(TYP_LIB_FILES) 0]
  set file     [open $cell_lib]
  set liberty  [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty match supply]} {
    error "no nom_voltage in $cell_lib"
  }
  set limit_volts [expr {$limit_pct / 100.0 * $supply}]

  # ----------------------------------------------------------------------
  # Design, constraints and parasitics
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

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Extracted where the signals are routed, else estimated from placement
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics "extracted with the kit's RC rules"
  } else {
    source $::env(PLATFORM_RC)
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement (no signal routes in the database)"
  }

  # ----------------------------------------------------------------------
  # Activity
  # ----------------------------------------------------------------------
  read_vcd -scope $::env(ACTIVITY_SCOPE) -nets $::env(ACTIVITY)
  set annotation [captured report_activity_annotation]
  set annotated   0
  set unannotated 0
  foreach {match source count} [regexp -all -line -inline {^(\S+)\s+([0-9]+)\s*$} $annotation] {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  set pin_count [expr {$annotated + $unannotated}]
  if {$pin_count == 0} {
    error "no line of the activity annotation could be read"
  }
  set share [expr {double($annotated) / $pin_count}]

  # A dump that names the pins but never changes them annotates them all
  # with zero activity, so the pins that toggle in it are counted too.
  set toggling 0
  foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin in {vcd saif} && $density > 0} {
      incr toggling
    }
  }
  set toggle_share [expr {double($toggling) / $pin_count}]

  # ----------------------------------------------------------------------
  # Power
  # ----------------------------------------------------------------------
  set power_text [captured report_power]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text match total_power]} {
    error "no total in report_power"
  }

  # ----------------------------------------------------------------------
  # Header
  # ----------------------------------------------------------------------
  note "# Virus IR report of $design_name, written by scripts/ir_report.tcl"
  note ""
  note [format "%-22s %s" "Database"    $::env(STAGE_IN)]
  note [format "%-22s %s" "Activity"    "$::env(ACTIVITY) (scope $::env(ACTIVITY_SCOPE))"]
  note [format "%-22s %s" "Activity window" "the whole run, power-on and reset included"]
  note [format "%-22s %s" "Constraints" $::env(SDC_FILE)]
  note [format "%-22s %s" "Liberty"     "typical, [file tail $cell_lib] and the macros' typical views"]
  note [format "%-22s %s" "Parasitics"  $parasitics]
  if {$case_name ne ""} {
    note [format "%-22s %s" "Damaged by" $case_name]
  }
  note [format "%-22s %.3f V" "Supply" $supply]
  note [format "%-22s %.2f %% (%.1f mV) at 1x, %.2f %% at %.2fx" "Limit" $limit_pct \
          [expr {$limit_volts * 1000}] [expr {$limit_pct * $load_scale}] $load_scale]
  note [format "%-22s %d of %d pins (%.1f %%), at least %.0f %% needed" "Annotated activity" \
          $annotated $pin_count [expr {100 * $share}] [expr {100 * $least_share}]]
  note [format "%-22s %d pins (%.1f %%), at least %.0f %% needed" "Toggling in the dump" \
          $toggling [expr {100 * $toggle_share}] [expr {100 * $least_toggling}]]
  note [format "%-22s %.2f mW, %.2f mA a rail" "Virus power" [expr {$total_power * 1000}] \
          [expr {$total_power / $supply * 1000}]]
  note ""
  foreach line [split [string trimright $power_text] "\n"] {
    note "  $line"
  }
  note ""
  if {$share < $least_share} {
    fail [format "activity: only %.1f %% of the pins annotated" [expr {100 * $share}]]
  }
  if {$toggle_share < $least_toggling} {
    fail [format "activity: only %.1f %% of the pins toggle in the dump" [expr {100 * $toggle_share}]]
  }

  # ----------------------------------------------------------------------
  # Sources at the supply pins
  # ----------------------------------------------------------------------
  # One source on each TopMetal1 pin of the rail's block terminal, where
  # the chip's grid lands on it.
  set top_layer [$tech findLayer TopMetal1]
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set die [$block getDieArea]
  set die_width  [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set sources {}

  foreach rail $rails {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
      error "no block pin $rail"
    }
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set source_file $report_dir/sources_$rail.csv
    set file [open $source_file w]
    set count 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $top_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        set edge [expr {$y > $die_height / 2 ? "north" : "south"}]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        lappend sources [list $rail $edge $x $y]
        incr count
      }
    }
    close $file
    if {$count == 0} {
      error "no TopMetal1 pin on $rail"
    }
  }

  note "Sources, one at each TopMetal1 supply pin:"
  note ""
  note [format "  %-4s %-6s %9s %9s" rail edge x y]
  foreach source [lsort -index 2 -real [lsort -index 0 $sources]] {
    note [format "  %-4s %-6s %9.1f %9.1f" {*}$source]
  }
  note ""

  # ----------------------------------------------------------------------
  # Places of the cells and macros, for the hot spots
  # ----------------------------------------------------------------------
  set macros {}
  set cells  {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]
        || [string match *decap* [$master getName]]} {
      set spacer([$inst getName]) 1
      continue
    }
    if {![$master isBlock]} {
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$inst getMaster] getName]]
    } else {
      lappend macros [list [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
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
  set far_reach 100.0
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
  # Drop of each rail
  # ----------------------------------------------------------------------
  set summary {}
  foreach rail $rails {
    set voltage_file $report_dir/voltage_$rail.csv
    file delete -force $voltage_file
    set solver_text [captured {
      analyze_power_grid -net $rail -vsrc $report_dir/sources_$rail.csv \
        -voltage_file $voltage_file -error_file $report_dir/grid_faults_$rail.txt
    }]
    puts $solver_text
    if {![regexp -line {^Total power\s*:\s*(\S+)} $solver_text match rail_power]} {
      error "no result of analyze_power_grid on $rail"
    }
    if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $solver_text match solver_drop]} {
      error "no worst drop from analyze_power_grid on $rail"
    }

    # Drop of every instance pin on the rail
    set file [open $voltage_file]
    gets $file
    set points {}
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst_name term layer x y voltage
      set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
      lappend points [list $drop $x $y $inst_name]
    }
    close $file
    if {[llength $points] == 0} {
      error "no voltage of any pin on $rail"
    }
    set points [lsort -real -decreasing -index 0 $points]
    set worst  [lindex $points 0 0]
    if {abs($worst - $solver_drop) > max(0.02 * $solver_drop, 0.0002)} {
      error "the pin voltages of $rail disagree with the solver's worst drop"
    }
    set scaled [expr {$worst * $load_scale}]
    set worst_pct  [expr {100.0 * $worst / $supply}]
    set scaled_pct [expr {100.0 * $scaled / $supply}]
    set verdict [expr {$worst > $limit_volts ? "FAIL" : "PASS"}]
    lappend summary [list $rail $rail_power $worst $worst_pct $scaled $scaled_pct $verdict]

    note "## $rail"
    note ""
    note [format "  %-30s %.2f mW" "power carried" [expr {$rail_power * 1000}]]
    note [format "  %-30s %.2f mV  %.3f %%" "worst drop at 1x" [expr {$worst * 1000}] $worst_pct]
    note [format "  %-30s %.2f mV  %.3f %%" "worst drop at ${load_scale}x" [expr {$scaled * 1000}] $scaled_pct]
    note [format "  %-30s %.2f mV" "solver's own worst drop" [expr {$solver_drop * 1000}]]
    note [format "  %-30s %d" "instance pins solved" [llength $points]]
    note ""

    # Coarse and fine maps of the worst drop in each bin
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
        note "  Worst drop in mV at 1x in each ${bin} um square, north up ('.' holds no cell):"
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
        puts $file "# $rail worst drop in V, $columns columns by $rows rows of $bin um, limit $limit_volts V"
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

    note "  Hot spots at 1x, with the cell whose pin has the drop and what lies around it:"
    note ""
    note [format "  %2s %8s %8s %8s  %-28s %-22s %s" "" x y "drop mV" instance master surroundings]
    set rank 0
    foreach spot $spots {
      lassign $spot drop x y inst_name
      set inst   [$block findInst $inst_name]
      set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
      set around {}
      foreach macro $macros {
        lassign $macro macro_name macro_master x1 y1 x2 y2
        set gap [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
        if {$gap < $hot_spacing} {
          lappend around [format "%s %s" [expr {$gap == 0 ? "in" : "by"}] $macro_name]
        }
      }
      set nearest {}
      foreach source $sources {
        if {[lindex $source 0] eq $rail} {
          set distance [expr {hypot($x - [lindex $source 2], $y - [lindex $source 3])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      set count 0
      array unset kinds
      foreach cell $cells {
        lassign $cell cell_x cell_y cell_master
        if {abs($cell_x - $x) <= $hot_spacing / 2 && abs($cell_y - $y) <= $hot_spacing / 2} {
          incr count
          incr kinds($cell_master)
        }
      }
      if {$count > 0} {
        set common [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get kinds]] 0]
        lappend around [format "%d cells in %.0f um square, most %s" $count $hot_spacing $common]
      }
      lappend around [format "%.0f um from a tap" $nearest]

      # Distance along the cell's rail to its nearest stack; a macro takes
      # its supply from Metal4 and has no rail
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
      if {$row ne "" && [info exists stacks($rail,[lindex $row 0])]} {
        foreach stack_x $stacks($rail,[lindex $row 0]) {
          if {$feed eq "" || abs($stack_x - $x) < $feed} {
            set feed [expr {abs($stack_x - $x)}]
          }
        }
        lappend around [format "rail at y %.2f fed %.0f um away" [lindex $row 0] $feed]
      } elseif {$row ne ""} {
        lappend around [format "rail at y %.2f with no stack" [lindex $row 0]]
      }
      lappend spot_feeds($rail) [list $x $y $drop [lindex $row 0] $feed]
      note [format "  %2d %8.1f %8.1f %8.2f  %-28s %-22s %s" [incr rank] $x $y [expr {$drop * 1000}] \
              $inst_name $master [join $around ", "]]
    }
    note ""
  }

  # ----------------------------------------------------------------------
  # Verdict
  # ----------------------------------------------------------------------
  note "## Summary"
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
      if {$drop <= 0.8 * $limit_volts} {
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

  foreach row $summary {
    lassign $row rail rail_power worst worst_pct scaled scaled_pct verdict
    if {$verdict eq "FAIL"} {
      fail [format "%s %.2f mV (%.3f %%) at 1x is over %.2f %%, %.3f %% at %sx" \
              $rail [expr {$worst * 1000}] $worst_pct $limit_pct $scaled_pct $load_scale]
    }
  }

} message]

if {$status} {
  fail "a step did not run: $message"
}
if {[llength $failures] == 0} {
  note "PASS ir: both rails within [format %.2f $limit_pct] % at 1x"
}

set file [open $report_dir/ir_report.txt w]
puts $file [join $lines "\n"]
close $file
exit [expr {[llength $failures] ? 1 : 0}]
