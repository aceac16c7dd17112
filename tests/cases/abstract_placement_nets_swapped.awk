# ----------------------------------------------------------------------
# abstract_placement_nets_swapped.awk   VDD and VSS taps swapped
# ----------------------------------------------------------------------
# expect: ^FAIL abstract placement: VSS tap at .* touches a VDD strap

$1 == "PIN" && $2 == "VDD"    { $2 = "VSS"; print; next }
$1 == "PIN" && $2 == "VSS"    { $2 = "VDD"; print; next }
$1 == "END" && $2 == "VDD"    { $2 = "VSS"; print; next }
$1 == "END" && $2 == "VSS"    { $2 = "VDD"; print; next }
$1 == "USE" && $2 == "POWER"  { $2 = "GROUND"; print; next }
$1 == "USE" && $2 == "GROUND" { $2 = "POWER"; print; next }
{ print }
