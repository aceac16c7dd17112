# ----------------------------------------------------------------------
# handoff_spares.tcl   Spare cell and revision cell list of the block
# ----------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set design_name rlb

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/settings.tcl

proc microns {value} {
  set text [format "%.3f" [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text ""]
}

# Layers of the routed wire that land on a pin's shapes
proc layers_at_pin {iterm} {
  set boxes {}
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set layers {}
  set wire [[$iterm getNet] getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set walk  [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
      set name  [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      set name  $layer
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        lappend layers [expr {[$shape isVia] ? "via:$name" : $name}]
      }
    }
  }
  return [lsort -unique $layers]
}

set out [open $handoff_dir/${design_name}_spares.txt w]
puts $out "# Spare cells and revision cells of $design_name, written by scripts/handoff_spares.tcl"
puts $out "# from the finished layout; coordinates are lower left corners in um."
puts $out "#"
puts $out "# spare INSTANCE CELL GROUP X Y ORIENTATION USE"
puts $out "# USE is open for a spare held as placed, taken for one that a change drives a load with"

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName]]} {
    lappend spares $inst
  }
}
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}

set groups [dict create]
set kinds  [dict create]
set taken  {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group
  lassign [$inst getLocation] x y
  set cell [[$inst getMaster] getName]
  set use open
  if {![string match "${spare_prefix}${group}_lo*" [$inst getName]] && [drives_load $inst]} {
    set use taken
    lappend taken $inst
  }
  puts $out [format "spare %-18s %-16s %s %9s %9s %-2s %s" [$inst getName] $cell $group [microns $x] [microns $y] \
    [$inst getOrient] $use]
  dict incr groups $group
  dict incr kinds $cell
}
if {![llength $spares]} {
  error "no spare cell in the layout"
}

# Connections of the taken cells
puts $out "#"
puts $out "# taken INSTANCE PIN NET"
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      puts $out [format "taken %-18s %-4s %s" [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}

# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------
# The bit's net, the value it gives, the layer on which the bit is set
# and the layers that land on the driving pin. A bit is set on Metal1
# where a Metal1 wire joins the pin, and otherwise on Metal2, by moving
# the Via1 and its Metal2 end to the other cell's pin.
puts $out "#"
puts $out "# revision BIT TIE_HIGH TIE_LOW NET VALUE SET_ON LAYERS_AT_PIN"
set value 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set high {}
  set low  {}
  foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]] && [regexp {bit_\\?\[([0-9]+)\\?\]} [$inst getName] -> index]
        && $index == $bit} {
      if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set high $inst
      } else {
        set low $inst
      }
    }
  }
  if {$high eq {} || $low eq {}} {
    error "revision bit $bit: pair not found"
  }
  set driver {}
  foreach iterm [list [$high findITerm L_HI] [$low findITerm L_LO]] level {1 0} {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend driver [list $iterm $level]
    }
  }
  if {[llength $driver] != 1} {
    error "revision bit $bit is driven by [llength $driver] cells"
  }
  lassign [lindex $driver 0] iterm level
  set layers [layers_at_pin $iterm]
  if {![llength $layers]} {
    error "revision bit $bit: no routed wire lands on [[$iterm getInst] getName]"
  }
  if {"Metal1" in $layers} {
    set set_on Metal1
  } elseif {[lsearch -glob $layers via:Via1*] >= 0} {
    set set_on Metal2
  } else {
    error "revision bit $bit: neither Metal1 nor Via1 lands on [[$iterm getInst] getName]"
  }
  set value [expr {$value | ($level << $bit)}]
  puts $out [format "revision %d %s %s %s %d %s %s" $bit [$high getName] [$low getName] [[$iterm getNet] getName] \
    $level $set_on [join $layers ,]]
}
close $out

puts [format "spares: %d cells in %d groups, %d taken, revision 0x%02X" [llength $spares] [dict size $groups] \
  [llength $taken] $value]
dict for {cell count} $kinds {
  puts [format "  %-16s %d" $cell $count]
}
