# ----------------------------------------------------------------------
# write_sdf.tcl   SDF and flagged paths of the released layout
# ----------------------------------------------------------------------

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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------
# The port budgets count from the mean arrival of each clock at its
# registers, where the testbenches' inputs are made to change.
if {[info exists ::env(ARRIVAL_FILE)]} {
  set file [open $::env(ARRIVAL_FILE) w]
  foreach clock {clk pclk} {
    puts $file [format "%s %.4f" $clock [mean_clock_arrival $clock]]
  }
  close $file
}

# ----------------------------------------------------------------------
# Paths into flagged registers
# ----------------------------------------------------------------------
# PATH_QUERIES lists the instances at which a timed run saw a timing-check
# violation, and as port:NAME the outputs that it saw unknown. For each
# instance, the worst path from each clock and from each reset port into
# its inputs is summarized in PATH_SUMMARY and reported in full in
# PATH_REPORT, and for each output the worst path to it from a clock. The
# resets reach data pins only through the clear arcs of their registers,
# which timing leaves out by default, so these are taken in only for the
# reset ports.
if {[info exists ::env(PATH_QUERIES)]} {
  set file [open $::env(PATH_QUERIES)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set summary [open $::env(PATH_SUMMARY) w]
  close [open $::env(PATH_REPORT) w]

  foreach {clear sources} [list 0 {clk pclk} 1 {rst_n presetn}] {
    set sta_preset_clear_arcs_enabled $clear
    foreach name $names {
      if {[regexp {^port:(.*)$} $name -> port]} {
        if {$clear} {
          continue
        }
        set ports [get_ports -quiet $port]
        if {$ports eq ""} {
          set ports [get_ports -quiet "$port\\\[*\\\]"]
        }
        set queries [list port [all_clocks] $ports]
      } else {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
          if {!$clear} {
            puts $summary "missing\t$name"
          }
          continue
        }
        set pins [get_pins -of_objects $cell -filter "direction == input"]
        set queries {}
        foreach source $sources {
          set from [expr {$source in {clk pclk} ? [get_clocks $source] : [get_ports $source]}]
          lappend queries $source $from $pins
        }
      }
      foreach {source from to} $queries {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
          set endpoint [get_property $path endpoint]
          set clock    [get_property $path endpoint_clock]
          puts $summary [join [list path $name $source [get_full_name [get_property $path startpoint]] \
            [get_full_name $endpoint] [expr {$clock eq "" ? "none" : [get_name $clock]}] \
            [format %.3f [get_property $path slack]]] "\t"]
          report_checks -from $from -to $endpoint -path_delay max -format full_clock -digits 3 >> $::env(PATH_REPORT)
        }
      }
    }
  }
  close $summary
  puts "paths: [llength $names] queries"
}

# ----------------------------------------------------------------------
# Delays of every mode
# ----------------------------------------------------------------------
# The simulation runs the functional, BIST and shift modes from one file,
# so the test inputs lose their case values and no arc is left out.
if {[info exists ::env(SDF_FILE)]} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  write_sdf -divider / -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF_FILE)
  puts "sdf: $::env(SDF_FILE)"
}
