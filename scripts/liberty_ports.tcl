# ----------------------------------------------------------------------
# liberty_ports.tcl   Port timing of the routed block at one corner
# ----------------------------------------------------------------------

set figures_file $::env(FIGURES_FILE)
set model_sdc    $::env(MODEL_SDC_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(CORNER_SPEF)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $model_sdc/rlb_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Derates and load
# ----------------------------------------------------------------------
# The model's delay arcs carry no derate, because the chip's timer
# applies its own to them, so the check needs the factors that this
# SDC gives, and the output load at which to read the model's tables.
set file [open $model_sdc/rlb_common.sdc]
set common [read $file]
close $file
foreach {name pattern} {
  early_derate {^set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$}
  late_derate  {^set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$}
  output_load  {^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$}
} {
  set found [regexp -all -line -inline $pattern $common]
  if {[llength $found] != 2} {
    error "no single $name line in $model_sdc/rlb_common.sdc"
  }
  set $name [lindex $found 1]
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
# Each figure counts from the clock edge at the block's clock port, as
# the model's arcs do. For an input, setup is the data path from the port
# less the capture clock's delay plus the library's setup, and hold the
# clock's delay less the data path plus the library's hold. For an
# output, clock-to-output is the arrival at the port after the launching
# edge. The worst path of each transition and clock is kept.
set figures [dict create]
proc keep {key value} {
  global figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

set ns 1e-9
set clock_ports [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set unsupported {}
set unclocked   0
set directions [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict set directions $name $direction
  if {$name in $clock_ports} {
    continue
  }
  foreach {rise_fall delay kind} {rise max setup fall max setup rise min hold fall min hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${rise_fall}_from $port -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set ends [find_timing_paths -${rise_fall}_to $port -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set start [[lindex [$end points] 0] arrival]
      set data  [expr {([$end data_arrival_time] - $start) / $ns}]
      if {$direction eq "input" && [$end target_clk] eq "NULL"} {
        incr unclocked
      } elseif {$direction eq "input" && ([$end is_check] || [$end is_path_delay])} {
        set clock   [get_name [$end target_clk]]
        set latency [expr {[$end target_clk_delay] / $ns}]
        set margin  [expr {[$end margin] / $ns}]
        if {$kind eq "setup"} {
          keep [list $name $clock setup $rise_fall] [expr {$data - $latency + $margin}]
        } else {
          keep [list $name $clock hold $rise_fall] [expr {$latency - $data + $margin}]
        }
      } elseif {$direction eq "output" && [$end is_output_delay]} {
        set clock  [get_name [$end source_clk]]
        keep [list $name $clock clock_to_output_$delay $rise_fall] [expr {[$end data_arrival_time] / $ns}]
      } else {
        lappend unsupported "$name [$end path_group_name]"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set file [open $figures_file w]
puts $file "derate $early_derate $late_derate"
puts $file "load $output_load"
puts $file "unclocked $unclocked"
foreach name [lsort [dict keys $directions]] {
  puts $file "port $name [dict get $directions $name]"
}
foreach key [lsort [dict keys $figures]] {
  lassign $key name clock kind rise_fall
  puts $file [format "figure %s %s %s %s %.5f" $name $clock $kind $rise_fall [dict get $figures $key]]
}
foreach entry [lsort -unique $unsupported] {
  puts $file "unsupported $entry"
}
close $file
puts "port figures: [dict size $figures] in $figures_file"
