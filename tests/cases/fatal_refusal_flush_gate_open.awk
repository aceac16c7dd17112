# ----------------------------------------------------------------------
# fatal_refusal_flush_gate_open.awk   Flush request gate held open
# ----------------------------------------------------------------------
# expect: ^FAIL FLUSH_BUSY is 1 after CTRL 1 with FATAL 2

# The NAND2 in front of the flush request register takes a constant 1 in
# place of the buffered NOR2 of the FATAL bits, so a CTRL write is taken
# whatever FATAL reads. Spare cell and net names change from one build to
# the next, so the gate is traced back from the register through its
# inverter.
function pin_net(text, pin) {
  if (!match(text, "\\." pin "\\([^()]*\\)"))
    return ""
  return substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
}

BEGIN {
  while ((getline line < ARGV[1]) > 0) {
    if (line ~ /^ sg13g2_/) {
      split(line, word, " ")
      cell = word[1]
      name = word[2]
      text = line
    } else if (text != "")
      text = text line
    if (text != "" && line ~ /\);$/) {
      cells[name] = cell
      texts[name] = text
      output = pin_net(text, "Y")
      if (output == "")
        output = pin_net(text, "X")
      if (output != "")
        driver[output] = name
      text = ""
    }
  }
  close(ARGV[1])

  register = "\\u_regs.flush_request$_DFF_PP0_"
  inverter = driver[pin_net(texts[register], "D")]
  gate     = driver[pin_net(texts[inverter], "A")]
  split("A B", inputs, " ")
  for (i in inputs) {
    buffer = driver[pin_net(texts[gate], inputs[i])]
    nor    = driver[pin_net(texts[buffer], "A")]
    if (cells[nor] ~ /nor2/ && texts[nor] ~ /u_drain\.fatal\[0\]/ && texts[nor] ~ /u_drain\.fatal\[1\]/)
      gate_pin = inputs[i]
  }
  if (cells[inverter] !~ /_inv_/ || cells[gate] !~ /_nand2_/ || gate_pin == "") {
    print "no FATAL gate in front of " register > "/dev/stderr"
    exit 1
  }
}

$1 ~ /^sg13g2_/ {
  inside = ($2 == gate)
}

inside {
  sub("\\." gate_pin "\\([^()]*\\)", "." gate_pin "(1'b1)")
}

inside && /\);$/ {
  inside = 0
}

{ print }
