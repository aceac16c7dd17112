# ----------------------------------------------------------------------
# fatal_refusal_flush_gate_open.awk   Flush request gate held open
# ----------------------------------------------------------------------
# expect: ^FAIL FLUSH_BUSY is 1 after CTRL 1 with FATAL 2

# The FATAL term of the flush request register's data input is held at
# the value that lets the request through, so a CTRL write is taken
# whatever FATAL reads. Synthesis shares the term with the drain, so only
# its input pin in the register's own cone is tied: the first pin, going
# back from the register, whose net comes through buffers from a cell
# that reads a FATAL bit. The pin takes the non-controlling value of its
# AND or OR gate.
function pin_net(text, pin) {
  if (!match(text, "\\." pin "\\([^()]*\\)"))
    return ""
  return substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
}

function output_of(name,    net) {
  net = pin_net(texts[name], "Y")
  if (net == "")
    net = pin_net(texts[name], "X")
  return net
}

# Driver of a net, looking through buffers
function source(net,    cell) {
  cell = driver[net]
  while (cells[cell] ~ /_buf_/)
    cell = driver[pin_net(texts[cell], "A")]
  return cell
}

# Net that drives a net, looking back through buffers
function through_buffers(net,    cell) {
  cell = driver[net]
  while (cells[cell] ~ /_buf_/) {
    net = pin_net(texts[cell], "A")
    cell = driver[net]
  }
  return net
}

# A FATAL bit at an input, directly or through a rebuffer of synthesis
function reads_fatal(name,    pins, k, net) {
  if (texts[name] ~ /\(\\u_drain\.fatal\[[01]\] \)/)
    return 1
  split("A B C D A1 A2 B1 B_N", pins, " ")
  for (k = 1; k <= 8; k++) {
    net = pin_net(texts[name], pins[k])
    if (net != "" && through_buffers(net) ~ /^\\u_drain\.fatal\[[01]\] ?$/)
      return 1
  }
  return 0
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
      output = output_of(name)
      if (output != "")
        driver[output] = name
      text = ""
    }
  }
  close(ARGV[1])

  register = "\\u_regs.flush_request$_DFF_PP0_"
  queue[1] = driver[pin_net(texts[register], "D")]
  count = 1
  for (i = 1; i <= count && gate == "" && i < 64; i++) {
    name = queue[i]
    if (cells[name] !~ /_(and|nand|or|nor)[234]/)
      continue
    # An inverted input (A_N, B_N) takes the opposite value
    split("A B C D A_N B_N", inputs, " ")
    for (k = 1; k <= 6 && gate == ""; k++) {
      net = pin_net(texts[name], inputs[k])
      if (net == "")
        continue
      if (reads_fatal(source(net))) {
        gate = name
        gate_pin = inputs[k]
        gate_value = ((cells[name] ~ /_n?and/) != (gate_pin ~ /_N$/)) ? "1'b1" : "1'b0"
      } else if (cells[source(net)] !~ /_sdf/) {
        queue[++count] = source(net)
      }
    }
  }
  if (gate == "") {
    print "no FATAL term in the cone of " register > "/dev/stderr"
    exit 1
  }
}

$1 ~ /^sg13g2_/ {
  inside = ($2 == gate)
}

inside {
  sub("\\." gate_pin "\\([^()]*\\)", "." gate_pin "(" gate_value ")")
}

inside && /\);$/ {
  inside = 0
}

{ print }
