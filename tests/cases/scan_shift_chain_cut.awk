# ----------------------------------------------------------------------
# scan_shift_chain_cut.awk   Chain 0 cut at its middle flop
# ----------------------------------------------------------------------
# expect: ^FAIL chain 0:

# The middle flop of chain 0 takes a constant on its scan input
BEGIN {
  while ((getline line < chains) > 0) {
    if (line ~ /^#/)
      continue
    split(line, field, " ")
    if (field[1] == 0)
      flops[count++] = field[3]
  }
  target = flops[int(count / 2)]
  gsub(/\\/, "", target)
}

$1 ~ /^sg13g2_/ {
  name = $2
  sub(/^\\/, "", name)
  inside = (name == target)
}

inside && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
}

inside && /\);$/ {
  inside = 0
}

{ print }
