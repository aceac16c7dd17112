# ----------------------------------------------------------------------
# mode_timing.tcl   Timing of a finished layout by mode and corner
# ----------------------------------------------------------------------
# One session holds the three modes, each with a slow and a fast scene.
# The first set_mode drops the constraints that the opening read.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
set modes {func shift mbist}
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$design_name.spef
set scenes {}
foreach mode $modes {
  lappend scenes ${mode}_slow ${mode}_fast
}
read_corner_parasitics $stage_dir/$design_name.spef $scenes
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/rlb_$mode.sdc
}

set summary [format "%-6s %-5s %9s %9s\n" mode corner setup hold]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set report $stage_dir/timing_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $report
    set slacks {}
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 3
      }
      set worst ""
      foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    append summary [format "%-6s %-5s %9s %9s\n" $mode $corner {*}$slacks]
  }
}
puts -nonewline $summary
set summary_file [open $stage_dir/timing_summary.rpt w]
puts -nonewline $summary_file $summary
close $summary_file
