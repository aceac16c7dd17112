# ----------------------------------------------------------------------
# handoff_views.tcl   Abstract, pin order and scan chains of the block
# ----------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set design_name rlb

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set_thread_count $::env(THREADS)

source flow/settings.tcl

# Microns from database units, exact and without trailing zeros
proc microns {value} {
  set text [format "%.3f" [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text ""]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
# The chip owns Metal1 to TopMetal1 over the keep-out, so nothing of the
# block may lie there: no cell, no supply shape, no signal wire. Its box
# is read from the floorplan's obstructions, the same on each layer.
# Signal wires stay off TopMetal1 everywhere.
set open_layers [concat $keepout_layers TopMetal1]
set top_layer   [$tech findLayer TopMetal1]
set layers_at   [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name in $keepout_layers} {
    dict lappend layers_at [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer_name
  }
}
set keepout_rects {}
dict for {rect layer_names} $layers_at {
  if {[lsort -unique $layer_names] eq [lsort $keepout_layers]} {
    lappend keepout_rects $rect
  }
}
if {[llength $keepout_rects] != 1} {
  error "the floorplan obstructs all of [join $keepout_layers {, }] in [llength $keepout_rects] places, not one"
}
lassign [lindex $keepout_rects 0] keep_x1 keep_y1 keep_x2 keep_y2
puts "keep-out: x [microns $keep_x1] to [microns $keep_x2], y [microns $keep_y1] to [microns $keep_y2]"

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    error "cell [$inst getName] lies in the keep-out"
  }
}

set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $open_layers
          && [overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        error "[$net getName] has [[$box getTechLayer] getName] metal in the keep-out"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[overlaps $shape $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
      error "[$net getName] is routed through the keep-out"
    }
    if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
      error "[$net getName] is routed on TopMetal1"
    }
  }
}

# ----------------------------------------------------------------------
# TopMetal1 straps
# ----------------------------------------------------------------------
# The supply straps are the block's only TopMetal1. Their pieces are
# joined along each strap, and the tap pins are cut out of them, so that
# the obstruction and the pins together cover the straps exactly.
foreach inst [$block getInsts] {
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $top_layer} {
      error "master [[$inst getMaster] getName] has TopMetal1 obstructions"
    }
  }
}

set pieces [dict create]
set vias   {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set params [expr {[$box getBlockVia] eq "NULL" ? "NULL" : [[$box getBlockVia] getViaParams]}]
        if {$params ne "NULL" && [[$params getTopLayer] getName] eq "TopMetal1"} {
          lappend vias [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $top_layer} {
        dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps {}
dict for {columns spans} $pieces {
  lassign $columns x1 x2
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    if {[llength $merged] && $y1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($y2, [lindex $merged end 1])}]
    } else {
      lappend merged [list $y1 $y2]
    }
  }
  foreach span $merged {
    lappend straps [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
  }
}

foreach via $vias {
  lassign $via x1 x2 y1 y2
  set inside 0
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    error "a TopVia1 at [microns $x1] [microns $y1] lies outside the straps"
  }
}

set taps {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no $net_name pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $top_layer} {
        error "$net_name has a pin on [[$box getTechLayer] getName]"
      }
      lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set top_obstructions {}
foreach strap [lsort -integer -index 1 [lsort -integer -index 0 $straps]] {
  lassign $strap x1 y1 x2 y2
  set cuts {}
  foreach tap $taps {
    lassign $tap tx1 ty1 tx2 ty2
    if {$tx1 < $x2 && $tx2 > $x1 && $ty1 < $y2 && $ty2 > $y1} {
      if {$tx1 != $x1 || $tx2 != $x2 || $ty1 < $y1 || $ty2 > $y2} {
        error "the tap at [microns $tx1] [microns $ty1] is not a piece of a strap"
      }
      lappend cuts [list $ty1 $ty2]
    }
  }
  set bottom $y1
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_y1 cut_y2
    if {$cut_y1 > $bottom} {
      lappend top_obstructions [list $x1 $bottom $x2 $cut_y1]
    }
    set bottom $cut_y2
  }
  if {$y2 > $bottom} {
    lappend top_obstructions [list $x1 $bottom $x2 $y2]
  }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# The writer gives the pins and whole-die obstructions. Its obstructions
# are replaced: Metal1 to Metal5 over the die less the keep-out, TopMetal1
# over the straps less the taps, TopMetal2 free for the chip's grid.
set abstract $handoff_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $abstract

set die_x2 [$die xMax]
set die_y2 [$die yMax]
set around [list \
  [list 0 0 $keep_x1 $die_y2] \
  [list $keep_x2 0 $die_x2 $die_y2] \
  [list $keep_x1 0 $keep_x2 $keep_y1] \
  [list $keep_x1 $keep_y2 $keep_x2 $die_y2]]

set obstruction_lines [list "  OBS"]
foreach layer_name $keepout_layers {
  lappend obstruction_lines "    LAYER $layer_name ;"
  foreach rect $around {
    lappend obstruction_lines "      RECT  [join [lmap value $rect {microns $value}]] ;"
  }
}
lappend obstruction_lines "    LAYER TopMetal1 ;"
foreach rect $top_obstructions {
  lappend obstruction_lines "      RECT  [join [lmap value $rect {microns $value}]] ;"
}
lappend obstruction_lines "  END"

set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set replaced 0
set written_layers {}
foreach line $lines {
  if {[regexp {^#} $line]} {
    continue
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    incr replaced
    set kept [concat $kept $obstruction_lines]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line match layer_name]} {
      lappend written_layers $layer_name
    }
  } else {
    lappend kept $line
  }
}
if {$replaced != 1} {
  error "the abstract has $replaced OBS sections, not one"
}
foreach layer_name $written_layers {
  if {$layer_name ni $open_layers} {
    error "the writer obstructs $layer_name, which the abstract leaves free"
  }
}

set file [open $abstract w]
puts $file "# Abstract of $design_name, generated by scripts/handoff_views.tcl (make handoff) from the"
puts $file "# finished layout. Do not edit."
puts -nonewline $file [join $kept "\n"]
close $file
puts "abstract: [llength $top_obstructions] TopMetal1 obstructions, [llength $taps] taps"

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
# Edges in the order west, north, east, south. Pins along the north and
# south edges count from west to east, those along the west and east
# edges from south to north. The supply taps stand inside the outline
# and are listed with the edge of their band.
set pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$supply} {
        set edge [expr {2 * $y > [$die yMax] ? "north" : "south"}]
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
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
        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $x $y [$box getDX] [$box getDY]]
    }
  }
}

set pin_file [open $handoff_dir/${design_name}_pin_order.txt w]
puts $pin_file "# Pin order of $design_name, generated by scripts/handoff_views.tcl (make handoff) from the"
puts $pin_file "# finished layout. Outline 0 0 [microns [$die xMax]] [microns [$die yMax]] um, pin centres in um."
puts $pin_file "# Order runs west to east along the north and south edges, south to north along the west"
puts $pin_file "# and east edges. The supply taps lie inside the outline, under the chip's TopMetal2 straps."
puts $pin_file [format "# %-5s %5s  %-26s %-6s %-6s %-9s %9s %9s %7s %7s" \
  edge order pin direction use layer x y width height]
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction use layer x y width height
    puts $pin_file [format "  %-5s %5d  %-26s %-6s %-6s %-9s %9.3f %9.3f %7.3f %7.3f" \
      $edge [incr order] $name $direction $use $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  }
}
close $pin_file
puts "pin order: [llength $pins] pin shapes"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain is traced in the finished netlist from its scan_in port
# through the scan data pins to its scan_out port, across the buffers,
# inverters and delay cells that repair put in, and must follow the order
# of the stitching.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc passes_through {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

# Chain elements that a net reaches through pass-through cells: scan
# data pins and scan_out ports, with the inversions on the way
proc chain_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[passes_through $inst]} {
      set step [string match sg13g2_inv* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [chain_loads [$output getNet] [expr {$inversions + $step}]]]
        }
      }
    }
  }
  return $found
}

set stitched [dict create]
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line match chain position name clock]} {
    dict lappend stitched $chain $name
  }
}
close $file

set chains {}
foreach chain [lsort -integer [dict keys $stitched]] {
  set scan_in  "scan_in\[$chain\]"
  set bterm    [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on $scan_in"
  }
  set net       [$bterm getNet]
  set order     {}
  set clocks    {}
  set inverted  0
  set scan_out  ""
  while {$scan_out eq ""} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      error "chain $chain reaches [llength $loads] chain elements after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind target inversions
    incr inverted $inversions
    if {$kind eq "port"} {
      set scan_out $target
    } else {
      lappend order [$target getName]
      lappend clocks [clock_port [$target findITerm CLK]]
      set net [[$target findITerm Q] getNet]
      if {[llength $order] > [llength [dict get $stitched $chain]]} {
        error "chain $chain runs past its [llength [dict get $stitched $chain]] stitched flops"
      }
    }
  }
  if {$order ne [dict get $stitched $chain]} {
    error "chain $chain differs from the stitched order"
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $scan_out"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    error "chain $chain is clocked by '[join $clocks {, }]'"
  }
  lappend chains [list $chain $clocks $scan_in $scan_out [llength $order] [expr {$inverted % 2}] $order]
}

set chain_file [open $handoff_dir/${design_name}_scan_chains.txt w]
puts $chain_file "# Scan chains of $design_name, generated by scripts/handoff_views.tcl (make handoff), traced"
puts $chain_file "# in the finished netlist. Shift with test_mode and scan_en high. Each flop shifts on the"
puts $chain_file "# rising edge of the chain's clock, from scan_in through the flops in the order below"
puts $chain_file "# (position 0 first) to scan_out. Length is the number of flops and of shift cycles."
puts $chain_file "#"
foreach entry $chains {
  lassign $entry chain clock scan_in scan_out length inverted
  puts $chain_file [format "chain %d  clock %-4s  scan_in %-11s  scan_out %-12s  length %4d  inverted %s" \
    $chain $clock $scan_in $scan_out $length [expr {$inverted ? "yes" : "no"}]]
}
puts $chain_file "#"
puts $chain_file "# chain position instance"
foreach entry $chains {
  lassign $entry chain clock scan_in scan_out length inverted order
  set position 0
  foreach name $order {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file
puts "scan chains: [llength $chains] chains, [tcl::mathop::+ {*}[lmap entry $chains {lindex $entry 4}]] flops"
