# ----------------------------------------------------------------------
# ci_checks.tcl   Constraints, macros and supplies of one mode
# ----------------------------------------------------------------------
# Ends with an error at the first check that fails.

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_RC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set mode  [file rootname [file tail $::env(SDC_FILE)]]

proc check {name failures} {
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "  $failure"
    }
    error "check $name: FAIL, [llength $failures] found"
  }
  puts "check $::mode $name: pass"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Any warning while reading means a name that matched nothing or a line
# that could not run, but for those that the tool setup allows.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
set failures {}
foreach line [split $sdc_messages "\n"] {
  if {![regexp -nocase {warning|error} $line]} {
    continue
  }
  set allowed 0
  foreach code $::env(SDC_ALLOWED_MESSAGES) {
    if {[string first $code $line] >= 0} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend failures $line
  }
}
check constraints $failures

estimate_parasitics -placement
with_output_to_variable setup_messages { check_setup -verbose }
set failures {}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures $line
  }
}
check endpoints $failures

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Placed and fixed, on the manufacturing grid, inside the core, clear of
# the keep-out and of each other's halos.
set grid_step [expr {round([$tech getManufacturingGrid])}]
lassign [lmap value $keepout_area {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]
set boxes {}
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {$x1 % $grid_step || $y1 % $grid_step} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
    lappend failures "$name enters the keep-out"
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 - $halo < $ox2 && $x2 + $halo > $ox1 && $y1 - $halo < $oy2 && $y2 + $halo > $oy1} {
      lappend failures "$name overlaps $other_name or its halo"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}
if {[llength $boxes] != 12} {
  lappend failures "[llength $boxes] macros, 12 expected"
}
check macros $failures

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Global placement leaves the cells off the rows. They are legalized in
# this session only, so that their supply pins meet the rails.
detailed_placement

set failures {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check supply_pins $failures

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    check grid_$net_name [list $message]
  }
  check grid_$net_name {}
}
