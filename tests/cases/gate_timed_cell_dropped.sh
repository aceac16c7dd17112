# ----------------------------------------------------------------------
# gate_timed_cell_dropped.sh   SDF without the lead ready register
# ----------------------------------------------------------------------
# expect: ^FAIL gate_timed slow reset_state .*SDF did not annotate the netlist whole
# corner: slow
# run: reset_state

# The entry of the lead port's ready register is left out, so that cell
# keeps the zero delays and checks of its model.
awk '
  /^ \(CELL$/ { held = $0; next }
  held != "" && /^  \(CELLTYPE / { held = held "\n" $0; next }
  held != "" && /^  \(INSTANCE/ {
    skip = ($0 ~ /\(INSTANCE u_lead_port\\\.core_ready\\\$[^ ]*\)/)
    if (skip)
      dropped++
    else
      print held "\n" $0
    held = ""
    next
  }
  skip && /^ \)$/ { skip = 0; next }
  skip { next }
  { print }
  END { exit dropped != 1 }
' "$1" > "$2"
