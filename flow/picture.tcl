# ----------------------------------------------------------------------
# picture.tcl   Picture of the placed design from its DEF
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros, pins and the keep-out; the supply wires would hide them
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
