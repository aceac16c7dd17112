# ----------------------------------------------------------------------
# macros.tcl   Log and index macros placed from the plan
# ----------------------------------------------------------------------
# The macros are found by master; the instances of each master are taken
# in the order of their names, which follows bank, word and way.

source flow/open.tcl

foreach {master_name places} [list $log_master $log_places $index_master $index_places] {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  if {[llength $macros] != [llength $places]} {
    error "[llength $macros] instances of $master_name, [llength $places] places"
  }

  foreach entry [lsort -dictionary -index 0 $macros] place $places {
    lassign $entry name inst
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-32s %7.2f %7.2f %s" $name $master_name $x $y $orientation]
  }
}

# No rows within the halo, so that no cell gets closer to a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_dir/$design_name.odb
