# ----------------------------------------------------------------------
# parasitics_slack.tcl   Slack of every endpoint on one SPEF
# ----------------------------------------------------------------------
# The SDC is read after the SPEF, as sign-off does, since the port
# budgets count from the clock arrivals that the parasitics give.
# SLACK_SIDE is max for setup or min for hold, LIB_FILES the corner's
# Liberty files.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set side $::env(SLACK_SIDE)
report_worst_slack -$side -digits 4

set report [open $::env(SLACK_FILE) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_$side]
  if {[string is double -strict $slack]} {
    puts $report "[get_full_name $pin] $slack"
  }
}
close $report
