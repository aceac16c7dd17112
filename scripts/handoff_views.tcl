# ----------------------------------------------------------------------
# handoff_views.tcl   Abstract, pin order and parasitics of the block
# ----------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set design_name rlb
set corners     {slow typ fast}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

# Files written by a command get a first line naming it
proc stamp_file {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer in use is blocked over the block, except at the pins. The
# supply pins stay on TopMetal1, where the chip's grid lands its vias,
# and TopMetal2 stays free for that grid.
set abstract $handoff_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The monitor's keep-out belongs to the chip on Metal1 to TopMetal1, so
# each whole-block obstruction on those layers is cut into four around
# it. The block must hold nothing there on those layers.
source flow/settings.tcl
set open_layers [concat $keepout_layers TopMetal1]
lassign $keepout_area keep_x1 keep_y1 keep_x2 keep_y2
set keep_dbu [lmap value $keepout_area {expr {round($value * $dbu)}}]
proc in_keepout {box} {
  lassign $::keep_dbu x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    error "cell [$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $open_layers && [in_keepout $box]} {
        error "[$net getName] has [[$box getTechLayer] getName] metal in the keep-out"
      }
    }
  }
}

set die_x2 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y2 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set whole  [format "RECT  0 0 %g %g ;" $die_x2 $die_y2]
set around [list \
  [format "RECT  0 0 %g %g ;" $keep_x1 $die_y2] \
  [format "RECT  %g 0 %g %g ;" $keep_x2 $die_x2 $die_y2] \
  [format "RECT  %g 0 %g %g ;" $keep_x1 $keep_x2 $keep_y1] \
  [format "RECT  %g %g %g %g ;" $keep_x1 $keep_y2 $keep_x2 $die_y2]]

set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set file [open $abstract w]
puts $file "# Written by scripts/handoff_views.tcl (write_abstract_lef -bloat_occupied_layers, keep-out"
puts $file "# opened on [join $open_layers {, }]) from $::env(STAGE_IN)"
set layer ""
set in_obs 0
set cut 0
foreach line [lrange $lines 0 end-1] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
  } elseif {$in_obs && $layer in $open_layers && [string trim $line] eq $whole} {
    regexp {^\s*} $line indent
    foreach rect $around {
      puts $file "$indent$rect"
    }
    incr cut
    continue
  }
  puts $file $line
}
close $file
if {$cut != [llength $open_layers]} {
  error "the keep-out was cut from $cut obstructions, not [llength $open_layers]"
}

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
# Edges in the order west, north, east, south. Pins along the north and
# south edges count from west to east, those along the west and east
# edges from south to north.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } else {
        error "pin [$bterm getName] does not touch the outline"
      }
      lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $x $y \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    }
  }
}

set pin_file [open $handoff_dir/${design_name}_pin_order.txt w]
puts $pin_file "# Pin order of $design_name, written by scripts/handoff_views.tcl from $::env(STAGE_IN)"
puts $pin_file "# Outline 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] um, pin centres in um"
puts $pin_file "# Order runs west to east along the north and south edges, south to north along the west and east edges"
puts $pin_file [format "# %-5s %5s  %-26s %-6s %-6s %-9s %9s %9s %7s %7s" \
  edge order pin direction use layer x y width height]
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction use layer x y width height
    puts $pin_file [format "  %-5s %5d  %-26s %-6s %-6s %-9s %9.3f %9.3f %7.3f %7.3f" \
      $edge [incr order] $name $direction $use $layer $x $y $width $height]
  }
}
close $pin_file
puts "pin order: [llength $pins] pin shapes"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The kit's rules hold a single process model, so the files of the
# three corners carry the same values.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $corners {
  set spef $handoff_dir/spef/${design_name}_$corner.spef
  write_spef $spef
  stamp_file $spef "// Written by scripts/handoff_views.tcl (extract_parasitics with [file tail $::env(RCX_RULES)]),\
    the rules' only model, the same for every corner, from $::env(STAGE_IN)"
}
