# ----------------------------------------------------------------------
# power_breakdown_dump_cut.sh   Dump cut after its header
# ----------------------------------------------------------------------
# expect: dump has no time
# Arguments: case folder, dump, DEF

sed '/^\$enddefinitions/q' "$2" > "$1/rlb.vcd"
