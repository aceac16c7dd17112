# ----------------------------------------------------------------------
# gate_timed_lead_ready_late.sh   Path into the lead ready register too slow
# ----------------------------------------------------------------------
# expect: ^FAIL gate_timed slow reset_state .*port trace differs.*core_lead_ready
# corner: slow
# run: reset_state

# The wire into the data pin of the lead port's ready register takes
# 9 ns, more than the 8.333 ns period, so every register path into it
# misses its edge and the port opens a cycle late after the index clear.
awk '
  /^ *\(INTERCONNECT [^ ]+ u_lead_port\\\.core_ready\\\$[^ ]*\/D / {
    gsub(/\([0-9.]+::[0-9.]+\)/, "(9.0000::9.0000)")
    changed++
  }
  { print }
  END { exit changed != 1 }
' "$1" > "$2"
