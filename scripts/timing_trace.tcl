# ----------------------------------------------------------------------
# timing_trace.tcl   Reset removal and macro clock lead on one layout
# ----------------------------------------------------------------------
# TRACE is removal (fast corner) or lead (slow corner). The layout comes
# from DEF_FILE and SPEF_FILE, the constraints from sign-off's
# effective.sdc of the mode in SDC_FILE. Reports go to REPORT_DIR.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# As in sign-off: propagated clocks, OCV with the SDC's derates, and
# recovery, removal and clock gating checks on.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
set_cmd_units -time ns -capacitance fF

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------
# Early and late arrival of the rising edge at a pin, and their mean
proc rise_times {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  set sorted [lsort -real $values]
  format "%7.3f %7.3f %7.3f" [lindex $sorted 0] [mean $values] [lindex $sorted end]
}

# Buffers and inverters of a clock or reset tree below a net, with the
# depth of each, down to the first pin that is not a buffer input
proc tree_cells {net {depth 1}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    lappend cells [list [$inst getName] $master $depth]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend cells {*}[tree_cells [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $cells
}

proc tree_summary {cells} {
  set masters {}
  set depth 0
  foreach cell $cells {
    dict incr masters [lindex $cell 1]
    set depth [expr {max($depth, [lindex $cell 2])}]
  }
  set counts [lmap {master count} [lsort -stride 2 $masters] {format "%s x%d" $master $count}]
  return "[llength $cells] cells, depth $depth: [join $counts {, }]"
}

# Centre of a box in microns
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc place_of {inst_name} {
  centre_of [[sta::sta_to_db_inst [get_cells $inst_name]] getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------
# Removal on the presetn tree
# ----------------------------------------------------------------------
# Release of presetn from the second synchronizer stage through the
# tree to every reset pin it reaches. The tree's input is the top
# buffer's input pin, so the pieces are the launch clock, the stretch
# from the register to the tree, the tree itself and the capture clock.
proc trace_removal {report_dir block} {
  set sync {u_apb.u_reset_sync.stage2$_DFF_PN0_}
  set top  reset_tree_presetn_b1

  set loads {}
  foreach pin [get_fanout -from [get_pins $sync/Q] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match */RESET_B $name]} {
      lappend loads $name
    }
  }
  set loads [lsort -dictionary $loads]

  lassign [rise_times $sync/CLK] launch
  lassign [rise_times $top/A] tree_in

  set table [open $report_dir/removal_loads.tsv w]
  puts $table [join {load capture_clock_late tree_early release_early slack} \t]
  set captures {}
  set trees {}
  set slacks {}
  foreach load $loads {
    set inst [file dirname $load]
    set capture [lindex [rise_times $inst/CLK] 1]
    set release [lindex [rise_times $load] 0]
    set slack [get_property [get_pins $load] slack_min]
    lappend captures $capture
    lappend trees [expr {$release - $tree_in}]
    lappend slacks $slack
    puts $table [format "%s\t%.4f\t%.4f\t%.4f\t%.4f" $load $capture [expr {$release - $tree_in}] $release $slack]
  }
  close $table

  set summary [open $report_dir/removal.txt w]
  puts $summary [format "%-34s %s" "reset loads" [llength $loads]]
  puts $summary [format "%-34s %7.3f" "launch clock, early" $launch]
  puts $summary [format "%-34s %7.3f" "register to tree input, early" [expr {$tree_in - $launch}]]
  puts $summary [format "%-34s %7s %7s %7s" "" min mean max]
  puts $summary [format "%-34s %s" "tree insertion, early" [spread $trees]]
  puts $summary [format "%-34s %s" "capture clock, late" [spread $captures]]
  puts $summary [format "%-34s %s" "removal slack" [spread $slacks]]
  puts $summary "presetn tree: [tree_summary [tree_cells [[[sta::sta_to_db_inst [get_cells $top]] findITerm A] getNet]]]"
  set pclk_net [[$block findBTerm pclk] getNet]
  puts $summary "pclk tree: [tree_summary [tree_cells $pclk_net]]"
  close $summary

  report_checks -path_delay min -to [get_pins $loads] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/removal_worst.rpt
  file delete $report_dir/removal_named.rpt
  foreach end {{u_apb.req$_DFFE_PP0P_} {u_apb.read_low[17]$_DFFE_PP0P_}} {
    report_checks -path_delay min -to [get_pins $end/RESET_B] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report_dir/removal_named.rpt
  }
  report_clock_latency -clock pclk -digits 3 > $report_dir/pclk_latency.rpt
}

# ----------------------------------------------------------------------
# Lead of the macros' clock over their capture registers
# ----------------------------------------------------------------------
# The macros whose port A is read: the four index ways, then the low and
# high macro of each of the four log banks
proc read_macros {} {
  set macros {}
  for {set way 0} {$way < 4} {incr way} {
    lappend macros "u_index.g_way\[$way\].u_sram.u_macro"
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    foreach half {low high} {
      lappend macros "u_log.g_bank\[$bank\].u_$half.u_macro"
    }
  }
  return $macros
}

# Way 3's read of A_DOUT[8] is the worst setup path of release 3.0. The
# capture registers of every way hang under one clock gate.
proc trace_lead {report_dir block} {
  set macro   {u_index.g_way[3].u_sram.u_macro}
  set capture {u_index.captured[3][8]$_DFF_P_}
  set gate    u_index.u_capture_gate.u_cell

  report_checks -path_delay max -through [get_pins $macro/A_DOUT[8]] -to [get_pins $capture/D] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/lead_path.rpt

  set summary [open $report_dir/lead.txt w]
  puts $summary [format "%-44s %7s %7s %7s" "clock arrival, rise" early late mean]
  foreach pin [list $macro/A_CLK $gate/CLK $gate/GCLK $capture/CLK] {
    puts $summary [format "%-44s %7.3f %7.3f %7.3f" $pin {*}[rise_times $pin]]
  }
  puts $summary ""

  # Lead of every index way and log macro: mean clock at the macro's read
  # port against the mean over the registers that its read data reaches
  puts $summary [format "%-36s %7s %7s %7s %6s %7s" macro macro capture lead flops "worst"]
  foreach way_macro [read_macros] {
    set arrivals {}
    set slacks {}
    foreach end [get_fanout -from [get_pins $way_macro/A_DOUT*] -endpoints_only -flat] {
      set inst [get_full_name [$end instance]]
      if {[get_property [$end instance] is_macro]} {
        continue
      }
      lappend arrivals [lindex [rise_times $inst/CLK] 2]
      lappend slacks [get_property $end slack_max]
    }
    set macro_mean [lindex [rise_times $way_macro/A_CLK] 2]
    set capture_mean [mean $arrivals]
    puts $summary [format "%-36s %7.3f %7.3f %7.3f %6d %7.3f" $way_macro/A_CLK $macro_mean $capture_mean \
      [expr {$capture_mean - $macro_mean}] [llength $arrivals] [tcl::mathfunc::min {*}$slacks]]
  }
  puts $summary ""

  # Last buffer before each macro's clock pin: its input edge and the
  # late time from its input to the pin
  puts $summary [format "%-36s %-30s %-14s %7s %7s" macro driver cell "in slew" delay]
  foreach read_macro [read_macros] {
    set clock_pin $read_macro/A_CLK
    set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_in [get_pins [$driver getName]/A]
    puts $summary [format "%-36s %-30s %-14s %7.3f %7.3f" $clock_pin [$driver getName] [[$driver getMaster] getName] \
      [get_property $driver_in slew_max_rise] \
      [expr {[lindex [rise_times $clock_pin] 1] - [get_property $driver_in arrival_max_rise]}]]
  }
  puts $summary ""

  # Way 3's read data: how far each capture register stands from its pin
  set reaches {}
  foreach bit [get_pins $macro/A_DOUT*] {
    set pin_place [centre_of [[sta::sta_to_db_pin $bit] getBBox]]
    foreach end [get_fanout -from $bit -endpoints_only -flat] {
      set far [distance $pin_place [place_of [get_full_name [$end instance]]]]
      lappend reaches $far
      if {[string match {*captured?3??8?*} [get_full_name $end]]} {
        puts $summary [format "%-36s %8.1f %8.1f, %5.1f um from its pin" $capture {*}[place_of $capture] $far]
      }
    }
  }
  puts $summary [format "%-36s %s" "way 3 pin to register, um" [spread $reaches]]

  # Where the gate stands and what hangs under it
  set gate_place [place_of $gate]
  set capture_places [lmap pin [get_pins u_index.captured*/CLK] {place_of [get_full_name [$pin instance]]}]
  set centre [list [mean [lmap place $capture_places {lindex $place 0}]] [mean [lmap place $capture_places {lindex $place 1}]]]
  puts $summary [format "%-36s %8.1f %8.1f" "gate at" {*}$gate_place]
  puts $summary [format "%-36s %8.1f %8.1f" "capture registers' centre" {*}$centre]
  puts $summary [format "%-36s %8.1f" "gate to capture centre, um" [distance $gate_place $centre]]
  set gate_inst [sta::sta_to_db_inst [get_cells $gate]]
  set gclk_net [[$gate_inst findITerm GCLK] getNet]
  puts $summary "gated tree: [tree_summary [tree_cells $gclk_net]]"
  set gate_driver [[[$gate_inst findITerm CLK] getNet] getName]
  puts $summary "gate clock net: $gate_driver"
  close $summary

  file delete $report_dir/lead_ways.rpt
  for {set way 0} {$way < 4} {incr way} {
    report_checks -path_delay max -through [get_pins "u_index.g_way\[$way\].u_sram.u_macro/A_DOUT*"] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_dir/lead_ways.rpt
  }
  report_clock_latency -clock clk -digits 3 > $report_dir/clk_latency.rpt
}

if {$::env(TRACE) eq "removal"} {
  trace_removal $report_dir $block
} else {
  trace_lead $report_dir $block
}
