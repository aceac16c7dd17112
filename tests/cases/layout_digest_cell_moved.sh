# ----------------------------------------------------------------------
# layout_digest_cell_moved.sh   Released DEF with one cell a site east
# ----------------------------------------------------------------------
# expect: def digest differs
awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
  for (field = 1; field < NF; field++) {
    if ($field == "PLACED") { $(field + 2) += 480; done = 1; break }
  }
} { print }' "$1" > "$1.new" && ! cmp -s "$1" "$1.new" && mv "$1.new" "$1"
