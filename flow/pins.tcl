# ----------------------------------------------------------------------
# pins.tcl   Signal pins by edge, in the order of the port tables
# ----------------------------------------------------------------------

source flow/open.tcl

set die_x2 [lindex $die_area 2]
set die_y2 [lindex $die_area 3]

# Ports of each name: the scalar, or the bits of the bus from 0 up
set placed {}
foreach {edge from to names} $pin_groups {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }

  set step [expr {double($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      left   { place_pin -pin_name $port -layer $pin_layer_hor -location [list 0 $position] -force_to_die_boundary }
      right  { place_pin -pin_name $port -layer $pin_layer_hor -location [list $die_x2 $position] -force_to_die_boundary }
      top    { place_pin -pin_name $port -layer $pin_layer_ver -location [list $position $die_y2] -force_to_die_boundary }
      bottom { place_pin -pin_name $port -layer $pin_layer_ver -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
    lappend placed $port
  }
  puts [format "%-6s %5s-%-5s %4d pins" $edge $from $to [llength $ports]]
}

# Every signal port must have its place
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no pin group"
  }
}

write_db $stage_dir/$design_name.odb
