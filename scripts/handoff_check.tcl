# ----------------------------------------------------------------------
# handoff_check.tcl   Hand-off views read back against the database
# ----------------------------------------------------------------------
# Prints a PASS or FAIL line for each view and ends with exit 1 if any
# fails or cannot be read.

set handoff_dir $::env(HANDOFF_DIR)
set design_name rlb
set corners     $::env(CORNERS)
set failed      0

proc verdict {view problems {figure ""}} {
  if {[llength $problems]} {
    puts "FAIL $view: [lindex $problems 0][expr {[llength $problems] > 1 ? " and [expr {[llength $problems] - 1}] more" : ""}]"
    set ::failed 1
  } else {
    puts "PASS $view $figure"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

source flow/settings.tcl

# Pin shapes of the database, by pin name
array set block_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend block_shapes([$bterm getName]) \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shape_count 0
foreach name [array names block_shapes] {
  incr shape_count [llength $block_shapes($name)]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Read back as a library of its own: outline, every pin shape of the
# database, both supplies on TopMetal1 and nothing on TopMetal2
set problems {}
set status [catch {
  read_lef $handoff_dir/$design_name.lef
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    error "no macro $design_name"
  }
  if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] x [$master getHeight] against the outline"
  }
  array set abstract_shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend abstract_shapes([$mterm getName]) \
          [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach name [array names block_shapes] {
    if {![info exists abstract_shapes($name)]} {
      lappend problems "no pin $name"
    } elseif {[lsort $abstract_shapes($name)] ne [lsort $block_shapes($name)]} {
      lappend problems "pin $name differs from the database"
    }
  }
  if {[array size abstract_shapes] != [array size block_shapes]} {
    lappend problems "[array size abstract_shapes] pins against [array size block_shapes]"
  }
  foreach {rail use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $rail]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      lappend problems "$rail is not a $use pin"
      continue
    }
    set layers [lsort -unique [lmap shape $abstract_shapes($rail) {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
      lappend problems "$rail on $layers"
    }
  }
  # Obstructions: none on TopMetal2 or in the keep-out, and every layer
  # from Metal1 to TopMetal1 obstructed
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq {}} {
    lappend problems "no keep-out in the database"
  }
  lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer_name [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
    lappend obstructed $layer_name
    if {$layer_name ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      lappend problems "an obstruction on '$layer_name'"
    } elseif {$keepout ne {} && [$box xMax] > $keep_x1 && [$box xMin] < $keep_x2
              && [$box yMax] > $keep_y1 && [$box yMin] < $keep_y2} {
      lappend problems "a $layer_name obstruction in the keep-out"
    }
  }
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer_name ni $obstructed} {
      lappend problems "no obstruction on $layer_name"
    }
  }
} message]
if {$status} {
  lappend problems "could not be read: $message"
}
verdict "abstract $design_name.lef" $problems \
  "([array size block_shapes] pins, VDD and VSS on TopMetal1, TopMetal2 free, keep-out open)"

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------
# Each read by the timer, with one port for each signal pin, the supply
# of its own corner and delays that differ from the other corners'
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set voltages {slow 1.08 fast 1.32}
set bodies {}
foreach corner $corners {
  set problems {}
  set model $handoff_dir/lib/${design_name}_$corner.lib
  set status [catch {
    read_liberty $model
    set ports [get_lib_pins -quiet ${design_name}_$corner/$design_name/*]
    set bit_ports 0
    foreach port $ports {
      if {![$port is_bus]} {
        incr bit_ports
      } else {
        incr bit_ports [llength [get_lib_pins -quiet ${design_name}_$corner/$design_name/[get_name $port]\[*\]]]
      }
    }
    set text [read_text $model]
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text match voltage
    if {abs($voltage - [dict get $voltages $corner]) > 1e-6} {
      lappend problems "nominal supply $voltage V"
    }
    set body [string range $text [string first "library (" $text] end]
    regsub {library \(\S+\)} $body {} body
    if {$body in $bodies} {
      lappend problems "the same delays as another corner"
    }
    lappend bodies $body
  } message]
  if {$status} {
    lappend problems "could not be read: $message"
  } elseif {$bit_ports != $signal_pins} {
    lappend problems "$bit_ports port bits against $signal_pins signal pins"
  }
  verdict "timing model ${design_name}_$corner.lib" $problems "($bit_ports port bits)"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Every driver with a load must have parasitics. A driver whose net has
# no load (read ports of the index macros left open) has no metal.
foreach corner $corners {
  set problems {}
  set spef $handoff_dir/spef/${design_name}_$corner.spef
  set idle 0
  set status [catch {
    read_spef $spef
    with_output_to_variable text {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text match missing]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $text match partly]} {
      error "no count of annotated drivers"
    }
    if {$partly > 0} {
      lappend problems "$partly drivers with parasitics in part"
    }
    foreach {match name} [regexp -all -line -inline {^\s+(\S+)$} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend problems "no parasitics on $name"
      } else {
        incr idle
      }
    }
  } message]
  if {$status} {
    lappend problems "could not be read: $message"
  }
  verdict "parasitics ${design_name}_$corner.spef" $problems "($idle drivers without a load and so without metal)"
}

# ----------------------------------------------------------------------
# Pin order, netlist, constraints and scan chains
# ----------------------------------------------------------------------
set problems {}
set rows [regexp -all -line {^  (west|north|east|south)\s} [read_text $handoff_dir/${design_name}_pin_order.txt]]
if {$rows != $shape_count} {
  lappend problems "$rows rows against $shape_count pin shapes"
}
verdict "pin order" $problems "($rows rows)"

set problems {}
if {![regexp -line "^module $design_name\\s*\\(" [read_text $handoff_dir/$design_name.v]]} {
  lappend problems "no module $design_name"
}
verdict "netlist $design_name.v" $problems

set problems {}
foreach sdc [glob constraints/*.sdc] {
  set copy $handoff_dir/constraints/[file tail $sdc]
  if {![file exists $copy] || [read_text $copy] ne [read_text $sdc]} {
    lappend problems "$copy is not a copy of $sdc"
  }
}
verdict "constraints" $problems

# Every scan flop of the netlist in exactly one chain, each chain as
# long as its rows. An open spare flop, whose output drives nothing, is
# on no chain; a spare flop that a change takes is a flop of the block.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}
set problems {}
set lengths [dict create]
set rows    [dict create]
set listed  [dict create]
foreach line [split [read_text $handoff_dir/${design_name}_scan_chains.txt] "\n"] {
  if {[regexp {^chain (\d+)  clock (\S+)\s+scan_in (\S+)\s+scan_out (\S+)\s+length\s+(\d+)\s+inverted (yes|no)$} \
        $line match chain clock scan_in scan_out length inverted]} {
    dict set lengths $chain $length
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain runs from $scan_in to $scan_out"
    }
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line match chain position name]} {
    dict incr rows $chain
    if {[dict exists $listed $name]} {
      lappend problems "$name is listed twice"
    }
    dict set listed $name $chain
  } elseif {$line ne "" && ![string match "#*" $line]} {
    lappend problems "unparsed line '$line'"
  }
}
if {[dict size $lengths] != 8} {
  lappend problems "[dict size $lengths] chains, not 8"
}
dict for {chain length} $lengths {
  if {![dict exists $rows $chain] || [dict get $rows $chain] != $length} {
    lappend problems "chain $chain has [expr {[dict exists $rows $chain] ? [dict get $rows $chain] : 0}] rows for length $length"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && (![string match ${spare_prefix}* [$inst getName]] || [drives_load $inst])} {
    incr scan_flops
    if {![dict exists $listed [$inst getName]]} {
      lappend problems "[$inst getName] is in no chain"
    }
  }
}
if {[dict size $listed] != $scan_flops} {
  lappend problems "[dict size $listed] flops listed against $scan_flops scan flops"
}
verdict "scan chains" $problems "([dict size $lengths] chains, $scan_flops flops)"

# ----------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------
# Every spare cell once, with its cell, place and orientation, and every
# revision bit with the cell that drives its net
set problems {}
set spare_count 0
if {[catch {read_text $handoff_dir/${design_name}_spares.txt} text]} {
  lappend problems "could not be read: $text"
} else {
  set listed_spares [dict create]
  set revision_rows 0
  foreach line [split $text "\n"] {
    if {[regexp {^spare (\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(open|taken)$} $line -> name cell group x y orientation use]} {
      if {[dict exists $listed_spares $name]} {
        lappend problems "$name is listed twice"
      }
      dict set listed_spares $name [list $cell $x $y $orientation $use]
    } elseif {[regexp {^taken (\S+) +(\S+) +(\S+)$} $line -> name pin_name net_name]} {
      set inst [$block findInst $name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        lappend problems "$name/$pin_name is not on $net_name"
      }
    } elseif {[regexp {^revision (\d+) (\S+) (\S+) (\S+) ([01]) (Metal[12]) (\S+)$} $line -> bit high low net_name value set_on layers]} {
      incr revision_rows
      set driver [expr {$value ? $high : $low}]
      set inst [$block findInst $driver]
      set net  [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        lappend problems "revision bit $bit names $driver or $net_name, which does not exist"
      } elseif {[[$net getFirstOutput] getInst] ne $inst} {
        lappend problems "revision bit $bit: $net_name is not driven by $driver"
      }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      lappend problems "unparsed line '$line'"
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    incr spare_count
    set name [$inst getName]
    if {![dict exists $listed_spares $name]} {
      lappend problems "$name is not listed"
      continue
    }
    lassign [dict get $listed_spares $name] cell x y orientation use
    lassign [$inst getLocation] inst_x inst_y
    if {$cell ne [[$inst getMaster] getName] || abs($x * $dbu - $inst_x) > 1 || abs($y * $dbu - $inst_y) > 1
        || $orientation ne [$inst getOrient]} {
      lappend problems "$name is listed as $cell at $x $y $orientation"
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {![string match ${spare_prefix}*_lo* $name] && $loaded != ($use eq "taken")} {
      lappend problems "$name is listed as $use"
    }
  }
  if {[dict size $listed_spares] != $spare_count} {
    lappend problems "[dict size $listed_spares] spares listed against $spare_count in the layout"
  }
  if {$revision_rows != $revision_bits} {
    lappend problems "$revision_rows revision bits listed, not $revision_bits"
  }
}
verdict "spare list" $problems "($spare_count cells)"

set problems {}
if {[catch {read_text $handoff_dir/ir/ir_report.txt} report]} {
  lappend problems "could not be read: $report"
} elseif {![regexp -line {^(PASS|FAIL) ir} $report]} {
  lappend problems "no verdict in the IR report"
}
verdict "IR report" $problems

exit $failed
