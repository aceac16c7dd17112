# ----------------------------------------------------------------------
# reset_tree.tcl   Designed reset trees of the clk and pclk domains
# ----------------------------------------------------------------------
# The tree's cells and nets and the root net are set dont_touch, because
# repair_design would otherwise rebuffer them into a chain again.

source flow/reset_nets.tcl

set rt_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------
# Macros with their halos, the keep-out and any placement blockage, in dbu
set rt_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $rt_dbu)}]
    lappend rt_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
lappend rt_blocked [lmap value $keepout_area {expr {round($value * $rt_dbu)}}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend rt_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rt_core [$block getCoreArea]

# The nearest point to x y outside every blocked box and inside the core
proc rt_free_place {x y} {
  set margin [expr {round(2 * $::rt_dbu)}]
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {max([$::rt_core xMin] + $margin, min([$::rt_core xMax] - $margin, $x))}]
    set y [expr {max([$::rt_core yMin] + $margin, min([$::rt_core yMax] - $margin, $y))}]
    set moved 0
    foreach box $::rt_blocked {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set moves [list [list [expr {$x1 - $margin}] $y [expr {$x - $x1}]] \
                        [list [expr {$x2 + $margin}] $y [expr {$x2 - $x}]] \
                        [list $x [expr {$y1 - $margin}] [expr {$y - $y1}]] \
                        [list $x [expr {$y2 + $margin}] [expr {$y2 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
        set moved 1
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# ----------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------
set rt_new_insts {}
set rt_new_nets {}

proc rt_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  lappend ::rt_new_nets $net
  return $net
}

# A buffer of cell centred at x y (dbu) with a new output net, which reads
# in_net if one is given. Returns the instance, its output net and its
# input pin.
proc rt_new_buffer {cell name x y {in_net ""}} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot make instance $name"
  }
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::rt_new_insts $inst
  set out_net [rt_new_net ${name}_x]
  set in_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_iterm $iterm
      if {$in_net ne ""} {
        $iterm connect $in_net
      }
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  return [list $inst $out_net $in_iterm]
}

# Joins an input pin at x2 y2 to a net driven from x1 y1, with repeaters
# along the branch where it is longer than the span. Returns the count.
proc rt_branch {net x1 y1 iterm x2 y2} {
  set span [expr {$::reset_repeater_span * $::rt_dbu}]
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set repeaters [expr {max(0, int(ceil($length / $span)) - 1)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set share [expr {double($i) / ($repeaters + 1)}]
    lassign [rt_free_place [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]] x y
    set name [format "%s%s_r%d" $::reset_tree_prefix $::rt_port [incr ::rt_count]]
    lassign [rt_new_buffer $::reset_repeater_cell $name $x $y $net] inst net in_iterm
  }
  $iterm connect $net
  return $repeaters
}

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
# Loads are {iterm x y}. A cluster is cut into k parts of sizes as even
# as k allows, each cut across its longer side.
proc rt_split {loads k} {
  if {$k <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set k1 [expr {$k / 2}]
  set n1 [expr {round(double([llength $sorted]) * $k1 / $k)}]
  return [concat [rt_split [lrange $sorted 0 [expr {$n1 - 1}]] $k1] \
                 [rt_split [lrange $sorted $n1 end] [expr {$k - $k1}]]]
}

proc rt_centroid {loads} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# Levels of a tree of the fanout over n loads
proc rt_height {n} {
  set height 1
  set reach $::reset_tree_fanout
  while {$reach < $n} {
    incr height
    set reach [expr {$reach * $::reset_tree_fanout}]
  }
  return $height
}

# Cell of the buffers at a height above the loads, 1 for the leaves
proc rt_cell {height} {
  set cells $::reset_tree_cells
  return [lindex $cells [expr {min($height, [llength $cells]) - 1}]]
}

# The cluster's buffer, driven from net at x y, and its subtree. Depth
# counts the buffers from the root down to this cluster's buffer.
proc rt_cluster {loads height net x y depth {place ""}} {
  if {$place eq ""} {
    set place [rt_free_place {*}[rt_centroid $loads]]
  }
  lassign $place bx by
  set name [format "%s%s_b%d" $::reset_tree_prefix $::rt_port [incr ::rt_count]]
  # The input joins the driver's net through the branch's repeaters
  lassign [rt_new_buffer [rt_cell $height] $name $bx $by] inst out_net in_iterm
  set repeaters [rt_branch $net $x $y $in_iterm $bx $by]
  set depth [expr {$depth + $repeaters + 1}]
  incr ::rt_repeaters $repeaters
  incr ::rt_buffers
  if {$height == 1} {
    foreach load $loads {
      lassign $load iterm lx ly
      set extra [rt_branch $out_net $bx $by $iterm $lx $ly]
      incr ::rt_repeaters $extra
      set ::rt_depth [expr {max($::rt_depth, $depth + $extra)}]
    }
    return
  }
  set below [expr {int(pow($::reset_tree_fanout, $height - 1))}]
  set parts [expr {min($::reset_tree_fanout, int(ceil(double([llength $loads]) / $below)))}]
  foreach part [rt_split $loads $parts] {
    rt_cluster $part [expr {$height - 1}] $out_net $bx $by $depth
  }
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
set rt_summary {}
foreach tree [reset_trees] {
  lassign $tree rt_port sync root root_net
  set found [reset_tree_loads $root_net]
  set old_buffers {}
  set loads {}
  foreach entry $found {
    lassign $entry iterm path
    lappend old_buffers {*}$path
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  set old_buffers [lsort -unique $old_buffers]
  if {[llength $loads] == 0} {
    error "the reset root [$root getName] of $rt_port has no load"
  }

  # The old buffers and their nets go, and the loads are left open
  set old_nets {}
  foreach buffer $old_buffers {
    set out_net [[reset_output_iterm $buffer] getNet]
    if {[llength [$out_net getBTerms]] > 0} {
      error "buffer [$buffer getName] of the $rt_port tree drives a port"
    }
    lappend old_nets $out_net
  }
  foreach entry $loads {
    [lindex $entry 0] disconnect
  }
  foreach buffer $old_buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
  }
  if {[llength [reset_net_inputs $root_net]] != 0} {
    error "the root net [$root_net getName] of $rt_port still has loads"
  }

  # The tree, with its top buffer at the root
  set rt_count 0
  set rt_depth 0
  set rt_buffers 0
  set rt_repeaters 0
  set rt_new_insts {}
  set rt_new_nets {}
  set height [rt_height [llength $loads]]
  lassign [$root getLocation] rx ry
  set top_place [rt_free_place $rx $ry]
  rt_cluster $loads $height $root_net $rx $ry 0 $top_place

  # Kept from repair
  $root_net setDoNotTouch 1
  foreach inst $rt_new_insts {
    $inst setDoNotTouch 1
  }
  foreach net $rt_new_nets {
    $net setDoNotTouch 1
  }
  set reached [reset_tree_loads $root_net]
  if {[llength $reached] != [llength $loads]} {
    error "the $rt_port tree reaches [llength $reached] of [llength $loads] loads"
  }
  if {$rt_depth > $reset_tree_depth} {
    error "the $rt_port tree is $rt_depth buffers deep, over $reset_tree_depth"
  }
  set line [format "reset tree %s: root %s (%s), %d loads, %d buffers removed, %d levels, %d cluster buffers, %d repeaters, depth %d" \
    $rt_port [$root getName] [[$root getMaster] getName] [llength $loads] [llength $old_buffers] $height \
    $rt_buffers $rt_repeaters $rt_depth]
  puts $line
  lappend rt_summary $line
}
set rt_file [open $stage_dir/reset_tree.txt w]
puts $rt_file [join $rt_summary \n]
close $rt_file
