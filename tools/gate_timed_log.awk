# ----------------------------------------------------------------------
# gate_timed_log.awk   poppy's SDF and timing-check reports, restated
# ----------------------------------------------------------------------
# part=annotation reads a run's log and prints one line for each count of
# the annotation summary ([sdf]) and of the timing-check summary ([tchk]),
# then a FAIL line for each count that is short. part=violations reads
# the file of -tchk_report and prints its rows with the instance taken
# relative to scope.

# The numbers in the first match of pattern, from 1 on in list
function numbers(text, pattern, list,    found) {
  delete list
  if (!match(text, pattern))
    return 0
  found = substr(text, RSTART, RLENGTH)
  gsub(/[^0-9]+/, " ", found)
  return split(found, list)
}

function fail(text) {
  print "FAIL annotation: " text
  failed = 1
}

part == "annotation" && /^\[sdf\] / {
  summaries++
  numbers($0, "cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch", cells)
  numbers($0, "IOPATH [0-9]+ \\([0-9]+ applied", paths)
  numbers($0, "INTERCONNECT/PORT [0-9]+ \\([0-9]+ applied, [0-9]+ unresolved", wires)
  numbers($0, "TIMINGCHECK [0-9]+ \\([0-9]+ applied", checks)
  numbers($0, "parse errors [0-9]+", parse)
  numbers($0, "skipped constructs [0-9]+", skipped)
  numbers($0, "[0-9]+ infeasible", infeasible)
  numbers($0, "macro shells: [0-9]+/[0-9]+ matched", shells)
  numbers($0, "coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \\([0-9]+ partial, [0-9]+ not", cover)
  printf "annotation cells %d of %d, %d not found, %d of another type\n", cells[1], cells[2], cells[3], cells[4]
  printf "annotation cell paths %d of %d\n", paths[2], paths[1]
  printf "annotation wires %d of %d, %d unresolved\n", wires[2], wires[1], wires[3]
  printf "annotation timing checks %d of %d\n", checks[2], checks[1]
  printf "annotation macros %d of %d\n", shells[1], shells[2]
  if (1 in cover)
    printf "annotation instances %d of %d complete, %d partial, %d without\n", cover[1], cover[2], cover[3], cover[4]
  else
    print "annotation instances all complete"
  printf "annotation parse errors %d, skipped %d, infeasible negative checks %d\n", parse[1], skipped[1], infeasible[1]
  if (!(1 in cells) || cells[1] == 0 || cells[1] != cells[2] || cells[3] != 0 || cells[4] != 0)
    fail("cells " cells[1] " of " cells[2] " matched, " cells[3] " not found, " cells[4] " of another type")
  if (!(1 in paths) || paths[1] == 0 || paths[1] != paths[2])
    fail("cell paths " paths[2] " of " paths[1] " applied")
  if (!(1 in wires) || wires[1] == 0 || wires[1] != wires[2] || wires[3] != 0)
    fail("wires " wires[2] " of " wires[1] " applied, " wires[3] " unresolved")
  if (!(1 in checks) || checks[1] == 0 || checks[1] != checks[2])
    fail("timing checks " checks[2] " of " checks[1] " applied")
  if (!(1 in shells) || shells[1] != shells[2] || shells[1] != macros)
    fail("macros " shells[1] " of " shells[2] " matched, " macros " expected")
  if ((1 in cover) && (cover[3] != 0 || cover[4] != 0))
    fail(cover[4] " instances without delays, " cover[3] " partly annotated")
  if (!(1 in parse) || parse[1] != 0 || skipped[1] != 0 || infeasible[1] != 0)
    fail(parse[1] " parse errors, " skipped[1] " constructs skipped, " infeasible[1] " infeasible negative checks")
}

part == "annotation" && /^\[tchk\] timing checks / {
  tchk++
  if ($0 ~ /notifier x-injection ON/)
    print "timing checks on, a violation makes its register unknown"
  else
    fail("timing checks do not make a violating register unknown: " $0)
  numbers($0, "[0-9]+ violation\\(s\\)", seen)
  printf "timing checks reported %d violations\n", seen[1]
}

part == "annotation" && /^poppy: (error|warning)/ && /[Ss][Dd][Ff]|annotat/ {
  fail($0)
}

END {
  if (part != "annotation")
    exit 0
  if (summaries != 1)
    fail(summaries + 0 " annotation summaries in the log, not one")
  if (tchk != 1)
    fail(tchk + 0 " timing-check summaries in the log, not one")
  exit failed
}

part == "violations" && FNR == 1 {
  next
}

part == "violations" {
  instance = $2
  if (index(instance, scope ".") == 1)
    instance = substr(instance, length(scope) + 2)
  check = $4
  sub(/^\$/, "", check)
  printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n", $1, instance, $3, check, $5, $6, $8
}
