# ----------------------------------------------------------------------
# liberty_check.py   Timing model against the block's own port timing
# ----------------------------------------------------------------------

import argparse
import bisect
import re
import sys


# ----------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_quotes(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
        if opening:
            group = Group(opening.group(1), [strip_quotes(arg.strip()) for arg in split_args(opening.group(2))])
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = strip_quotes(simple.group(2))
        elif complex_:
            stack[-1].attributes.setdefault(complex_.group(1), []).append(
                [strip_quotes(arg.strip()) for arg in split_args(complex_.group(2))])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:60]}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def split_args(text):
    args, depth, current, quoted = [], 0, "", False
    for char in text:
        if char == '"':
            quoted = not quoted
        if char == "," and not quoted and depth == 0:
            args.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        args.append(current)
    return args


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


# ----------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------
# Linear between the points and beyond the ends, as the timer reads them
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, conditions):
    template = templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
    variables, axes = [], []
    for position in (1, 2):
        variable = template.attributes.get(f"variable_{position}") if template else None
        if variable is None:
            break
        own = table.attributes.get(f"index_{position}") or template.attributes.get(f"index_{position}")
        variables.append(variable)
        axes.append(numbers(own[0][0]))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    for variable in variables:
        if variable not in conditions:
            raise ValueError(f"no condition for {variable}")
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        flat = [value for row in rows for value in row]
        return interpolate(axes[0], flat, conditions[variables[0]])
    column = [interpolate(axes[1], row, conditions[variables[1]]) for row in rows]
    return interpolate(axes[0], column, conditions[variables[0]])


# ----------------------------------------------------------------------
# Model figures
# ----------------------------------------------------------------------
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def model_figures(library, cell_name, early, late, load):
    templates = {group.args[0]: group for group in library.named("lu_table_template")}
    cells = [cell for cell in library.named("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = list(cells[0].named("pin"))
    for bus in cells[0].named("bus"):
        pins += bus.named("pin")
    ports, figures, problems = {}, {}, []
    for pin in pins:
        name = pin.args[0]
        ports[name] = pin.attributes.get("direction", "")
        capacitance = float(pin.attributes.get("capacitance", 0))
        conditions = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": capacitance + load,
        }
        edges = []
        for timing in pin.named("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CLOCK_ONLY and pin.attributes.get("clock") == "true":
                continue
            if kind in CHECKS:
                for rise_fall in ("rise", "fall"):
                    for table in timing.named(f"{rise_fall}_constraint"):
                        figures[(name, clock, CHECKS[kind], rise_fall)] = table_value(table, templates, conditions)
            elif kind == "rising_edge":
                edges.append(timing)
            else:
                problems.append(f"{name}: arc {kind} from {clock or 'no pin'} is not checked")
        # The writer puts the early times in the group with an sdf_cond
        late_groups = [timing for timing in edges if "sdf_cond" not in timing.attributes]
        early_groups = [timing for timing in edges if "sdf_cond" in timing.attributes]
        if edges and (len(late_groups) != 1 or len(early_groups) > 1):
            problems.append(f"{name}: {len(late_groups)} late and {len(early_groups)} early clock-to-output groups")
            continue
        for groups, delay, derate in ((late_groups, "max", late), (early_groups or late_groups, "min", early)):
            for timing in groups:
                clock = timing.attributes.get("related_pin", "")
                for rise_fall in ("rise", "fall"):
                    for table in timing.named(f"cell_{rise_fall}"):
                        figures[(name, clock, f"clock_to_output_{delay}", rise_fall)] = \
                            derate * table_value(table, templates, conditions)
    return ports, figures, problems


# ----------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------
def block_figures(path):
    ports, figures, header = {}, {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "figure" and len(words) == 6:
                figures[tuple(words[1:5])] = float(words[5])
            elif words[0] in ("derate", "load", "unclocked", "unsupported"):
                header.setdefault(words[0], []).append(words[1:])
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    for key in ("derate", "load", "unclocked"):
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    return ports, figures, header


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="rlb")
    parser.add_argument("--percent", type=float, default=2.0)
    args = parser.parse_args()
    label = f"liberty {args.corner}"

    try:
        block_ports, block, header = block_figures(args.figures)
        early, late = (float(value) for value in header["derate"][0])
        load = float(header["load"][0][0])
        library = read_liberty(args.model)
        model_ports, model, problems = model_figures(library, args.cell, early, late, load)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {label}: could not be read: {error}")
        return 1

    failures = list(problems)
    for entry in header.get("unsupported", []):
        failures.append(f"{entry[0]}: a path of group {' '.join(entry[1:])} that the model cannot hold")
    signal_ports = {name for name, direction in block_ports.items() if direction in ("input", "output", "bidirect")}
    for name in sorted(signal_ports - set(model_ports)):
        failures.append(f"{name}: port missing from the model")
    for name in sorted(set(model_ports) - signal_ports):
        failures.append(f"{name}: pin of the model is no signal port of the block")

    worst = (0.0, None)
    for key in sorted(set(block) | set(model)):
        name, clock, kind, rise_fall = key
        where = f"{name}: {kind.replace('_', ' ')} {rise_fall} to {clock}"
        if key not in model:
            failures.append(f"{where} missing from the model (block {block[key]:.4f} ns)")
            continue
        if key not in block:
            failures.append(f"{where} missing from the block's timing (model {model[key]:.4f} ns)")
            continue
        apart = abs(model[key] - block[key])
        allowed = args.percent / 100.0 * abs(block[key])
        share = 100.0 * apart / abs(block[key]) if block[key] else float("inf")
        if apart > allowed:
            failures.append(f"{where}: model {model[key]:.4f} ns, block {block[key]:.4f} ns, {share:.1f}% apart")
        elif share >= worst[0]:
            worst = (share, where)

    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if failures:
        print(f"FAIL {label}: {len(failures)} problems over {len(block)} figures of {len(signal_ports)} ports")
        return 1
    untimed = signal_ports - {key[0] for key in block} - {key[0] for key in model}
    print(f"PASS {label}: {len(block)} figures of {len(signal_ports)} ports within {args.percent:g}%"
          f" (largest {worst[0]:.2f}%, {worst[1]}), derates {early:g} and {late:g} on the model's delays,"
          f" {len(untimed)} ports untimed in both, {header['unclocked'][0][0]} paths without a capture clock left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
