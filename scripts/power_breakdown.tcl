# ----------------------------------------------------------------------
# power_breakdown.tcl   Workload power by unit, kind, gate and net
# ----------------------------------------------------------------------

set report_dir $::env(BREAKDOWN_DIR)
file mkdir $report_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DEF_FILE ACTIVITY ACTIVITY_SCOPE SDC_FILE RCX_RULES TYP_LIB_FILES MACRO_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(TYP_LIB_FILES) \
                $::env(DEF_FILE) $::env(ACTIVITY) $::env(MACRO_PINS) $::env(RCX_RULES)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# Slack above which a cell of drive 4 or more counts as oversized
set slack_margin_ns [expr {[info exists ::env(SLACK_MARGIN_NS)] ? $::env(SLACK_MARGIN_NS) : 3.0}]

# ----------------------------------------------------------------------
# Design, library and constraints
# ----------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
set scene [sta::find_scene typ]
read_sdc $::env(SDC_FILE)
set clock_hz [expr {1e9 / [get_property [get_clocks clk] period]}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------
# Kind of each library cell, by its Liberty function where it has one
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    return physical
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {$lib_cell eq ""} {
    return unclassified
  }
  if {$type eq "BLOCK"} {
    return macro
  }
  if {[regexp {^sg13g2_slgcp_} $name]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    return register
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return buffer
  }
  if {[regexp {^sg13g2_} $name]} {
    return logic
  }
  return unclassified
}

set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds [$master getName]]} {
    dict set kinds [$master getName] [master_kind $master]
  }
}
set unclassified {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $kinds $master] eq "unclassified"} {
    lappend unclassified "[$inst getName] ($master)"
  }
}
if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] instances fall in no class, their cells have no library: [lrange $unclassified 0 4]"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Extracted as for the virus IR report, so the total can be compared
# with its typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $report_dir/breakdown.spef
write_spef $spef
read_spef -corner typ $spef
file delete $spef

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------
# Driver of each signal net
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [[$iterm getInst] getName]
    }
  }
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------
# Walked from the clock ports through buffers, inverters and clock
# gates. Each sink records the gate above it, or none.
set tree_cells {}
set gate_cells {}
set clock_sinks {}
set other_clock_loads {}
set leaf_sinks {}
set queue {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  lappend queue [list [$bterm getNet] $port none]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net root gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [dict get $kinds [[$inst getMaster] getName]]
    set pin  [[$iterm getMTerm] getName]
    if {$kind eq "buffer" && ![dict exists $tree_cells $name]} {
      dict set tree_cells $name $root
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $root $gate]
        }
      }
    } elseif {$kind eq "clock_gate" && $pin eq "CLK"} {
      dict set gate_cells $name $root
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $root $name]
        }
      }
    } elseif {$kind in {register macro clock_gate}} {
      dict set clock_sinks $name [list $pin $gate]
      if {[dict exists $drivers [$net getName]]} {
        dict incr leaf_sinks [dict get $drivers [$net getName]]
      }
    } else {
      dict lappend other_clock_loads $name $pin
    }
  }
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------
# Named cells take the module instance of their name. Cells that the
# flat netlist left unnamed take the unit of the nearest register or
# macro that they feed, then of the unit that drives them.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set units {}
set how {}
set queue {}
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  set kind [dict get $kinds [[$inst getMaster] getName]]
  if {$kind eq "physical"} {
    dict set units $name physical
    dict set how $name kind
  } elseif {[dict exists $tree_cells $name] || [dict exists $gate_cells $name] && ![string match *.* $name]} {
    dict set units $name "clock tree"
    dict set how $name "clock network"
  } elseif {[string match *.* $name]} {
    dict set units $name [lindex [split [plain_name $name] .] 0]
    dict set how $name name
    lappend queue $inst
  } elseif {[string match spare_* $name]} {
    dict set units $name spares
    dict set how $name name
  } elseif {[string match reset_tree_* $name]} {
    dict set units $name "reset trees"
    dict set how $name name
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $units [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net_name [[$iterm getNet] getName]
      if {![dict exists $drivers $net_name]} {
        continue
      }
      set driver [dict get $drivers $net_name]
      if {![dict exists $units $driver]} {
        dict set units $driver $unit
        dict set how $driver "cone of its loads"
        lappend next [$block findInst $driver]
      }
    }
  }
  set queue $next
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net_name [[$iterm getNet] getName]
        if {[dict exists $drivers $net_name] && [dict exists $units [dict get $drivers $net_name]]} {
          dict set units $name [dict get $units [dict get $drivers $net_name]]
          dict set how $name "cone of its drivers"
          set changed 1
          break
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $units [$inst getName]]} {
    dict set units [$inst getName] top
    dict set how [$inst getName] "no register or macro around it"
  }
}

# ----------------------------------------------------------------------
# Slack of large cells
# ----------------------------------------------------------------------
# Taken on the constraints before the clocks are deleted for the dump
set large_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $kinds $master] ni {buffer logic} || [dict exists $tree_cells $name]} {
    continue
  }
  if {![regexp {_(\d+)$} $master -> drive] || $drive < 4} {
    continue
  }
  dict set large_cells $name $drive
}
set large_slack {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set db_name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $large_cells $db_name]} {
    continue
  }
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  dict set large_slack $db_name $worst
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
delete_clock [all_clocks]

set annotated 0
set toggling 0
foreach pin [get_pins -hierarchical *] {
  lassign [get_property $pin activity] density duty origin
  if {$origin in {vcd saif user}} {
    incr annotated
    if {$density > 0} {
      incr toggling
    }
  }
}
if {$toggling == 0} {
  fail "the dump annotates no toggling pin ($annotated annotated)"
}

# ----------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------
set power {}
set sta_inst {}
set unclassified {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  set kind [dict get $kinds $master]
  if {$kind eq "unclassified" || ![dict exists $units $name]} {
    lappend unclassified "$name ($master)"
    continue
  }
  if {$kind eq "buffer"} {
    set kind [expr {[dict exists $tree_cells $name] ? "clock_tree" : "logic"}]
  }
  dict set power $name [list $kind {*}[lrange [sta::instance_power $inst $scene] 0 2]]
  dict set sta_inst $name $inst
}
if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] instances fall in no class: [lrange $unclassified 0 9]"
}
if {[dict size $power] != [llength [$block getInsts]]} {
  fail "[dict size $power] instances with power of [llength [$block getInsts]] in the database"
}
set design_total [lindex [sta::design_power $scene] 3]

# Toggles a cycle of every register output and gated clock, taken
# before the register pins are stilled below
proc rate_of {inst pin_name} {
  set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $pin_name"]
  if {$pin eq ""} {
    return 0.0
  }
  return [expr {[lindex [get_property $pin activity] 0] / $::clock_hz}]
}
set q_rate {}
set gclk_rate {}
foreach {name row} $power {
  switch [lindex $row 0] {
    register   { dict set q_rate $name [rate_of [dict get $sta_inst $name] Q] }
    clock_gate { dict set gclk_rate $name [rate_of [dict get $sta_inst $name] GCLK] }
  }
}

# Register power with every pin but the clock still: what is left is the
# clock pin's own. Each change of activity makes the timer propagate it
# again at the next query, so every duty is read before any is set.
set still {}
foreach {name sink} $clock_sinks {
  lassign $sink clock_pin gate
  if {[lindex [dict get $power $name] 0] ne "register"} {
    continue
  }
  foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
    if {[get_property $pin lib_pin_name] ne $clock_pin} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach {name sink} $clock_sinks {
  if {[lindex [dict get $power $name] 0] eq "register"} {
    dict set clock_pin_power $name [lindex [sta::instance_power [dict get $sta_inst $name] $scene] 0]
  }
}

# ----------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------
proc add {dict_name key value} {
  upvar $dict_name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

set by_kind {}
set by_unit {}
set by_unit_kind {}
set wires {clock 0.0 signal 0.0}
set sum 0.0
foreach {name row} $power {
  lassign $row kind internal switching leakage
  set unit [dict get $units $name]
  set own [expr {$internal + $leakage}]
  if {$kind eq "register"} {
    set pin_part [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0.0}]
    add by_kind "register clock pins" $pin_part
    add by_kind "register internal" [expr {$own - $pin_part}]
  } else {
    add by_kind $kind $own
  }
  add wires [expr {$kind in {clock_tree clock_gate} ? "clock" : "signal"}] $switching
  add by_unit $unit [expr {$own + $switching}]
  add by_unit_kind "$unit,$kind" [expr {$own + $switching}]
  set sum [expr {$sum + $own + $switching}]
}
set kind_sum [expr {[tcl::mathop::+ {*}[dict values $by_kind]] + [dict get $wires clock] + [dict get $wires signal]}]
set unit_sum [tcl::mathop::+ {*}[dict values $by_unit]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [open $report_dir/power_breakdown.rpt w]
proc out {line} {
  upvar #0 report report
  puts $report $line
  puts $line
}
proc mw {watts} {
  return [format %8.3f [expr {$watts * 1e3}]]
}

out "Workload power at the typical corner"
out "  dump        $::env(ACTIVITY)"
out "  layout      $::env(DEF_FILE)"
out "  pins        $annotated annotated, $toggling toggling"
out [format "  total       %s mW (timer's design total %s mW)" [mw $sum] [mw $design_total]]
out ""

out "Power by kind (mW)"
foreach key {macro clock_tree clock_gate "register clock pins" "register internal" logic physical} {
  out [format "  %-32s %s" $key [mw [expr {[dict exists $by_kind $key] ? [dict get $by_kind $key] : 0.0}]]]
}
out [format "  %-32s %s" "wires of the clock network" [mw [dict get $wires clock]]]
out [format "  %-32s %s" "wires of signal nets" [mw [dict get $wires signal]]]
out [format "  %-32s %s" "sum" [mw $kind_sum]]
out ""

out "Power by unit (mW)"
out [format "  %-16s %8s %8s %8s %8s %8s %8s %8s" unit total macro tree gates register logic physical]
foreach unit [lsort [dict keys $by_unit]] {
  set cells {}
  foreach kind {macro clock_tree clock_gate register logic physical} {
    lappend cells [mw [expr {[dict exists $by_unit_kind "$unit,$kind"] ? [dict get $by_unit_kind "$unit,$kind"] : 0.0}]]
  }
  out [format "  %-16s %s %s" $unit [mw [dict get $by_unit $unit]] [join $cells " "]]
}
out [format "  %-16s %s" sum [mw $unit_sum]]
set how_count {}
foreach {name way} $how {
  add how_count $way 1
}
out "  units taken by: [join [lmap {way count} $how_count {format "%s %d" $way [expr {int($count)}]}] {, }]"
out ""

# Clock tree by level: leaf drivers feed sinks, the rest feed the tree
set leaf {count 0 sinks 0 power 0.0 switching 0.0}
set upper {count 0 power 0.0 switching 0.0}
foreach name [dict keys $tree_cells] {
  lassign [dict get $power $name] kind internal switching leakage
  if {[dict exists $leaf_sinks $name]} {
    add leaf count 1
    add leaf sinks [dict get $leaf_sinks $name]
    add leaf power [expr {$internal + $leakage}]
    add leaf switching $switching
  } else {
    add upper count 1
    add upper power [expr {$internal + $leakage}]
    add upper switching $switching
  }
}
out "Clock tree (mW)"
out [format "  %-40s %6s %8s %8s" level cells cells nets]
out [format "  %-40s %6d %s %s" "leaf drivers, [format %.1f [expr {[dict get $leaf sinks] / max(1.0, [dict get $leaf count])}]] sinks each" \
       [expr {int([dict get $leaf count])}] [mw [dict get $leaf power]] [mw [dict get $leaf switching]]]
out [format "  %-40s %6d %s %s" "upper levels" [expr {int([dict get $upper count])}] \
       [mw [dict get $upper power]] [mw [dict get $upper switching]]]
out [format "  %-40s %6d" "clock gates" [dict size $gate_cells]]
out ""

# Macros: the pins' energy per access from the dump against the timer
set macro_pin_power {}
set macro_edges {}
source $::env(MACRO_PINS)
out "Macros (mW): clock pin energy by access, input pins, and the timer's own"
out [format "  %-34s %8s %8s %8s %8s %8s %8s %8s %8s" macro read write idle "in busy" "in idle" pins timer leakage]
set macro_total 0.0
set macro_pins_total 0.0
foreach {name row} [lsort -stride 2 -index 0 $power] {
  lassign $row kind internal switching leakage
  if {$kind ne "macro"} {
    continue
  }
  set plain [plain_name $name]
  if {![dict exists $macro_pin_power $plain]} {
    fail "no access energies of $plain in $::env(MACRO_PINS)"
  }
  set parts {read 0.0 write 0.0 idle 0.0 active 0.0 inactive 0.0}
  set pins 0.0
  foreach {key value} [dict get $macro_pin_power $plain] {
    set pins [expr {$pins + $value}]
    switch -glob -- $key {
      "*CLK read"      { add parts read $value }
      "*CLK read_write" { add parts write $value }
      "*CLK write"     { add parts write $value }
      "*CLK *"         { add parts idle $value }
      "inputs active"  { add parts active $value }
      "inputs idle"    { add parts inactive $value }
    }
  }
  out [format "  %-34s %s %s %s %s %s %s %s %s" $plain [mw [dict get $parts read]] [mw [dict get $parts write]] \
         [mw [dict get $parts idle]] [mw [dict get $parts active]] [mw [dict get $parts inactive]] [mw $pins] \
         [mw $internal] [mw $leakage]]
  out "    clock edges: [dict get $macro_edges $plain]"
  set macro_total [expr {$macro_total + $internal}]
  set macro_pins_total [expr {$macro_pins_total + $pins}]
}
out [format "  pin energies from the dump %s mW, the timer's internal power %s mW" [mw $macro_pins_total] [mw $macro_total]]
out ""

# Clock gates: running share of the gated clock against the loads below
out "Clock gates: share of cycles the gated clock runs, against Q changes a cycle of its registers"
out [format "  %-44s %5s %7s %7s %7s %9s" gate regs runs "Q mean" "Q max" "pins mW"]
set gate_regs {}
foreach {name sink} $clock_sinks {
  lassign $sink pin gate
  if {[lindex [dict get $power $name] 0] eq "register"} {
    dict lappend gate_regs $gate $name
  }
}
foreach gate [lsort [dict keys $gate_cells]] {
  set regs [expr {[dict exists $gate_regs $gate] ? [dict get $gate_regs $gate] : {}}]
  set runs [expr {[dict get $gclk_rate $gate] / 2.0}]
  set q_sum 0.0
  set q_max 0.0
  set pin_sum 0.0
  foreach reg $regs {
    set q [dict get $q_rate $reg]
    set q_sum [expr {$q_sum + $q}]
    set q_max [expr {max($q_max, $q)}]
    set pin_sum [expr {$pin_sum + [dict get $clock_pin_power $reg]}]
  }
  set count [llength $regs]
  out [format "  %-44s %5d %7.3f %7.3f %7.3f %9.3f" [plain_name $gate] $count $runs \
         [expr {$count ? $q_sum / $count : 0.0}] $q_max [expr {$pin_sum * 1e3}]]
}
out ""

# Registers on no gate, by register name
out "Registers on no clock gate, by name: Q changes a cycle and clock pin power"
out [format "  %-52s %5s %7s %7s %9s %9s" register bits "Q mean" "Q max" "pins mW" "idle mW"]
set groups {}
foreach reg [expr {[dict exists $gate_regs none] ? [dict get $gate_regs none] : {}}] {
  # Synthesis appends the register's type to its name ($_DFF_P_)
  set base [regsub {\$_[A-Z0-9_]+_$} [plain_name $reg] {}]
  set group [regsub -all {\[[0-9]+\]} [regsub {\[[0-9]+\]$} $base {}] {[*]}]
  dict lappend groups $group $reg
}
set ungated_pins 0.0
set ungated_idle 0.0
set group_rows {}
foreach {group regs} $groups {
  set q_sum 0.0
  set q_max 0.0
  set pin_sum 0.0
  foreach reg $regs {
    set q [dict get $q_rate $reg]
    set q_sum [expr {$q_sum + $q}]
    set q_max [expr {max($q_max, $q)}]
    set pin_sum [expr {$pin_sum + [dict get $clock_pin_power $reg]}]
  }
  set idle [expr {$pin_sum * (1.0 - min(1.0, $q_max))}]
  set ungated_pins [expr {$ungated_pins + $pin_sum}]
  set ungated_idle [expr {$ungated_idle + $idle}]
  lappend group_rows [list $group [llength $regs] [expr {$q_sum / [llength $regs]}] $q_max $pin_sum $idle]
}
foreach row [lsort -real -decreasing -index 5 $group_rows] {
  lassign $row group count q_mean q_max pin_sum idle
  out [format "  %-52s %5d %7.3f %7.3f %9.3f %9.3f" $group $count $q_mean $q_max [expr {$pin_sum * 1e3}] [expr {$idle * 1e3}]]
}
out [format "  %d ungated registers, clock pins %s mW, of it in cycles above the busiest bit's load share %s mW" \
       [llength [expr {[dict exists $gate_regs none] ? [dict get $gate_regs none] : {}}]] [mw $ungated_pins] [mw $ungated_idle]]
if {[dict size $other_clock_loads] > 0} {
  out "  clock nets also reach: [lrange [dict keys $other_clock_loads] 0 9]"
}
out ""

# Nets by switching power: a driver's switching power is its output net's
set net_rows {}
foreach {name row} $power {
  lassign $row kind internal switching leakage
  if {$switching <= 0} {
    continue
  }
  set inst [dict get $sta_inst $name]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 1} {
    lappend net_rows [list [get_full_name [get_nets -of_objects $outputs]] $switching [get_property $inst ref_name]]
    continue
  }
  set weights {}
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend weights [list $net [expr {[lindex [get_property $pin activity] 0] * [$net capacitance $scene max]}]]
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[lmap item $weights {lindex $item 1}]]
  foreach item $weights {
    lassign $item net weight
    if {$total > 0} {
      lappend net_rows [list [get_full_name $net] [expr {$switching * $weight / $total}] [get_property $inst ref_name]]
    }
  }
}
out "The 20 nets with the most switching power"
out [format "  %-56s %9s %8s %s" net mW "fF" driver]
foreach row [lrange [lsort -real -decreasing -index 1 $net_rows] 0 19] {
  lassign $row net watts cell
  set cap [expr {[[get_nets $net] capacitance $scene max] * 1e15}]
  out [format "  %-56s %9.3f %8.1f %s" $net [expr {$watts * 1e3}] $cap $cell]
}
out ""

# Cells of drive 4 or more whose worst slack leaves room for a smaller one
out [format "Cells of drive 4 or more with worst slack above %.1f ns at the typical corner" $slack_margin_ns]
set over {}
set over_power 0.0
set over_count 0
foreach {name drive} $large_cells {
  set slack [dict get $large_slack $name]
  if {$slack <= $slack_margin_ns} {
    continue
  }
  lassign [dict get $power $name] kind internal switching leakage
  set master [[[$block findInst $name] getMaster] getName]
  add over "$master count" 1
  add over "$master power" [expr {$internal + $switching + $leakage}]
  add over "$master internal" $internal
  set over_power [expr {$over_power + $internal + $switching + $leakage}]
  incr over_count
}
out [format "  %-20s %6s %9s %9s" cell count "mW" "internal"]
foreach key [lsort [dict keys $over "* count"]] {
  set master [lindex $key 0]
  out [format "  %-20s %6d %9.3f %9.3f" $master [expr {int([dict get $over "$master count"])}] \
         [expr {[dict get $over "$master power"] * 1e3}] [expr {[dict get $over "$master internal"] * 1e3}]]
}
out [format "  %d cells, %s mW with their output nets" $over_count [mw $over_power]]
out ""

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set status 0
foreach {label value} [list kinds $kind_sum units $unit_sum] {
  set error [expr {abs($value - $design_total) / $design_total}]
  if {$error > 0.001} {
    out [format "FAIL power_breakdown: the %s add up to %s mW against the total %s mW" $label [mw $value] [mw $design_total]]
    set status 1
  }
}
close $report
if {$status} {
  exit 1
}
puts [format "PASS power_breakdown: %d instances in one class each, %s mW" [dict size $power] [mw $design_total]]
