import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LAYOUT FROM THE DEF
# The platform's .lyt gives the layer map. Its LEF list is relative to the
# DEF's folder, so the LEFs are named here by absolute path instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

# WIRE ENDS
# The database ends every segment of a routed wire half a width past its
# points, unless the point gives its own extension. KLayout leaves out that
# extension at a point inside a path, so where the router ends a wire with a
# short last step and an extension of 0, the GDS came a few nm short of the
# database (six places in signoff-3). A square of the wire's width on each
# such point puts back what the database has.
def layer_widths(lef_files):
    widths = {}
    for path in lef_files:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def gds_layers(tech_file):
    text = open(tech_file).read()
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text)}


def wire_points(def_file, dbu, default_widths):
    rules = {}
    units = 1000
    points = []
    section = None
    statement = []
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("NONDEFAULTRULES", "NETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "NONDEFAULTRULES" and statement[0] == "-":
            widths = {}
            for index, word in enumerate(statement):
                if word == "LAYER" and statement[index + 2] == "WIDTH":
                    widths[statement[index + 1]] = int(statement[index + 3]) / units
            rules[statement[1]] = widths
        elif section == "NETS" and statement[0] == "-":
            net_rules = {}
            if "NONDEFAULTRULE" in statement:
                net_rules = rules.get(statement[statement.index("NONDEFAULTRULE") + 1], {})
            points.extend(path_points(statement, net_rules, default_widths, units))
        statement = []
    return points


def path_points(words, net_rules, default_widths, units):
    found = []
    layer = None
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            current = None
            index += 2
            continue
        if word == "(" and layer:
            closing = words.index(")", index)
            values = words[index + 1:closing]
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            if len(values) == 2:
                width = net_rules.get(layer, default_widths.get(layer, 0.0))
                found.append((layer, x / units, y / units, width))
            current = (x, y)
            index = closing + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            closing = words.index(")", index)
            if word == "VIRTUAL":
                values = words[index + 2:closing]
                current = (current[0] if values[0] == "*" else int(values[0]),
                           current[1] if values[1] == "*" else int(values[1]))
            index = closing + 1
            continue
        via = re.match(r"^VIA(\d)(\d)", word)
        if via and current is not None:
            bottom, top = f"M{via.group(1)}", f"M{via.group(2)}"
            layer = top if layer == bottom else bottom
        index += 1
    return found


widths = layer_widths(arguments.lef)
numbers = gds_layers(arguments.tech)
squares = {}
for name, x, y, width in wire_points(arguments.def_file, layout.dbu, widths):
    if name in numbers and width > 0:
        half = width / 2
        squares.setdefault(name, []).append(db.DBox(x - half, y - half, x + half, y + half))
for name, boxes in squares.items():
    index = layout.layer(*numbers[name])
    shapes = top.shapes(index)
    for box in boxes:
        shapes.insert(box)
print("wire ends: " + ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(squares.items())))

# CELL LAYOUTS
# The cells that the LEFs made are emptied and filled again from the kit's
# GDS, so every standard cell stays an instance of the kit's own cell. Vias
# that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# TOP CELL ONLY
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments.top)
stream_top.copy_tree(top)

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != arguments.top)
orphans = sorted(cell.name for cell in stream.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0)
# The fakeram macros have no layout in the kit and stay empty black boxes.
missing = [name for name in empty if not name.startswith("fakeram")]
print(f"cells {stream.cells()}, empty {len(empty)} ({', '.join(empty)}), orphans {len(orphans)}")
if missing or orphans:
    sys.exit(f"cells without layout: {missing}, orphan cells: {orphans}")

stream.write(arguments.out)
print(f"wrote {arguments.out}")
