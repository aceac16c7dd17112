# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ----------------------------------------------------------------------
# Chains 0 to 6 take the clk flops in seven strips from west to east,
# chain 7 takes the pclk flops. Each chain runs south down the west half
# of its strip and back north up the east half, so that it starts and
# ends near its scan ports on the north edge.

source flow/open.tcl

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------
# The clock port that drives a pin, traced back through clock gates,
# buffers and inverters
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
    set inst   [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The driver of a pin's net behind buffers and inverters: an instance or
# a port name
proc driver_behind_buffers {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops_by_clock [dict create clk {} pclk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $clock]} {
    error "flop [$inst getName] is clocked by '$clock'"
  }
  dict lappend flops_by_clock $clock $inst
  dict set clock_of [$inst getName] $clock
}

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------
# A flop whose data comes straight from a flop of the other clock or from
# a reset port, or that is the tied first stage of a reset synchronizer.
# No chain may end on one, since the scan output would then carry a
# value that may be metastable.
proc first_stage {flop} {
  set source [driver_behind_buffers [$flop findITerm D]]
  if {$source eq {}} {
    return 0
  }
  lassign $source kind object
  if {$kind eq "port"} {
    return [expr {$object in $::reset_ports}]
  }
  set master [[$object getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    set reset [driver_behind_buffers [$flop findITerm RESET_B]]
    return [expr {[lindex $reset 0] eq "port" && [lindex $reset 1] in $::reset_ports}]
  }
  if {[string match $::scan_flop_pattern $master]} {
    return [expr {[dict get $::clock_of [$object getName]] ne [dict get $::clock_of [$flop getName]]}]
  }
  return 0
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------
# South down the west half of a set of flops, then north up the east half
proc serpentine {flops} {
  set places {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend places [list $x $y $flop]
  }
  set places [lsort -integer -index 0 $places]
  set half   [expr {[llength $places] / 2}]
  set west   [lsort -integer -decreasing -index 1 [lrange $places 0 [expr {$half - 1}]]]
  set east   [lsort -integer -index 1 [lrange $places $half end]]
  set order  {}
  foreach place [concat $west $east] {
    lappend order [lindex $place 2]
  }
  return $order
}

set clk_flops {}
foreach flop [dict get $flops_by_clock clk] {
  lappend clk_flops [list [lindex [$flop getLocation] 0] $flop]
}
set clk_flops [lsort -integer -index 0 $clk_flops]

set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  set strip {}
  foreach entry [lrange $clk_flops $first $last] {
    lappend strip [lindex $entry 1]
  }
  dict set chains $chain [list clk [serpentine $strip]]
}
dict set chains $pclk_chain [list pclk [serpentine [dict get $flops_by_clock pclk]]]

# Move the nearest other flop to the end of a chain that would end on a
# synchronizer's first stage
dict for {chain entry} $chains {
  lassign $entry clock order
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has only first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $chain [list $clock $order]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
# The chain output replaces the tie that holds scan_out low in the RTL.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $stage_dir/${design_name}_scan_chains.txt w]
puts $chain_file "# chain order instance clock"
dict for {chain entry} $chains {
  lassign $entry clock order
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$flop getName] $clock"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts [format "chain %d  %-4s  %5d flops" $chain $clock [llength $order]]
}
close $chain_file

write_db      $stage_dir/$design_name.odb
write_def     $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
