# ----------------------------------------------------------------------
# grid.tcl   Power grid, macro grids and supply taps
# ----------------------------------------------------------------------

source flow/open.tcl

set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grids
# ----------------------------------------------------------------------
# The TopMetal1 straps start so that the power strap nearest each tap
# lies a quarter pitch west of it and the ground strap a quarter pitch
# east, which puts a strap of the right net under every tap.
set core_x1    [lindex $core_area 0]
set first_tap  [lindex $supply_taps 0 1]
set top_offset [expr {0.005 * round(fmod($first_tap - $top_pitch / 4.0 - $core_x1, $top_pitch) / 0.005)}]

define_pdn_grid -name rail_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid rail_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid rail_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid rail_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Metal5 runs along the rails, so the grid builder would take every row
# for a channel without straps across it. The Metal5 straps therefore
# form a grid of their own, each on top of a rail of its net, so that
# the stacks from the other net's rails up to TopMetal1 pass beside it.
define_pdn_grid -name spread_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid spread_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid spread_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
# Metal5 straps cross the macros' Metal4 supply pins. Their tracks are
# the only ones taken over the macros, which leaves the rest of Metal5
# to the buses. North and south of a macro the grid ends 2 um inside the
# placement halo. With the halo's full width, the via stacks of the first
# rail beside a macro reached into the grid's region and were left out,
# and the rail was fed from its far end only.
define_pdn_grid -name macro_grid -macro -cells "$log_master $index_master" -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe  -grid macro_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# A TopMetal1 obstruction is held over the keep-out only while the grid
# is built, so that no strap crosses it and the chip keeps the layer.
lassign $keepout_area keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_top [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
  [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
pdngen -dont_add_pins
odb::dbObstruction_destroy $keepout_top

# ----------------------------------------------------------------------
# TopVia1 on common crossings
# ----------------------------------------------------------------------
# Each Metal5 strap lies on a rail of its net, so at a TopMetal1 crossing
# of that net the rail's stack and the strap's array both place TopVia1.
# The two arrays are centred alike but differ in column count, which puts
# their cuts half a pitch (0.42 um) apart, edge to edge, and merges them.
# The stack's TopVia1 is removed there: its Via4 lands on the strap, whose
# own array joins it to TopMetal1.
set top_cut_layer [$tech findLayer TopVia1]
set bucket        [expr {50 * $dbu}]
foreach net_name {VDD VSS} {
  set arrays [dict create]
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set params [[$box getBlockVia] getViaParams]
      if {[$params getCutLayer] ne $top_cut_layer} {
        continue
      }
      set column [expr {[$box xMin] / $bucket}]
      set row    [expr {[$box yMin] / $bucket}]
      if {[$params getNumCutRows] == 1} {
        lappend stacks [list $column $row $box]
      } else {
        dict lappend arrays "$column $row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set removed 0
  foreach entry $stacks {
    lassign $entry column row box
    set on_array 0
    foreach near_column [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $arrays "$near_column $near_row"]} {
          continue
        }
        foreach rect [dict get $arrays "$near_column $near_row"] {
          lassign $rect x1 y1 x2 y2
          if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set on_array 1
          }
        }
      }
    }
    if {$on_array} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "$net_name: $removed stack TopVia1 removed under Metal5 arrays"
}

# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------
# One TopMetal1 pin at each tap, a piece of the strap of its net nearest
# the tap's place, as tall as the chip's TopMetal2 strap above it.
set top_layer  [$tech findLayer TopMetal1]
set pin_height [expr {round($tap_pin_height * $dbu)}]

foreach tap $supply_taps {
  lassign $tap net_name position centre_y
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  set target [expr {round($position * $dbu)}]
  set y1     [expr {round($centre_y * $dbu) - $pin_height / 2}]
  set y2     [expr {$y1 + $pin_height}]
  set best   {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box isVia] || [$box yMin] > $y1 || [$box yMax] < $y2} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$best eq {} || abs($centre - $target) < abs([lindex $best 0] - $target)} {
        set best [list $centre [$box xMin] [$box xMax]]
      }
    }
  }
  if {$best eq {} || abs([lindex $best 0] - $target) > $top_pitch * $dbu / 2} {
    error "no $net_name strap under the tap at $position $centre_y"
  }

  lassign $best centre x1 x2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  puts [format "%-4s tap %8.2f %8.2f  pin %8.2f" $net_name $position $centre_y [expr {double($centre) / $dbu}]]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/$design_name.odb
