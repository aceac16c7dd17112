# ----------------------------------------------------------------------
# abstract_placement_tap_off_strap.awk   One VDD tap moved off its strap
# ----------------------------------------------------------------------
# expect: ^FAIL abstract placement: VDD tap at .* has no VDD strap over it

# The first VDD tap moves 12 um north, clear of its strap and short of
# the VSS strap above it
$1 == "PIN" { pin = $2 }
pin == "VDD" && $1 == "RECT" && !moved {
  $3 += 12
  $5 += 12
  moved = 1
}
{ print }
