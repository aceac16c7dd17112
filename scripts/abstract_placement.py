# ----------------------------------------------------------------------
# abstract_placement.py   Abstract's supply taps under the chip's grid
# ----------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}


# ----------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------
# Lengths are kept in nanometres, as integers, so that every placement is
# exact on the manufacturing grid.
def nanometres(text):
    return round(float(text) * 1000)


def read_tech(path):
    with open(path) as file:
        text = file.read()
    layer = re.search(r"^LAYER TopVia2\s*$(.*?)^END TopVia2", text, re.S | re.M)
    if not layer:
        raise ValueError(f"{path}: no layer TopVia2")
    width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", layer.group(1), re.M)
    below = re.search(r"^\s*ENCLOSURE\s+BELOW\s+([0-9.]+)\s+([0-9.]+)\s*;", layer.group(1), re.M)
    above = re.search(r"^\s*ENCLOSURE\s+ABOVE\s+([0-9.]+)\s+([0-9.]+)\s*;", layer.group(1), re.M)
    grid = re.search(r"^MANUFACTURINGGRID\s+([0-9.]+)\s*;", text, re.M)
    if not (width and below and above and grid):
        raise ValueError(f"{path}: TopVia2 width, enclosures or the manufacturing grid missing")
    return {
        "cut": nanometres(width.group(1)),
        "below": max(nanometres(value) for value in below.groups()),
        "above": max(nanometres(value) for value in above.groups()),
        "grid": nanometres(grid.group(1)),
    }


def read_abstract(path, macro_name):
    with open(path) as file:
        lines = file.read().split("\n")
    size, taps, obstructed = None, [], set()
    in_macro = False
    pin, use, layer, section = None, None, None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", macro_name]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[:2] == ["END", macro_name]:
            break
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin, use, section = words[1], None, "pin"
        elif words[0] == "USE" and section == "pin":
            use = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            if section == "obs":
                obstructed.add(layer)
        elif words[0] == "RECT" and section == "pin" and use in SUPPLIES:
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed RECT")
            if layer != "TopMetal1":
                raise ValueError(f"{path}:{number}: {pin} has a shape on {layer}")
            x1, y1, x2, y2 = (nanometres(value) for value in words[1:])
            taps.append({"pin": pin, "net": SUPPLIES[use], "box": (x1, y1, x2, y2)})
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            section = None
    if not in_macro:
        raise ValueError(f"{path}: no macro {macro_name}")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    for tap in taps:
        if tap["pin"] != tap["net"]:
            raise ValueError(f"{path}: supply pin {tap['pin']} is not named VDD or VSS after its use")
    return size, taps, obstructed


# ----------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------
# TopMetal2 straps run east-west across the chip, VSS and VDD alternating
# half a pitch apart, a VSS strap's centre at vss_origin. Each strap is
# returned as its net and its south and north edges.
def straps_near(y1, y2, grid):
    pitch, width, origin = grid["pitch"], grid["width"], grid["vss_origin"]
    found = []
    for net, first in (("VSS", origin), ("VDD", origin + pitch // 2)):
        index = (y1 - width - first) // pitch
        while first + index * pitch - width // 2 <= y2 + width:
            centre = first + index * pitch
            found.append((net, centre - width // 2, centre + width // 2))
            index += 1
    return found


def check_placement(taps, x, y, grid, via):
    problems = []
    for tap in taps:
        x1, y1, x2, y2 = tap["box"]
        x1, y1, x2, y2 = x1 + x, y1 + y, x2 + x, y2 + y
        bx, by = tap["box"][0] + tap["box"][2], tap["box"][1] + tap["box"][3]
        where = f"{tap['net']} tap at ({bx / 2000:g}, {by / 2000:g})"
        room = False
        for net, south, north in straps_near(y1, y2, grid):
            touches = south <= y2 and north >= y1
            if net != tap["net"] and touches:
                problems.append(f"{where} touches a {net} strap at y {(south - y) / 1000:g} to {(north - y) / 1000:g}"
                                " in block coordinates")
            elif net == tap["net"]:
                # Room for one cut inside both enclosures
                low = max(y1 + via["below"], south + via["above"])
                high = min(y2 - via["below"], north - via["above"])
                wide = (x2 - x1) - 2 * via["below"]
                if high - low >= via["cut"] and wide >= via["cut"]:
                    room = True
        if not room:
            problems.append(f"{where} has no {tap['net']} strap over it with room for a TopVia2")
    return problems


# ----------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="rlb")
    parser.add_argument("--strap-width", required=True)
    parser.add_argument("--strap-pitch", required=True)
    parser.add_argument("--vss-offset", required=True)
    parser.add_argument("--taps-per-net", type=int, default=5)
    parser.add_argument("--pitches", type=int, default=4)
    args = parser.parse_args()
    label = "abstract placement"

    try:
        via = read_tech(args.tech_lef)
        (width, height), taps, obstructed = read_abstract(args.lef, args.macro)
        grid = {
            "width": nanometres(args.strap_width),
            "pitch": nanometres(args.strap_pitch),
            "offset": nanometres(args.vss_offset),
        }
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: could not be read: {error}")
        return 1

    problems = []
    for net in ("VDD", "VSS"):
        count = sum(1 for tap in taps if tap["net"] == net)
        if count != args.taps_per_net:
            problems.append(f"{net} has {count} taps, not {args.taps_per_net}")
    if "TopMetal2" in obstructed or "TopVia2" in obstructed:
        problems.append("the abstract obstructs TopMetal2 or TopVia2")

    # The chip's grid may start anywhere: a VSS strap centre at an odd
    # place, the block's south edge vss_offset below it and then whole
    # pitches up. Any x on the manufacturing grid, across the block's width.
    vss_origin = 1237 * via["grid"]
    grid["vss_origin"] = vss_origin
    columns = [0, via["grid"], 997 * via["grid"], width // 3 // via["grid"] * via["grid"],
               width // via["grid"] * via["grid"], 3 * width // via["grid"] * via["grid"]]
    rows = [vss_origin - grid["offset"] + step * grid["pitch"] for step in range(args.pitches)]
    for y in rows:
        if y % via["grid"]:
            problems.append(f"placement y {y / 1000:g} is off the manufacturing grid")
        for x in columns:
            problems += check_placement(taps, x, y, grid, via)

    placements = len(rows) * len(columns)
    counts = {}
    for problem in problems:
        counts[problem] = counts.get(problem, 0) + 1
    for problem, count in counts.items():
        print(f"FAIL {label}: {problem}" + (f" (at {count} of {placements} placements)" if count > 1 else ""))
    if problems:
        print(f"FAIL {label}: {len(counts)} problems over {placements} placements")
        return 1
    print(f"PASS {label}: {len(taps)} taps each under a strap of its own net with room for a TopVia2"
          f" ({via['cut'] / 1000:g} um cut, {via['below'] / 1000:g} and {via['above'] / 1000:g} um enclosures)"
          f" and clear of the other net, at {placements} placements"
          f" ({len(columns)} x positions, {len(rows)} strap pitches)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
