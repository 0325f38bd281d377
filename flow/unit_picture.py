import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# UNITS
# Label, colour and instance-name prefixes, in data-flow order.
UNITS = [
    ("ingress FIFO", "#8c564b", ["u_ingress_fifo"]),
    ("parser", "#e377c2", ["u_parser"]),
    ("staging (S64, S32)", "#bcbd22", ["u_staging"]),
    ("reduction engine", "#1f77b4", ["u_reduce"]),
    ("context store (Q, R, T)", "#17becf", ["u_context_store"]),
    ("search issue, rotation", "#ff7f0e", ["u_search.u_issue", "u_search.u_rotate", "u_search.g_delay"]),
    ("search layer 1", "#d62728", ["u_search.u_layer1"]),
    ("search layer 2", "#9467bd", ["u_search.u_layer2"]),
    ("search layer 3", "#2ca02c", ["u_search.u_layer3"]),
    ("search layer 4", "#7f7f00", ["u_search.u_layer4"]),
    ("LLR", "#00008b", ["u_llr"]),
    ("egress", "#ff1493", ["u_egress"]),
    ("clock and reset control", "#000000", ["u_clock_ctrl", "u_core_reset_sync", "u_ingress_reset_sync"]),
]
GREY = "#b4b4b4"
MACRO_LABELS = {
    "u_staging.u_low.u_macro": "S64",
    "u_staging.u_high.u_macro": "S32",
    "u_context_store.g_macro[0].u_sram.u_macro": "Q0",
    "u_context_store.g_macro[1].u_sram.u_macro": "Q1",
    "u_context_store.g_macro[2].u_sram.u_macro": "Q2",
    "u_context_store.g_macro[3].u_sram.u_macro": "R-A",
    "u_context_store.g_macro[4].u_sram.u_macro": "R-B",
    "u_context_store.g_macro[5].u_sram.u_macro": "T",
}
WIDTH = 800

# Scan and clock pins reach every unit, so they say nothing about a cell's unit. Nets of more
# than 16 cells (resets, wide enables) serve only the cells that the narrow ones leave open.
SKIPPED_PINS = {"SI", "SE", "CLK"}
FANOUT_LIMITS = (16, 1000)


def fail(message):
    sys.exit(f"unit_picture: {message}")


def unit_of(name):
    for index, (label, colour, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if name == prefix or name.startswith((prefix + ".", prefix + "[")):
                return index
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
    return sizes


# Cells are (name, master, x, y, added by the flow). Fill and tap cells are left out.
def read_def(path):
    scale = None
    die = None
    cells = []
    pins = []
    nets = []
    section = None
    collecting = False
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    location = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(number) for number in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                match = component.match(line)
                if match is None:
                    fail(f"unparsed component: {line.strip()}")
                if "+ SOURCE DIST" not in line:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), "+ SOURCE TIMING" in line))
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    pins.append([line.split()[1], None])
                elif pins:
                    match = location.search(line)
                    if match:
                        pins[-1][1] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    connections = []
                    nets.append(connections)
                    collecting = True
                    stripped = stripped[2:].partition(" ")[2]
                if collecting:
                    for instance, pin in connection.findall(stripped.split("+")[0]):
                        if instance != "PIN":
                            connections.append((instance.replace("\\", ""), pin))
                    if "+" in stripped or ";" in stripped:
                        collecting = False
    if scale is None or die is None or not cells or not nets:
        fail(f"{path} has no units, die area, components or nets")
    return scale, die, cells, pins, nets


# Synthesis names its registers after the hierarchy and its other cells by number. A numbered
# cell takes the unit that most of its neighbours have, spreading outwards from the registers,
# and nets joined through a buffer that the flow added count as one net.
def assign_units(cells, nets, macros):
    index_of = {cell[0]: number for number, cell in enumerate(cells)}
    unit = [unit_of(cell[0]) for cell in cells]
    open_cells = {number for number, cell in enumerate(cells)
                  if unit[number] is None and not cell[4] and cell[1] not in macros}

    parent = list(range(len(nets)))

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    first_net = {}
    for number, net in enumerate(nets):
        for instance, pin in net:
            cell = index_of.get(instance)
            if cell is not None and cells[cell][4]:
                if cell in first_net:
                    parent[root(number)] = root(first_net[cell])
                else:
                    first_net[cell] = number
    joined = {}
    for number, net in enumerate(nets):
        joined.setdefault(root(number), []).extend(
            index_of[instance] for instance, pin in net
            if pin not in SKIPPED_PINS and instance in index_of and not cells[index_of[instance]][4])

    for limit in FANOUT_LIMITS:
        neighbours = {}
        for members in joined.values():
            if len(members) > limit:
                continue
            for member in members:
                if member in open_cells:
                    neighbours.setdefault(member, set()).update(members)
        while True:
            found = {}
            for member in open_cells:
                votes = Counter(unit[other] for other in neighbours.get(member, ()) if unit[other] is not None)
                if votes:
                    found[member] = votes.most_common(1)[0][0]
            if not found:
                break
            for member, index in found.items():
                unit[member] = index
            open_cells.difference_update(found)
    return unit


# INPUTS
def_path = os.environ.get("DEF", "")
picture = os.environ.get("PICTURE", "")
if not def_path or not picture:
    fail("DEF and PICTURE must be set")
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macros = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
lef_paths += [os.path.join(lef_dir, f"{macro}.lef") for macro in sorted(macros)]
for path in lef_paths + [def_path]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

sizes = read_sizes(lef_paths)
scale, die, cells, pins, nets = read_def(def_path)
unnamed = sorted(name for name, master, x, y, added in cells
                 if name.startswith("u_") and master not in macros and unit_of(name) is None)
if unnamed:
    fail(f"{len(unnamed)} cells match no unit, such as {unnamed[0]}")
missing = sorted({cell[1] for cell in cells} - set(sizes))
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")


unit = assign_units(cells, nets, macros)


def um(value):
    return round(value * scale)


# CELLS AND MACROS
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("kbd_slice_units")
grey_layer = layout.layer(1, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
staging_layer = layout.layer(2, 0)
context_layer = layout.layer(2, 1)
die_layer = layout.layer(3, 0)
pin_layer = layout.layer(3, 1)
label_layer = layout.layer(4, 0)

counts = Counter()
labelled = set()
for number, (name, master, x, y, added) in enumerate(cells):
    width, height = sizes[master]
    box = db.Box(x, y, x + um(width), y + um(height))
    if master in macros:
        if name not in MACRO_LABELS:
            fail(f"macro {name} has no label")
        labelled.add(name)
        top.shapes(staging_layer if name.startswith("u_staging") else context_layer).insert(box)
        text = db.Text(MACRO_LABELS[name], db.Trans(box.center()))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(label_layer).insert(text)
    elif unit[number] is None:
        top.shapes(grey_layer).insert(box)
        counts["grey"] += 1
    else:
        top.shapes(unit_layers[unit[number]]).insert(box)
        counts[unit[number]] += 1
if labelled != set(MACRO_LABELS):
    fail(f"macros not in the layout: {', '.join(sorted(set(MACRO_LABELS) - labelled))}")
for index, (label, colour, prefixes) in enumerate(UNITS):
    if counts[index] == 0:
        fail(f"no cell of {label} ({', '.join(prefixes)})")

die_box = db.Box(*die)
top.shapes(die_layer).insert(die_box)

# PINS
# A tick outside the die edge for each pin, and one name for each group.
groups = {}
for name, place in pins:
    if place is None or name in ("VDD", "VSS"):
        continue
    x, y = place
    if x <= die_box.left + um(1):
        tick = db.Box(x - um(3), y - um(0.3), x, y + um(0.3))
    elif x >= die_box.right - um(1):
        tick = db.Box(x, y - um(0.3), x + um(3), y + um(0.3))
    elif y <= die_box.bottom + um(1):
        tick = db.Box(x - um(0.3), y - um(3), x + um(0.3), y)
    else:
        tick = db.Box(x - um(0.3), y, x + um(0.3), y + um(3))
    top.shapes(pin_layer).insert(tick)
    group = "s_axis" if name.startswith("s_axis") else "m_axis" if name.startswith("m_axis") else "clocks, resets, scan"
    groups[group] = groups.get(group, db.Box()) + tick

for group, box in groups.items():
    if box.left < die_box.left:
        text = db.Text(group, db.Trans(db.Vector(box.left - um(2), box.center().y)))
        text.halign = db.Text.HAlignRight
        text.valign = db.Text.VAlignCenter
    elif box.right > die_box.right:
        text = db.Text(group, db.Trans(db.Vector(box.right + um(2), box.center().y)))
        text.halign = db.Text.HAlignLeft
        text.valign = db.Text.VAlignCenter
    else:
        text = db.Text(group, db.Trans(db.Vector(box.center().x, box.bottom - um(2))))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignTop
    top.shapes(label_layer).insert(text)

# LEGEND
entries = [(label, unit_layers[index]) for index, (label, colour, prefixes) in enumerate(UNITS)]
entries.append(("buffers, clock tree", grey_layer))
columns = 4
rows = -(-len(entries) // columns)
row_pitch = um(9)
frame = db.Box(die_box.left - um(30), die_box.bottom - um(16) - rows * row_pitch,
               die_box.right + um(30), die_box.top + um(3))
swatch = um(5)
for position, (label, layer) in enumerate(entries):
    left = frame.left + um(4) + (position // rows) * (frame.width() // columns)
    y = die_box.bottom - um(16) - (position % rows) * row_pitch
    top.shapes(layer).insert(db.Box(left, y - swatch, left + swatch, y))
    text = db.Text(label, db.Trans(db.Vector(left + swatch + um(2), y - swatch // 2)))
    text.valign = db.Text.VAlignCenter
    top.shapes(label_layer).insert(text)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame_colour, width=1, hollow=False):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_colour[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Layers are painted in list order, so grey goes first and stays under the units.
show(grey_layer, GREY, GREY)
for index, (label, colour, prefixes) in enumerate(UNITS):
    # A unit of a few cells gets a wide frame, or it would not show at this scale.
    show(unit_layers[index], colour, colour, width=3 if counts[index] < 200 else 1)
show(staging_layer, "#ecedc0", "#000000", width=2)
show(context_layer, "#c5eff3", "#000000", width=2)
show(die_layer, "#000000", "#000000", hollow=True)
show(pin_layer, "#000000", "#000000")
show(label_layer, "#000000", "#000000")
view.max_hier()

height = round(WIDTH * frame.height() / frame.width())
view.save_image_with_options(picture, WIDTH, height, 1, 2, 0, frame.to_dtype(layout.dbu), False)
if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
    fail(f"{picture} was not written")
print(f"unit_picture: {sum(counts[index] for index in range(len(UNITS)))} cells in units, {counts['grey']} grey, {picture}")
