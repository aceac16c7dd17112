# ----------------------------------------------------------------------
# parasitics.tcl   Wire RC of the estimates and extraction corners
# ----------------------------------------------------------------------
# Sourced by open.tcl in place of the platform's RC file.

# ----------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------
# Resistance in kohm and capacitance in pF, per um of wire or per cut.
# The global-route estimate of run S2's netlist with these values matches
# sign-off's slow-corner extraction of its long nets (median). Global
# routes run a quarter longer than detailed ones and carry fewer vias, so
# capacitance is 0.84 times a fit to the detailed routes, and resistance
# 1.11 times the rules' 0.44 ohm/um. Metal1 carries no signal route and
# takes the capacitance of Metal2.
set_layer_rc -layer Metal1 -resistance 7.63E-04 -capacitance 1.52E-04
set_layer_rc -layer Metal2 -resistance 4.88E-04 -capacitance 1.52E-04
set_layer_rc -layer Metal3 -resistance 4.88E-04 -capacitance 2.20E-04
set_layer_rc -layer Metal4 -resistance 4.88E-04 -capacitance 1.81E-04
set_layer_rc -layer Metal5 -resistance 4.88E-04 -capacitance 1.41E-04

# The vias are the technology LEF's. These values are also written into
# the database's cut layers, from which the extraction takes them, so a
# lower value here would make the extracted nets lighter than sign-off's.
set_layer_rc -via Via1    -resistance 20.0E-03
set_layer_rc -via Via2    -resistance 20.0E-03
set_layer_rc -via Via3    -resistance 20.0E-03
set_layer_rc -via Via4    -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Signal wires are set in the same way on the placement estimate, clock
# wires to the mean of S2's clock nets
set_wire_rc -signal -resistance 1.19E-03 -capacitance 2.18E-04
set_wire_rc -clock  -resistance 2.51E-03 -capacitance 1.62E-04

# ----------------------------------------------------------------------
# Extraction corners
# ----------------------------------------------------------------------
# Sign-off extracts once with the kit's rules and times the slow corner
# with the capacitance raised by 12% and the fast corner with it lowered
# by 12%, through the SPEF's capacitance unit. The flow does the same.
set extraction_cap_scale {slow 1.12 fast 0.88}

# Extracted parasitics of each scene, from a copy of the SPEF with the
# capacitance unit of the scene's corner, the last word of its name
proc read_corner_parasitics {spef scenes} {
  set copies {}
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    if {![dict exists $copies $corner]} {
      set copy [file rootname $spef]_$corner.spef
      set source [open $spef]
      set target [open $copy w]
      while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
          set line "*C_UNIT [expr {$value * [dict get $::extraction_cap_scale $corner]}] $unit"
        }
        puts $target $line
        if {[string match "\*NAME_MAP*" $line]} {
          break
        }
      }
      fcopy $source $target
      close $source
      close $target
      dict set copies $corner $copy
    }
    read_spef -corner $scene [dict get $copies $corner]
  }
  file delete {*}[dict values $copies]
}
