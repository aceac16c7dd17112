#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py   Macro pin energy by access from the activity dump
# ----------------------------------------------------------------------

import argparse
import re
import sys

MACRO = re.compile(r"^u_(log|index)\..*\.u_macro$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
def liberty_groups(text):
    """Nested groups of a Liberty file as (name, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);?|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip().strip('"')
    return root


def pin_energies(path):
    """Cell name and, per pin, a list of (when, rise pJ, fall pJ)."""
    with open(path) as file:
        root = liberty_groups(file.read())
    cells = [group for group in root[3][0][3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    energies = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                for power in (item for item in child[3] if item[0] == "internal_power"):
                    values = {}
                    for table in power[3]:
                        if table[0] in ("rise_power", "fall_power"):
                            numbers = table[2].get("values", "0").replace('"', "").split(",")
                            if len(numbers) != 1:
                                fail(f"{path}: table of {child[1]} is not scalar")
                            values[table[0]] = float(numbers[0])
                    energies.setdefault(child[1], []).append(
                        (power[2].get("when", ""), values.get("rise_power", 0.0), values.get("fall_power", 0.0)))
            elif child[0] == "bus":
                walk(child)

    walk(cell)
    return cell[1], energies


def when_function(expression):
    if not expression:
        return lambda value: True
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    code = compile(python.strip(), expression, "eval")
    names = set(re.findall(r"[A-Z_][A-Z0-9_]*", expression))
    return lambda value: eval(code, {}, {name: value(name) for name in names})


# ----------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------
def read_header(file, scope):
    """Codes and widths of every pin of every macro under scope."""
    path = []
    pins = {}
    for raw in file:
        line = raw.decode("ascii", "replace").strip()
        if line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            words = line.split()
            where = ".".join(path)
            if where.startswith(scope + "."):
                instance = where[len(scope) + 1:]
                if MACRO.match(instance):
                    pins.setdefault(instance, {})[words[4]] = (words[3], int(words[2]))
        elif line.startswith("$enddefinitions"):
            return pins
    fail("no $enddefinitions in the dump")


def to_int(value):
    value = value.lower()
    if "x" in value or "z" in value:
        return None
    return int(value, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = dict(pin_energies(path) for path in args.lib)

    try:
        file = open(args.vcd, "rb")
    except OSError as error:
        fail(f"no dump: {error}")
    pins = read_header(file, args.scope.replace("/", "."))
    if not pins:
        fail(f"no macro under {args.scope} in the dump")

    # Pins with energies, and the code of each pin that a condition reads
    watch = {}
    macros = {}
    for instance, instance_pins in sorted(pins.items()):
        cell = "RM_IHPSG13_2P_512x32_c2_bm_bist" if "u_index" in instance else "RM_IHPSG13_1P_512x64_c2_bm_bist"
        if cell not in cells:
            fail(f"no library for {cell}")
        macro = {"cell": cell, "energy": {}, "edges": {}}
        for pin, arcs in cells[cell].items():
            name = re.sub(r"\[.*", "", pin)
            if name not in instance_pins:
                fail(f"{instance}/{name} is not in the dump")
            code, width = instance_pins[name]
            arcs = [(when_function(when), rise, fall) for when, rise, fall in arcs]
            watch.setdefault(code, []).append((instance, name, width, arcs))
        macro["codes"] = {name: code for name, (code, width) in instance_pins.items()}
        macros[instance] = macro
    track = {code for macro in macros.values() for code in macro["codes"].values()}

    value = {}
    before = {}
    end_time = 0

    def bit(code):
        return value.get(code, "x") == "1"

    def settle():
        """Energy of every watched pin that changed in the step just ended."""
        for code, old in before.items():
            if code not in watch:
                continue
            new = value[code]
            for instance, name, width, arcs in watch[code]:
                macro = macros[instance]
                codes = macro["codes"]

                def old_value(pin):
                    pin_code = codes[pin]
                    return before.get(pin_code, value.get(pin_code, "x")) == "1"

                if width == 1:
                    rises = int(old == "0" and new == "1")
                    falls = int(old == "1" and new == "0")
                else:
                    old_int, new_int = to_int(old), to_int(new)
                    if old_int is None or new_int is None:
                        continue
                    rises = bin(new_int & ~old_int).count("1")
                    falls = bin(old_int & ~new_int).count("1")
                if not rises and not falls:
                    continue
                port = name[0]
                enable = f"{port}_BIST_MEN" if "_BIST_" in name else f"{port}_MEN"
                if name.endswith("CLK") and rises:
                    men, wen, ren = (old_value(f"{port}{part}") for part in
                                     (("_BIST_MEN", "_BIST_WEN", "_BIST_REN") if "_BIST_" in name
                                      else ("_MEN", "_WEN", "_REN")))
                    kind = "idle" if not men else "write" if wen and not ren else \
                        "read" if ren and not wen else "read_write" if wen else "enabled_no_access"
                    key = f"{name} {kind}"
                elif name.endswith("CLK"):
                    key = f"{name} fall"
                else:
                    key = f"inputs {'active' if old_value(enable) else 'idle'}"
                energy = 0.0
                for when, rise, fall in arcs:
                    if when(old_value):
                        energy += rises * rise + falls * fall
                macro["energy"][key] = macro["energy"].get(key, 0.0) + energy
                if name.endswith("CLK"):
                    macro["edges"][key] = macro["edges"].get(key, 0) + rises + falls
        before.clear()

    for raw in file:
        if raw[0] == 35:
            settle()
            end_time = int(raw[1:])
            continue
        if raw[0] in (98, 66):
            text, code = raw.decode().split()
            text = text[1:]
        elif raw[0] in (48, 49, 120, 122, 88, 90):
            text, code = chr(raw[0]).lower(), raw[1:].decode().strip()
        else:
            continue
        if code in track:
            if code not in before:
                before[code] = value.get(code, "x")
            value[code] = text
    settle()
    file.close()
    if end_time <= 0:
        fail("the dump has no time")

    # Energies in pJ over the dump's time in ps give W directly
    seconds = end_time * 1e-12
    with open(args.out, "w") as out:
        out.write(f"set macro_dump_seconds {seconds}\n")
        for instance, macro in sorted(macros.items()):
            power = {key: energy * 1e-12 / seconds for key, energy in sorted(macro["energy"].items())}
            pairs = " ".join(f"{{{key}}} {value:.6e}" for key, value in power.items())
            edges = " ".join(f"{{{key}}} {value}" for key, value in sorted(macro["edges"].items()))
            out.write(f"dict set macro_pin_power {{{instance}}} {{{pairs}}}\n")
            out.write(f"dict set macro_edges {{{instance}}} {{{edges}}}\n")
    print(f"macro pin energies of {len(macros)} macros over {seconds * 1e6:.2f} us")


if __name__ == "__main__":
    main()
