# ------------------------------------------------------------------------------
# mask_diff.py   Per-layer XOR of two GDS releases of one block
# ------------------------------------------------------------------------------

import argparse
import os
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from decimal import Decimal

import klayout
import klayout.db as db

from layout_digest import gds_digest

TILE_UM = 200.0


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.stderr.write(f"FAIL mask_diff: {message}\n")
        sys.exit(1)


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def read_layer_map(path):
    rows = []
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Failure(f"cannot read layer map {os.path.basename(path)}") from error

    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        if not (fields[2].isdigit() and fields[3].isdigit()):
            continue
        name, purpose = fields[0], fields[1]
        # Label rows are written as "NAME Metal1/PIN", naming the layer in the purpose field.
        if name == "NAME" and "/" in purpose:
            name = purpose.split("/")[0]
        rows.append((name, purpose, int(fields[2]), int(fields[3])))

    if not rows:
        raise Failure(f"layer map {os.path.basename(path)} holds no layers")
    return rows


def read_technology_names(path):
    technology = db.Technology()
    try:
        technology.load(path)
        properties_file = technology.eff_layer_properties_file()
        root = ElementTree.parse(properties_file).getroot()
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read technology {os.path.basename(path)}") from error

    names = {}
    for node in root.iter("properties"):
        source = (node.findtext("source") or "").split("@")[0]
        name = node.findtext("name") or ""
        layer, _, datatype = source.partition("/")
        if not (layer.isdigit() and datatype.isdigit() and name):
            continue
        layer_name, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (layer_name, purpose or "-"))
    return names


class LayerNames:
    def __init__(self, map_rows, technology_names, allowed):
        self.by_pair = dict(technology_names)
        self.by_number = {}
        for (layer, _), (name, _) in technology_names.items():
            self.by_number.setdefault(layer, set()).add(name)

        self.map_by_pair = {}
        for name, purpose, layer, datatype in map_rows:
            self.map_by_pair.setdefault((layer, datatype), (name, purpose.lower()))

        # Allowed layers
        self.allowed_numbers = set()
        for name in allowed:
            numbers = {row[2] for row in map_rows if row[0] == name}
            if not numbers:
                raise Failure(f"allowed layer {name} is not in the layer map")
            for number in numbers:
                known = self.by_number.get(number)
                if known and name not in known:
                    raise Failure(f"layer map and technology disagree on GDS layer {number}")
            self.allowed_numbers |= numbers

    def name(self, pair):
        if pair in self.by_pair:
            return self.by_pair[pair]
        if pair in self.map_by_pair:
            return self.map_by_pair[pair]
        known = sorted(self.by_number.get(pair[0], ()))
        return (known[0] if len(known) == 1 else "-", "-")

    def is_allowed(self, pair):
        return pair[0] in self.allowed_numbers


# ------------------------------------------------------------------------------
# Layout input
# ------------------------------------------------------------------------------

def read_layout(path, role):
    # Read with KLayout's default options, which keep every layer and apply no layer
    # map, to avoid the technology's reader settings dropping a layer from the compare.
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {role} file {os.path.basename(path)}") from error
    return layout


# The digest of scripts/layout_digest.py, without the stream's dates
def file_digest(path):
    try:
        return gds_digest(path)
    except (OSError, ValueError) as error:
        raise Failure(str(error)) from error


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return pairs


# ------------------------------------------------------------------------------
# Polygon XOR
# ------------------------------------------------------------------------------

def xor_layer(sides, pair, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = sides[0][0].dbu
    processor.tile_size(TILE_UM, TILE_UM)

    for channel, (layout, top, pairs) in zip(("a", "b"), sides):
        if pair in pairs:
            processor.input(channel, layout, top.cell_index(), pairs[pair])
        else:
            processor.input(channel, db.Region())

    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask_diff")

    # Tiles cut the XOR at their edges. Merge before counting to get whole shapes.
    merged = result.merged()
    return merged.area(), merged.count()


# ------------------------------------------------------------------------------
# Text compare
# ------------------------------------------------------------------------------

# Texts are compared as a multiset of (layer, string, x, y) over the flattened top.
# Flattening the SRAM arrays in Python would take minutes, so the flat multiset is
# built from the top's own texts and only those top instances that do not cancel: an
# instance cancels when the other file holds the same cell name and transformation
# and that cell's flattened texts are provably equal in both files.

class TextIndex:
    def __init__(self, layout):
        self.layout = layout
        self.own = {}
        self.free = {}
        self.flat = {}

        for cell in layout.each_cell():
            texts = Counter()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                pair = (info.layer, info.datatype)
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    texts[(pair, text.string, text.x, text.y)] += 1
            self.own[cell.cell_index()] = texts

    def text_free(self, cell_index):
        if cell_index not in self.free:
            cell = self.layout.cell(cell_index)
            self.free[cell_index] = not self.own[cell_index] and all(
                self.text_free(child) for child in cell.each_child_cell())
        return self.free[cell_index]

    def instance_key(self, array):
        key = (self.layout.cell_name(array.cell_index), str(array.cplx_trans))
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        return key

    def instances(self, cell):
        keys = Counter()
        arrays = {}
        for instance in cell.each_inst():
            if self.text_free(instance.cell_index):
                continue
            array = instance.cell_inst
            key = self.instance_key(array)
            keys[key] += 1
            arrays[key] = array
        return keys, arrays

    def flat_texts(self, cell_index):
        if cell_index not in self.flat:
            texts = Counter(self.own[cell_index])
            keys, arrays = self.instances(self.layout.cell(cell_index))
            for key, count in keys.items():
                for _ in range(count):
                    self.add_array(texts, arrays[key])
            self.flat[cell_index] = texts
        return self.flat[cell_index]

    def add_array(self, texts, array):
        child = self.flat_texts(array.cell_index)
        for trans in array.each_cplx_trans():
            for (pair, string, x, y), count in child.items():
                point = trans * db.Point(x, y)
                texts[(pair, string, point.x, point.y)] += count


class TextCompare:
    def __init__(self, base, new):
        self.base = TextIndex(base)
        self.new = TextIndex(new)
        self.same = {}

    def same_cell(self, name):
        if name in self.same:
            return self.same[name]
        base_cell = self.base.layout.cell(name)
        new_cell = self.new.layout.cell(name)
        result = False
        if base_cell is not None and new_cell is not None:
            base_index = base_cell.cell_index()
            new_index = new_cell.cell_index()
            if self.base.text_free(base_index) and self.new.text_free(new_index):
                result = True
            elif self.base.own[base_index] == self.new.own[new_index]:
                base_keys, _ = self.base.instances(base_cell)
                new_keys, _ = self.new.instances(new_cell)
                result = base_keys == new_keys and all(
                    self.same_cell(key[0]) for key in base_keys)
        self.same[name] = result
        return result

    def differences(self, base_top, new_top):
        base_keys, base_arrays = self.base.instances(base_top)
        new_keys, new_arrays = self.new.instances(new_top)
        base_texts = Counter(self.base.own[base_top.cell_index()])
        new_texts = Counter(self.new.own[new_top.cell_index()])

        for key in sorted(set(base_keys) | set(new_keys)):
            common = 0
            if self.same_cell(key[0]):
                common = min(base_keys[key], new_keys[key])
            for _ in range(base_keys[key] - common):
                self.base.add_array(base_texts, base_arrays[key])
            for _ in range(new_keys[key] - common):
                self.new.add_array(new_texts, new_arrays[key])

        counts = Counter()
        for extra in (base_texts - new_texts, new_texts - base_texts):
            for (pair, _, _, _), count in extra.items():
                counts[pair] += count
        return counts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def command_line(args):
    words = ["mask_diff.py",
             "--base", os.path.basename(args.base),
             "--new", os.path.basename(args.new),
             "--top", args.top,
             "--map", os.path.basename(args.map)]
    if args.tech:
        words += ["--tech", os.path.basename(args.tech)]
    words += ["--allow", args.allow]
    return " ".join(words)


def area_text(area, dbu):
    unit = Decimal(repr(dbu)) ** 2
    places = max(0, -unit.as_tuple().exponent)
    return f"{Decimal(area) * unit:.{places}f}"


def header(args):
    return [
        "# mask_diff: per-layer comparison of two GDS files of one block",
        f"# command: {command_line(args)}",
        f"# method: flat Region XOR per layer/datatype below top cell {args.top}, "
        f"texts by string and position, KLayout {klayout.__version__}",
    ]


def compare(args, lines):
    # Inputs
    allowed = [name for name in args.allow.split(",") if name]
    if not allowed:
        raise Failure("no allowed layers given")
    map_rows = read_layer_map(args.map)
    tech = args.tech or os.path.splitext(args.map)[0] + ".lyt"
    names = LayerNames(map_rows, read_technology_names(tech), allowed)

    base = read_layout(args.base, "base")
    new = read_layout(args.new, "new")
    lines.append(f"# base: {os.path.basename(args.base)} gds digest {file_digest(args.base)}")
    lines.append(f"# new:  {os.path.basename(args.new)} gds digest {file_digest(args.new)}")

    if abs(base.dbu - new.dbu) > 1e-12:
        raise Failure(f"database units differ (base {base.dbu:g} um, new {new.dbu:g} um)")
    base_top = base.cell(args.top)
    new_top = new.cell(args.top)
    for role, top in (("base", base_top), ("new", new_top)):
        if top is None:
            raise Failure(f"top cell {args.top} missing in {role} file")

    # Undefined cells and extra top cells
    for role, layout, top in (("base", base, base_top), ("new", new, new_top)):
        ghosts = sorted(layout.cell(index).name for index in top.called_cells()
                        if layout.cell(index).is_ghost_cell())
        if ghosts:
            raise Failure(f"{role} file references {len(ghosts)} undefined cells, first {ghosts[0]}")
        others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
        if others:
            lines.append(f"# not compared: other top cells in {role} file ({len(others)})")

    # Layers from either file
    base_pairs = layer_pairs(base)
    new_pairs = layer_pairs(new)
    pairs = sorted(set(base_pairs) | set(new_pairs))
    if not pairs:
        raise Failure("neither file holds a layer")

    text_counts = TextCompare(base, new).differences(base_top, new_top)
    sides = ((base, base_top, base_pairs), (new, new_top, new_pairs))

    # Per-layer table
    format_row = "{:<14}{:<10}{:<9}{:<9}{:<9}{:>16}{:>12}{:>12}"
    lines.append(format_row.format(
        "# layer", "purpose", "gds", "allowed", "result", "xor_um2", "xor_shapes", "texts"))
    differing = []
    for pair in pairs:
        area, shapes = xor_layer(sides, pair, args.threads)
        texts = text_counts.get(pair, 0)
        layer, purpose = names.name(pair)
        allowed_here = names.is_allowed(pair)
        differs = area > 0 or shapes > 0 or texts > 0
        lines.append(format_row.format(
            layer, purpose, f"{pair[0]}/{pair[1]}", "yes" if allowed_here else "no",
            "differs" if differs else "same", area_text(area, base.dbu), shapes, texts).rstrip())
        if differs:
            differing.append((pair, layer, purpose, allowed_here))

    # Verdict
    offending = [entry for entry in differing if not entry[3]]
    for pair, layer, purpose, _ in offending:
        label = layer if purpose == "-" else f"{layer}.{purpose}"
        if layer == "-":
            label = "unnamed"
        lines.append(f"FAIL mask_diff: base layer {label} {pair[0]}/{pair[1]} differs")
    if offending:
        return False
    lines.append(f"PASS mask_diff: {len(differing)} layers differ, all within the allowed masks")
    return True


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = Parser(description="Compare two GDS files layer by layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--tech", help="KLayout technology (default: beside the map)")
    parser.add_argument("--allow", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    if args.threads < 1:
        parser.error("--threads must be at least 1")

    # Remove an old list first. A run that dies must not leave an earlier PASS behind.
    if os.path.lexists(args.out):
        os.remove(args.out)

    lines = header(args)
    try:
        passed = compare(args, lines)
    except Failure as failure:
        if failure.__cause__ is not None:
            sys.stderr.write(f"mask_diff: {failure.__cause__}\n")
        lines.append(f"FAIL mask_diff: {failure}")
        passed = False
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        lines.append(f"FAIL mask_diff: comparison did not complete ({type(error).__name__})")
        passed = False

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
