# ----------------------------------------------------------------------
# ir_power.tcl   Virus power of every instance at each corner
# ----------------------------------------------------------------------

set report_dir $::env(IR_DIR)
set corners    $::env(IR_CORNERS)
file mkdir $report_dir

foreach name [concat {DEF_FILE ACTIVITY ACTIVITY_SCOPE SDC_FILES RCX_RULES} \
                [lmap corner $corners {string cat LIB_FILES_ $corner}]] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# ----------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Only the clocks and the port electricals of the constraints are taken.
# The clocks are needed to read the dump and are deleted after it, so
# the timer holds no delay that refers to them.
set port_lines {}
foreach sdc $::env(SDC_FILES) {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^create_clock } $line]} {
      eval $line
    } elseif {[regexp {^(set_driving_cell|set_load) } $line]} {
      lappend port_lines $line
    }
  }
  close $file
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# One extraction serves every corner, and the timer takes it only through
# a SPEF file. A database without signal routes is estimated from the
# placement instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $report_dir/virus.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set parasitics "extracted with the kit's RC rules"
} else {
  source $::env(PLATFORM_RC)
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement (no signal routes in the database)"
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# A defined clock lends its full rate to the clock pins of gated
# registers, so the clocks are deleted once every pin holds its own
# activity from the dump, as in sign-off's power check.
delete_clock [all_clocks]
foreach line $port_lines {
  eval $line
}

# A dump that names the pins but never changes them annotates them all
# with zero activity, so the pins that toggle are counted apart.
set pin_count 0
set annotated 0
set toggling  0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pin_count
  lassign [get_property $pin activity] density duty origin
  if {$origin in {vcd saif user}} {
    incr annotated
    if {$density > 0} {
      incr toggling
    }
  }
}

# ----------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------
set summary [open $report_dir/power_summary.tcl w]
puts $summary [list set activity_pins [list $pin_count $annotated $toggling]]
puts $summary [list set parasitics $parasitics]
foreach corner $corners {
  set file [open $report_dir/power_$corner.tcl w]
  set groups [dict create macros 0.0 registers 0.0 "clock tree" 0.0 logic 0.0]
  foreach inst [get_cells *] {
    set name  [get_full_name $inst]
    set cell  [get_property $inst ref_name]
    set power [lindex [sta::instance_power $inst [sta::find_scene $corner]] 3]
    if {[string match RM_* $cell]} {
      dict set groups macros [expr {[dict get $groups macros] + $power}]
    } elseif {[string match clkbuf* $name] || [string match clk_root* $name]} {
      dict set groups "clock tree" [expr {[dict get $groups "clock tree"] + $power}]
    } elseif {[string match *df* $cell]} {
      dict set groups registers [expr {[dict get $groups registers] + $power}]
    } else {
      dict set groups logic [expr {[dict get $groups logic] + $power}]
    }
    puts $file [list set_pdnsim_inst_power -inst $name -power $power]
  }
  close $file

  set total [tcl::mathop::+ {*}[dict values $groups]]
  puts $summary [list set corner_power($corner) $total]
  puts $summary [list set corner_groups($corner) $groups]
  puts "$corner: [format %.2f [expr {$total * 1000}]] mW"
  dict for {group power} $groups {
    puts [format "  %-12s %8.2f mW" $group [expr {$power * 1000}]]
  }
}
close $summary
