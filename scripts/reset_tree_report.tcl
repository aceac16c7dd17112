# ----------------------------------------------------------------------
# reset_tree_report.tcl   Depth, insertion delay and loads of the reset trees
# ----------------------------------------------------------------------
# The release edge is timed in the shift constraints, where each reset
# comes from its port at time zero. CASE names a script of tests/cases
# that damages the design ahead of the checks.

source flow/open.tcl
source flow/reset_nets.tcl

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
define_scene slow -liberty $::env(SLOW_LIB_FILES)
define_scene fast -liberty $::env(FAST_LIB_FILES)

if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  read_corner_parasitics $::env(SPEF_FILE) {slow fast}
  set parasitics "extraction $::env(SPEF_FILE)"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "global-route estimate"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "parasitics: $parasitics"
puts "constraints: $::env(SDC_FILE)"

# Late arrival of the rising edge at a pin in a scene, in ns
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {r\s+(\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    return ""
  }
  return $late
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# Loads of each tree at the tree's build, from its record
set built_loads [dict create]
if {[info exists ::env(RESET_TREE_RECORD)] && [file exists $::env(RESET_TREE_RECORD)]} {
  set record [open $::env(RESET_TREE_RECORD)]
  while {[gets $record line] >= 0} {
    if {[regexp {^reset tree (\S+): .* (\d+) loads,} $line -> port count]} {
      dict set built_loads $port $count
    }
  }
  close $record
}

set failures {}
set passes {}
foreach tree [reset_trees] {
  lassign $tree port sync root root_net
  set loads [reset_tree_loads $root_net]
  set prefix $reset_tree_prefix${port}_

  # Depth and the loads reached through other cells
  set depth 0
  set deepest ""
  set strays {}
  set tree_buffers [dict create]
  foreach entry $loads {
    lassign $entry iterm path
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $path] > $depth} {
      set depth [llength $path]
      set deepest $name
    }
    foreach buffer $path {
      if {![string match $prefix* [$buffer getName]] || ![$buffer isDoNotTouch]} {
        lappend strays "$name through [$buffer getName]"
        break
      }
      dict set tree_buffers [$buffer getName] 1
    }
  }

  # Insertion delay from the root's output at each corner
  set root_pin [sta_pin [reset_output_iterm $root]]
  set delays {}
  foreach scene {slow fast} {
    set root_arrival [rise_arrival $root_pin $scene]
    set least ""
    set most ""
    set untimed 0
    foreach entry $loads {
      set arrival [rise_arrival [sta_pin [lindex $entry 0]] $scene]
      if {$arrival eq "" || $root_arrival eq ""} {
        incr untimed
        continue
      }
      set delay [expr {$arrival - $root_arrival}]
      if {$least eq "" || $delay < $least} {
        set least $delay
      }
      if {$most eq "" || $delay > $most} {
        set most $delay
      }
    }
    if {$least eq ""} {
      lappend failures "FAIL $port: no load is timed at the $scene corner"
      continue
    }
    lappend delays $scene $least $most $untimed
  }

  puts [format "tree %s: root %s (%s) of %s, %d loads, %d buffers of the tree, depth %d (%s), limit %d" \
    $port [$root getName] [[$root getMaster] getName] $sync [llength $loads] [dict size $tree_buffers] \
    $depth $deepest $reset_tree_depth]
  foreach {scene least most untimed} $delays {
    puts [format "  %-4s insertion delay %.3f to %.3f ns, spread %.3f ns%s" $scene $least $most \
      [expr {$most - $least}] [expr {$untimed ? ", $untimed loads untimed" : ""}]]
  }

  if {$depth > $reset_tree_depth} {
    lappend failures "FAIL $port: depth $depth buffers from the root to $deepest, limit $reset_tree_depth"
  }
  if {[llength $strays] > 0} {
    lappend failures [format "FAIL %s: %d of %d loads not reached through the tree (%s%s)" $port \
      [llength $strays] [llength $loads] [lindex $strays 0] \
      [expr {[llength $strays] > 1 ? " and [expr {[llength $strays] - 1}] more" : ""}]]
  }
  # A metal change may join spare flops to the leaf nets. They are named,
  # and every other load must be one that the tree was built for.
  set joined {}
  foreach entry $loads {
    set inst [[lindex $entry 0] getInst]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      lappend joined [$inst getName]
    }
  }
  if {[llength $joined]} {
    puts "  spare flops joined by a metal change: [join $joined {, }]"
  }
  set built_count [expr {[llength $loads] - [llength $joined]}]
  if {[dict exists $built_loads $port] && [dict get $built_loads $port] != $built_count} {
    lappend failures "FAIL $port: $built_count loads besides spare flops, [dict get $built_loads $port] when the tree was built"
  }
  lappend passes "$port depth $depth"
}

foreach line $failures {
  puts $line
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS reset trees: [join $passes {, }], every load through its tree"
