# ----------------------------------------------------------------------
# handoff_compare_pin_moved.awk   One pin of the abstract a track east
# ----------------------------------------------------------------------
# expect: ^FAIL handoff_compare: rlb.lef differs from release 3.1 outside its antenna figures

$1 == "PIN" { pin = $2 }
pin != "" && pin != "VDD" && pin != "VSS" && $1 == "RECT" && !moved {
  $2 += 0.48
  $4 += 0.48
  moved = 1
}
{ print }
