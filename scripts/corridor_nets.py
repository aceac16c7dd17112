#!/usr/bin/env python3
# ----------------------------------------------------------------------
# corridor_nets.py   Routed nets across a line in the corridors
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_def(path):
    units = 1000
    masters = {}
    ports = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and current:
                    nets[current] = " ".join(text)
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                current = words[1]
            elif section == "PINS" and "DIRECTION" in words:
                ports[current] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    if current:
                        nets[current] = " ".join(text)
                    current = words[1]
                    text = [" ".join(words[2:])]
                else:
                    text.append(line.strip())
    return units, masters, ports, nets


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=(?:\bNEW\b|;|$))")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def crossings(text, cut, corridors):
    found = []
    for layer, rest in ROUTE.findall(text):
        points = []
        x = y = None
        for px, py in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 or min(y1, y2) > cut or max(y1, y2) < cut or y1 == y2:
                continue
            for name, (left, right) in corridors.items():
                if left <= x1 <= right:
                    found.append((name, layer, x1))
    return found


def build_graph(nets, masters, ports, directions):
    driver_of = {}
    inputs_of = defaultdict(list)
    for net, text in nets.items():
        for inst, pin in PIN.findall(text.split("+")[0]):
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            direction = directions.get((masters.get(inst), pin))
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            elif direction == "INPUT":
                inputs_of[inst].append(net)
    return driver_of, inputs_of


def unit_of(inst, masters, levels=1):
    name = inst.replace("\\", "")
    if masters.get(inst, "").startswith("RM_"):
        return "macro " + re.sub(r"\d+", "*", name.rsplit(".", 1)[0])
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = ".".join(parts[:levels])
    return re.sub(r"\[\d+\]", "", unit).split("$")[0]


# Repair buffers and synthesis's gates carry no unit in their names, so
# the unit is taken from the named registers and ports in the cone
# behind them, up to a few levels back.
def source_unit(net, graph, masters, levels=1, depth=8):
    driver_of, inputs_of = graph
    units = Counter()
    front = [net]
    seen = set(front)
    for _ in range(depth):
        following = []
        for current in front:
            inst, pin = driver_of.get(current, (None, None))
            if inst is None:
                continue
            if inst == "PIN":
                units["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
                continue
            unit = unit_of(inst, masters, levels)
            if unit:
                units[unit] += 1
                continue
            for upstream in inputs_of.get(inst, []):
                if upstream not in seen:
                    seen.add(upstream)
                    following.append(upstream)
        if units:
            break
        front = following
    return units.most_common(1)[0][0] if units else "unresolved"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cut", type=float, required=True, help="y of the line, um")
    parser.add_argument("--corridor", nargs=3, action="append", required=True,
                        metavar=("NAME", "X1", "X2"))
    parser.add_argument("--pitch", nargs=2, action="append", default=[], metavar=("LAYER", "UM"))
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--levels", type=int, default=1, help="name levels of the driving unit")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    units, masters, ports, nets = read_def(args.def_file)
    if not nets:
        sys.exit("FAIL no routed nets in the DEF")
    cut = round(args.cut * units)
    corridors = {name: (round(float(x1) * units), round(float(x2) * units))
                 for name, x1, x2 in args.corridor}

    graph = build_graph(nets, masters, ports, directions)
    wires = Counter()
    tracks = defaultdict(set)
    units_by_corridor = defaultdict(Counter)
    net_count = Counter()
    for net, text in nets.items():
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        found = crossings(text, cut, corridors)
        if not found:
            continue
        driver = source_unit(net, graph, masters, args.levels)
        for name in sorted({name for name, _, _ in found}):
            units_by_corridor[name][driver] += 1
            net_count[name] += 1
        for name, layer, x in found:
            wires[(name, layer)] += 1
            tracks[(name, layer)].add(x)

    pitches = {layer: float(value) for layer, value in args.pitch}
    print(f"line y {args.cut:.1f} um")
    print(f"{'corridor':10s} {'layer':8s} {'wires':>6s} {'tracks':>7s} {'use':>6s}")
    for (name, layer), count in sorted(wires.items()):
        left, right = corridors[name]
        pitch = pitches.get(layer)
        available = int((right - left) / units / pitch) if pitch else 0
        use = f"{100.0 * len(tracks[(name, layer)]) / available:5.1f}%" if available else "   n/a"
        print(f"{name:10s} {layer:8s} {count:6d} {available:7d} {use}")
    for name in sorted(corridors):
        print(f"\n{name}: {net_count[name]} nets by driving unit")
        for driver, count in units_by_corridor[name].most_common(args.top):
            print(f"  {count:6d}  {driver}")
    print(f"\nnets across the line: {sum(net_count.values())}")


if __name__ == "__main__":
    main()
