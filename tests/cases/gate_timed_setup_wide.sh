# ----------------------------------------------------------------------
# gate_timed_setup_wide.sh   Setup limit of the lead ready register at 8 ns
# ----------------------------------------------------------------------
# expect: ^FAIL gate_timed slow reset_state .*timing-check violations not explained.*u_lead_port\.core_ready
# corner: slow
# run: reset_state

# The setup limits of the data pin of the lead port's ready register
# become 8 ns, so the rise of its input after the index clear violates
# them, in a cycle that no reset, synchronizer or power-up explains.
awk '
  /^ *\(INSTANCE / { inside = ($0 ~ /\(INSTANCE u_lead_port\\\.core_ready\\\$[^ ]*\)/) }
  inside && /\(SETUP \((pos|neg)edge D\) / { gsub(/\([-0-9.]+::[-0-9.]+\)/, "(8.0000::8.0000)"); changed++ }
  { print }
  END { exit changed != 2 }
' "$1" > "$2"
