# ----------------------------------------------------------------------
# spares.tcl   Spare groups and revision cell pairs
# ----------------------------------------------------------------------

source flow/open.tcl

set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set site     [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# ----------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------
# Macros with their halos and the keep-out, then each group or pair as it
# is placed
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set halo [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
lappend taken [lmap value $keepout_area {expr {round($value * $dbu)}}]

proc free {x1 y1 x2 y2} {
  if {$x1 < [$::core xMin] || $y1 < [$::core yMin] || $x2 > [$::core xMax] || $y2 > [$::core yMax]} {
    return 0
  }
  foreach box $::taken {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# Cells placed in the row at y, fixed and kept from every repair
proc place_cell {inst x y} {
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Group footprint
# ----------------------------------------------------------------------
set group_width 0
foreach row_cells $spare_group_rows {
  set width 0
  foreach {kind cell count} $row_cells {
    incr width [expr {$count * [[[ord::get_db] findMaster $cell] getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_group_rows] * $row_step}]
puts [format "spare group footprint: %.2f x %.2f um" [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}]]

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------
# Lattice cells from south to north, each row of them west to east
set places {}
set step [expr {$spare_step * $site}]
for {set j 0} {$j < $spare_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set lx1 [expr {max([$die xMin] + $i * [$die dx] / $spare_columns, [$core xMin])}]
    set lx2 [expr {min([$die xMin] + ($i + 1) * [$die dx] / $spare_columns, [$core xMax])}]
    set ly1 [expr {max([$die yMin] + $j * [$die dy] / $spare_rows, [$core yMin])}]
    set ly2 [expr {min([$die yMin] + ($j + 1) * [$die dy] / $spare_rows, [$core yMax])}]
    set mid_x [expr {($lx1 + $lx2) / 2.0}]
    set mid_y [expr {($ly1 + $ly2) / 2.0}]

    set best {}
    set best_distance {}
    set first_row [expr {int(ceil(double($ly1 - [$core yMin]) / $row_step))}]
    set first_x   [expr {int(ceil(double($lx1 - [$core xMin]) / $step))}]
    for {set y [expr {[$core yMin] + $first_row * $row_step}]} {$y + $group_height <= $ly2} {incr y $row_step} {
      for {set x [expr {[$core xMin] + $first_x * $step}]} {$x + $group_width <= $lx2} {incr x $step} {
        if {![free $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]} {
          continue
        }
        set distance [expr {hypot($x + $group_width / 2.0 - $mid_x, $y + $group_height / 2.0 - $mid_y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      puts "lattice cell $i,$j: no free place"
    } else {
      lappend places $best
    }
  }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------
# Inputs are held in the order of the rows, so the flop's pins share the
# first tie-low cell. Net and cell names differ, as a netlist needs.
set clock_net [[$block findBTerm $spare_clock] getNet]
set group_count 0
set cell_count  0
set cell_area   0.0
foreach place $places {
  lassign $place group_x group_y
  set group [format "%sg%02d" $spare_prefix $group_count]
  set index  [dict create]
  set inputs {}
  set ties   {}
  set y $group_y
  foreach row_cells $spare_group_rows {
    set x $group_x
    foreach {kind cell count} $row_cells {
      set master [[ord::get_db] findMaster $cell]
      for {set n 0} {$n < $count} {incr n} {
        dict incr index $kind
        set inst [odb::dbInst_create $block $master [format "%s_%s%d" $group $kind [expr {[dict get $index $kind] - 1}]]]
        place_cell $inst $x $y
        incr x [$master getWidth]
        incr cell_count
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$kind eq "lo"} {
          lappend ties $inst
        } elseif {$kind ne "hi"} {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            if {[$mterm getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              lappend inputs $iterm
            }
          }
        }
      }
    }
    incr y $row_step
  }
  lappend taken [list $group_x $group_y [expr {$group_x + $group_width}] [expr {$group_y + $group_height}]]

  if {[llength $inputs] > $spare_tie_fanout * [llength $ties]} {
    error "$group: [llength $inputs] inputs for [llength $ties] tie-low cells"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block [format "%s_tie%d" $group $tie_index]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_fanout}] [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  puts [format "%s at %.2f %.2f" $group [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}]]
  incr group_count
}
puts [format "spare groups: %d, cells %d, area %.2f um2" $group_count $cell_count $cell_area]

# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------
# Each pair goes to the nearest free place beside the register that its
# bit reaches first, the tie-high cell to the west
proc first_register {net} {
  set seen [dict create]
  set nets [list $net]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "no register found within six levels"
}

set pairs 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set high {}
  set low  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $revision_pattern $name] && [regexp {bit_\\?\[([0-9]+)\\?\]} $name -> index] && $index == $bit} {
      if {[string match *tiehi [[$inst getMaster] getName]]} {
        set high $inst
      } elseif {[string match *tielo [[$inst getMaster] getName]]} {
        set low $inst
      }
    }
  }
  if {$high eq {} || $low eq {}} {
    error "revision bit $bit: tie cell pair not found"
  }
  set used {}
  foreach output [list [$high findITerm L_HI] [$low findITerm L_LO]] {
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used $net
    }
  }
  if {[llength $used] != 1} {
    error "revision bit $bit: [llength $used] tie cells drive the bit"
  }
  set register [first_register $used]
  set reg_x [[$register getBBox] xMin]
  set reg_y [[$register getBBox] yMin]

  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set best {}
  set best_distance {}
  set row0 [expr {[$core yMin] + $row_step * round(double($reg_y - [$core yMin]) / $row_step)}]
  set x0   [expr {[$core xMin] + $site * round(double($reg_x - [$core xMin]) / $site)}]
  for {set dy -10} {$dy <= 10} {incr dy} {
    set y [expr {$row0 + $dy * $row_step}]
    for {set dx -100} {$dx <= 100} {incr dx} {
      set x [expr {$x0 + $dx * $site}]
      if {![free $x $y [expr {$x + $width}] [expr {$y + $row_step}]]} {
        continue
      }
      set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "revision bit $bit: no free place beside [$register getName]"
  }
  lassign $best x y
  place_cell $high $x $y
  place_cell $low [expr {$x + [[$high getMaster] getWidth]}] $y
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_step}]]
  puts [format "revision bit %d: %s and %s at %.2f %.2f beside %s" $bit [$high getName] [$low getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$register getName]]
  incr pairs
}

# ----------------------------------------------------------------------
# Kept from repair
# ----------------------------------------------------------------------
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]
set_dont_touch [get_cells $revision_pattern]
puts "revision pairs placed: $pairs"

write_db $stage_dir/$design_name.odb
