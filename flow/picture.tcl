# ----------------------------------------------------------------------
# picture.tcl   Picture of a placed or routed design from its DEF
# ----------------------------------------------------------------------

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Outlines of the cells and macros, the signal wires, pins and the
# keep-out. The supply wires would hide the rest, and the cells' own pins,
# obstructions and names and the fill cells only add grain, which makes
# the file large.
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
