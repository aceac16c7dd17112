# ----------------------------------------------------------------------
# memory_bist_revision_flipped.awk   Revision bit 1 on its other tie cell
# ----------------------------------------------------------------------
# expect: FAIL ID reads 524c42[0-9a-f]{2}, not [0-9a-f]{8}$

# The nets of bit 1's tie-high and tie-low cells change places
function net_of(line) {
  match(line, /\(\.L_(HI|LO)\([^)]*\)\)/)
  return substr(line, RSTART + 7, RLENGTH - 9)
}
/u_revision\.bit_\[1\]\.rev_(hi|lo) / {
  if (held == "") {
    held = $0
    next
  }
  first  = net_of(held)
  second = net_of($0)
  sub(/\(\.L_(HI|LO)\([^)]*\)\)/, "(.L_" (held ~ /rev_hi/ ? "HI" : "LO") "(" second "))", held)
  sub(/\(\.L_(HI|LO)\([^)]*\)\)/, "(.L_" ($0 ~ /rev_hi/ ? "HI" : "LO") "(" first "))")
  print held
  held = ""
}
{ print }
