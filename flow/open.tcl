# ----------------------------------------------------------------------
# open.tcl   Libraries, settings and the previous stage's database
# ----------------------------------------------------------------------
# Sourced at the start of every stage after the floorplan.

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

set_routing_layers -signal $signal_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# Clock pins of the macros, as instance/pin names
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[string match *CLK $pin_name] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/$pin_name
      }
    }
  }
  return $pins
}

# The macros' inputs get macro_hold_margin in hold repair, the flops
# hold_margin. The difference is added to the hold uncertainty at the
# macros' clock pins. An uncertainty on a pin replaces that of its clock,
# so the clock's own is read from a path into a macro first.
proc add_macro_hold_margin {} {
  set pins [macro_clock_pins]
  set macro [file dirname [lindex $pins 0]]
  with_output_to_variable text {
    report_checks -path_delay min -to [get_pins $macro/*_DIN*] -digits 4
  }
  if {![regexp {([0-9.]+)\s+[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "no hold uncertainty found at $macro"
  }
  set total [expr {$uncertainty + $::macro_hold_margin - $::hold_margin}]
  set_clock_uncertainty -hold $total [get_pins $pins]
  puts [format "hold uncertainty at %d macro clock pins: %.3f ns" [llength $pins] $total]
}
