# ----------------------------------------------------------------------
# reset_nets.tcl   Roots and loads of the reset trees, found by query
# ----------------------------------------------------------------------

# Buffers by their Liberty function, kept by master name
set ::reset_buffer_masters [dict create]
proc reset_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::reset_buffer_masters $master]} {
    set lib_cell [lindex [get_lib_cells -quiet $master] 0]
    dict set ::reset_buffer_masters $master \
      [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
  }
  return [dict get $::reset_buffer_masters $master]
}

proc reset_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Inputs on a net, the net's driver left out
proc reset_net_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The instances that a net reaches through buffers, the buffers left out
proc reset_readers {net} {
  set readers {}
  foreach iterm [reset_net_inputs $net] {
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst]} {
      set out [reset_output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend readers {*}[reset_readers [$out getNet]]
      }
    } else {
      lappend readers $inst
    }
  }
  return $readers
}

# The bypass cell of a port and its synchronizer instance
proc reset_root_cell {port sync} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "reset port $port is not in the design"
  }
  set port_readers [lsort -unique [reset_readers [$bterm getNet]]]
  set sync_readers {}
  set sync_flops 0
  foreach inst [$block getInsts] {
    if {![string match "$sync.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr sync_flops
    set out [reset_output_iterm $inst]
    if {$out ne "" && [$out getNet] ne "NULL"} {
      lappend sync_readers {*}[reset_readers [$out getNet]]
    }
  }
  if {$sync_flops == 0} {
    error "no register of the synchronizer $sync"
  }
  set roots {}
  foreach inst [lsort -unique $sync_readers] {
    if {[lsearch -exact $port_readers $inst] >= 0 && ![string match "$sync.*" [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 1} {
    error "the bypass of $sync: [llength $roots] cells read both $port and the synchronizer"
  }
  return [lindex $roots 0]
}

# The tree below a net: each load as {iterm buffers}, where buffers lists
# the buffers from the root to the load in order
proc reset_tree_loads {net {path {}}} {
  set loads {}
  foreach iterm [reset_net_inputs $net] {
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst]} {
      set out [reset_output_iterm $inst]
      if {[llength $path] > 200} {
        error "buffers on [$net getName] loop"
      }
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend loads {*}[reset_tree_loads [$out getNet] [concat $path [list $inst]]]
      }
    } else {
      lappend loads [list $iterm $path]
    }
  }
  return $loads
}

# Every tree as a list of {port sync root_inst root_net}. The constraints
# set a variable reset_ports of their own, to the port objects, so the
# names are taken from those.
proc reset_trees {} {
  set ports {}
  foreach port $::reset_ports {
    if {[catch {get_full_name $port} name]} {
      set name $port
    }
    lappend ports $name
  }
  if {[llength $ports] != [llength $::reset_synchronizers]} {
    error "reset_ports and reset_synchronizers differ in length"
  }
  set trees {}
  foreach port $ports sync $::reset_synchronizers {
    set root [reset_root_cell $port $sync]
    lappend trees [list $port $sync $root [[reset_output_iterm $root] getNet]]
  }
  return $trees
}
