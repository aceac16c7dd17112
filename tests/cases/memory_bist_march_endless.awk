# ----------------------------------------------------------------------
# memory_bist_march_endless.awk   March element counter without its bit 2
# ----------------------------------------------------------------------
# expect: ^FAIL time-out: BIST not done

# The data input of the element counter's bit 2 is tied low, so element
# 3 is followed by element 0 again and the march never ends
$1 ~ /^sg13g2_sdfrbpq/ && $2 ~ /^\\u_bist\.element\[2\]/ {
  inside = 1
}

inside {
  sub(/\.D\([^)]*\)/, ".D(1'b0)")
}

inside && /\);$/ {
  inside = 0
}

{ print }
