# ----------------------------------------------------------------------
# spef_compare.py   Net-by-net comparison of two SPEFs with routed lengths
# ----------------------------------------------------------------------

import argparse
import csv
import re

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--compare", nargs="*", default=[], metavar="LABEL=SPEF")
parser.add_argument("--layer-rc", nargs="*", default=[], metavar="LABEL=TCL")
parser.add_argument("--min-length", type=float, default=200.0)
parser.add_argument("--nets", default=".", help="regular expression that the nets' names must match")
parser.add_argument("--csv")
arguments = parser.parse_args()

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


# ----------------------------------------------------------------------
# Routed length by layer and vias by cut layer, from the DEF
# ----------------------------------------------------------------------
def read_routes(path):
    routes = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("NETS "):
                break
        net = None
        point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
        for line in stream:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                routes[net] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
                continue
            if net is None or words[0] not in ("+", "NEW") or len(words) < 3:
                continue
            if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "NOSHIELD"):
                continue
            layer = words[2] if words[0] == "+" else words[1]
            if layer not in routes[net]["length"]:
                continue
            points = point.findall(line)
            if len(points) >= 2 and "RECT" not in line:
                x0, y0 = points[0]
                for x1, y1 in points[1:]:
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    routes[net]["length"][layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / unit
                    x0, y0 = x1, y1
            tail = line.rstrip(" ;\n").split()[-1]
            cut = re.match(r"(Via\d|TopVia\d)", tail)
            if cut and cut.group(1) in routes[net]["vias"]:
                routes[net]["vias"][cut.group(1)] += 1
    return routes


# ----------------------------------------------------------------------
# Total capacitance (pF) and resistance (ohm) of each net, from a SPEF
# ----------------------------------------------------------------------
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    cap_units = {"PF": 1.0, "FF": 1e-3}
    res_units = {"OHM": 1.0, "KOHM": 1e3}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * cap_units[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * res_units[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"cap": float(words[2]) * cap_scale, "coupling": 0.0, "res": 0.0}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*RES" and len(words) == 4:
                net["res"] += float(words[3]) * res_scale
            elif net is not None and section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3]) * cap_scale
    return nets


# ----------------------------------------------------------------------
# Layer RC of an OpenROAD script: per um, in kohm and pF
# ----------------------------------------------------------------------
def read_layer_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+(.*)", line)
        if not match or "-corner" in line and "-corner slow" not in line:
            continue
        options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(1)))
        name = options.get("layer") or options.get("via")
        values[name] = (float(options.get("resistance", 0)), float(options.get("capacitance", 0)))
    return values


def estimate(route, layer_rc):
    res = sum(length * layer_rc.get(layer, (0, 0))[0] for layer, length in route["length"].items()) * 1e3
    res += sum(count * layer_rc.get(cut, (0, 0))[0] for cut, count in route["vias"].items()) * 1e3
    cap = sum(length * layer_rc.get(layer, (0, 0))[1] for layer, length in route["length"].items())
    return {"cap": cap, "res": res, "coupling": 0.0}


def spread(values):
    values = numpy.array(values)
    return "median %.3f  mean %.3f  p5 %.3f  p95 %.3f" % (
        numpy.median(values), values.mean(), numpy.percentile(values, 5), numpy.percentile(values, 95))


routes = read_routes(arguments.def_file)
reference = read_spef(arguments.reference)
sources = {}
for item in arguments.compare:
    label, path = item.split("=", 1)
    sources[label] = read_spef(path)
layer_rcs = {}
for item in arguments.layer_rc:
    label, path = item.split("=", 1)
    layer_rcs[label] = read_layer_rc(path)
    sources[label] = {net: estimate(route, layer_rcs[label]) for net, route in routes.items()}

total = {net: sum(route["length"].values()) for net, route in routes.items()}
long_nets = sorted(net for net in reference if net in routes and total[net] >= arguments.min_length
                   and re.search(arguments.nets, net))
print("nets: %d in the reference, %d routed, %d of %.0f um or more" % (
    len(reference), len(routes), len(long_nets), arguments.min_length))

# ----------------------------------------------------------------------
# Ratios to the reference over the long nets
# ----------------------------------------------------------------------
print("\nratio to the reference on the long nets")
for label, nets in sources.items():
    common = [net for net in long_nets if net in nets]
    for quantity in ("cap", "res"):
        ratios = [nets[net][quantity] / reference[net][quantity] for net in common if reference[net][quantity] > 0]
        print("  %-12s %-3s %5d nets  %s" % (label, quantity, len(ratios), spread(ratios)))

# Nets that run mostly on one layer, per um
print("\nper um on nets with 80% of their length on one layer (fF/um, ohm/um)")
print("  %-9s %6s %9s %9s" % ("layer", "nets", "cap", "res") + "".join(" %13s" % label for label in sources))
for layer in LAYERS:
    group = [net for net in long_nets if routes[net]["length"][layer] >= 0.8 * total[net]]
    if len(group) < 5:
        continue
    length = sum(total[net] for net in group)
    line = "  %-9s %6d %9.4f %9.3f" % (layer, len(group), sum(reference[net]["cap"] for net in group) / length * 1e3,
                                     sum(reference[net]["res"] for net in group) / length)
    for label, nets in sources.items():
        line += " %6.4f/%6.3f" % (sum(nets[net]["cap"] for net in group if net in nets) / length * 1e3,
                                  sum(nets[net]["res"] for net in group if net in nets) / length)
    print(line)

# ----------------------------------------------------------------------
# Least-squares layer RC of the reference
# ----------------------------------------------------------------------
# Capacitance per um of each layer, and resistance per um of each layer
# and per via of each cut layer, fitted over the long nets
used_layers = [layer for layer in LAYERS if sum(routes[net]["length"][layer] for net in long_nets) > 1000]
used_cuts = [cut for cut in CUTS if sum(routes[net]["vias"][cut] for net in long_nets) > 100]
lengths = numpy.array([[routes[net]["length"][layer] for layer in used_layers] for net in long_nets])
vias = numpy.array([[routes[net]["vias"][cut] for cut in used_cuts] for net in long_nets])
caps = numpy.array([reference[net]["cap"] for net in long_nets])
resistances = numpy.array([reference[net]["res"] for net in long_nets])

cap_fit = numpy.linalg.lstsq(lengths, caps, rcond=None)[0]
res_fit = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistances, rcond=None)[0]
cap_error = numpy.abs(lengths @ cap_fit / caps - 1)
res_error = numpy.abs(numpy.hstack([lengths, vias]) @ res_fit / resistances - 1)
print("\nfit to the reference: capacitance within %.1f%% on half the nets, %.1f%% on 95%%;"
      " resistance %.1f%% and %.1f%%" % (100 * numpy.median(cap_error), 100 * numpy.percentile(cap_error, 95),
                                         100 * numpy.median(res_error), 100 * numpy.percentile(res_error, 95)))
print("  %-9s %12s %12s" % ("layer", "kohm/um", "pF/um") + "".join(" %21s" % label for label in layer_rcs))
for index, layer in enumerate(used_layers):
    line = "  %-9s %12.5E %12.5E" % (layer, res_fit[index] / 1e3, cap_fit[index])
    for values in layer_rcs.values():
        line += " %10.3E %10.3E" % values.get(layer, (0, 0))
    print(line)
for index, cut in enumerate(used_cuts):
    line = "  %-9s %12.5E %12s" % (cut, res_fit[len(used_layers) + index] / 1e3, "")
    for values in layer_rcs.values():
        line += " %10.3E %10s" % (values.get(cut, (0, 0))[0], "")
    print(line)
mean_length = lengths.sum(axis=0) / lengths.sum()
print("  length share: " + "  ".join("%s %.2f" % pair for pair in zip(used_layers, mean_length)))
print("  per um of all long nets: %.5E kohm/um, %.5E pF/um" % (
    resistances.sum() / lengths.sum() / 1e3, caps.sum() / lengths.sum()))

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------
if arguments.csv:
    with open(arguments.csv, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["net", "length_um"] + ["%s_um" % layer for layer in LAYERS] + ["vias", "ref_cap_ff", "ref_res_ohm"]
                       + [f"{label}_{quantity}" for label in sources for quantity in ("cap_ff", "res_ohm")])
        for net in long_nets:
            row = [net, "%.1f" % total[net]] + ["%.1f" % routes[net]["length"][layer] for layer in LAYERS]
            row += [sum(routes[net]["vias"].values()), "%.2f" % (reference[net]["cap"] * 1e3), "%.1f" % reference[net]["res"]]
            for nets in sources.values():
                value = nets.get(net)
                row += ["%.2f" % (value["cap"] * 1e3), "%.1f" % value["res"]] if value else ["", ""]
            table.writerow(row)
