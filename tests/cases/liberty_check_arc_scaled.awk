# ----------------------------------------------------------------------
# liberty_check_arc_scaled.awk   One setup table of the model 10% larger
# ----------------------------------------------------------------------
# expect: ^FAIL liberty slow: core_lead_valid: setup rise to clk: model

# The rise table of core_lead_valid's setup arc, scaled by 1.1
/pin\("/ { in_pin = ($0 ~ /pin\("core_lead_valid"\)/) }
in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
in_setup && /rise_constraint\(/ { in_table = 1 }
in_table {
  line = ""
  rest = $0
  while (match(rest, /-?[0-9]+\.[0-9]+(e-?[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", 1.1 * substr(rest, RSTART, RLENGTH))
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
  if ($0 ~ /\);/) {
    in_table = 0
    in_setup = 0
  }
}
{ print }
