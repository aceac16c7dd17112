# ----------------------------------------------------------------------
# reset_state_output_held_x.awk   m_axi_bready flop that never resets
# ----------------------------------------------------------------------
# expect: ^FAIL m_axi_bready unknown

# Its reset is tied off and its output fed back to its data input, so
# it holds the X it starts with
$1 ~ /^sg13g2_sdfrbpq/ && $2 ~ /m_axi_bready/ {
  inside = 1
  match($0, /\.Q\([^)]*\)/)
  output_net = substr($0, RSTART + 3, RLENGTH - 4)
}

inside {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  sub(/\.D\([^)]*\)/, ".D(" output_net ")")
}

inside && /\);$/ {
  inside = 0
}

{ print }
