# ==========================================================================
# placement_picture.py: PNG of the placement, cells coloured by unit
# ==========================================================================
# Usage: python3 placement_picture.py DEF PNG WIDTH [--eco] [--used TABLE]
#        [--box X0 Y0 X1 Y1]
# Run with a Python that has the klayout module. With --eco the ECO's new
# cells and the spare cells are drawn over the 1.0 cells, which fade. With
# --used the spares that a mapping table names are drawn over those, and
# --box shows only that part of the die (um).

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_regfile",      0x1f77b4),
    ("u_lane",         0xff7f0e),
    ("u_sequencer",    0x2ca02c),
    ("u_mask",         0xd62728),
    ("u_control",      0x9467bd),
    ("u_ingress",      0x8c564b),
    ("u_egress",       0xe377c2),
    ("u_input_buffer", 0x17becf),
    ("u_work_memory",  0xbcbd22),
    ("u_win_port",     0x393b79),
    ("u_tail_port",    0x637939),
    ("u_res_port",     0x843c39),
    ("u_regfile_port", 0x7b4173),
]
SPARE_COLOURS = [0x5254a3, 0x8ca252, 0xbd9e39, 0xad494a, 0xa55194, 0x6b6ecf]
TOP_LEVEL = ("top level", 0x000000)
ADDED = ("added by layout", 0xb0b0b0)

# Drawn over the rest with --eco, by name prefix
ECO_CLASSES = [
    ("eco_",   "ECO cells (eco_)",     0xff0000),
    ("spare_", "spare cells (spare_)", 0x0000ff),
]
USED = ("spare cells used by 1.2", 0x00a000)
FADE = 0.6
MARKER = 0.004

# Top-level names that the layout tools give to the cells they insert
ADDED_NAME = re.compile(
    r"(rebuffer|hold|fanout|scan_en_buffer|scan_out_buffer|clkbuf|clkload"
    r"|clk_buf|sram_diode|remap|load_slew|input|output|max_cap|split|wire"
    r"|place|clone|ANTENNA|diode)[\d_]", re.IGNORECASE)
FILLER_NAME = re.compile(r"(FILLER|TAP|PHY|WELLTAP|ENDCAP)_", re.IGNORECASE)
FILLER_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

SRAM_COLOUR = 0xe8e8e8
OUTLINE_COLOUR = 0x000000
REGION_COLOUR = 0x404040
TEXT_HEIGHT = 0.014


# ==========================================================================
# Reading
# ==========================================================================

def read_lef():
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes, classes, site = {}, {}, None
    for file in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"):
        path = os.path.join(views, file)
        if not os.path.exists(path):
            sys.exit(f"placement_picture: cell view {path} missing")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "SITE" and name == "CoreSite":
                    site = size
                elif kind == "MACRO":
                    sizes[name] = size
            elif name and words and words[0] == "CLASS":
                classes[name] = words[1:]
    if site is None:
        sys.exit("placement_picture: CoreSite missing from the cell views")
    return sizes, classes, site


def statements(lines, end):
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    sys.exit(f"placement_picture: '{end}' missing")


def read_def(path):
    design = {"rows": [], "regions": [], "components": []}
    lines = open(path)
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif words[:1] == ["ROW"]:
            design["rows"].append(words)
        elif words[:1] == ["REGIONS"]:
            for statement in statements(lines, "END REGIONS"):
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                boxes = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
                design["regions"].append((statement[1], boxes))
        elif words[:1] == ["COMPONENTS"]:
            for statement in statements(lines, "END COMPONENTS"):
                design["components"].append(read_component(statement))
            break
    for key, statement in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in design:
            sys.exit(f"placement_picture: no {statement} in {path}")
    return design


def read_component(statement):
    name, master = statement[1], statement[2]
    source, place = None, None
    for index, word in enumerate(statement):
        if word == "SOURCE":
            source = statement[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            if statement[index + 1] != "(" or statement[index + 4] != ")":
                sys.exit(f"placement_picture: cannot read placement of {name}")
            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
    return name, master, source, place


def path_elements(name):
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)[./]", name)]


# ==========================================================================
# Classes
# ==========================================================================

def cell_class(name, source, eco, used):
    if name in used:
        return USED[0]
    if eco:
        for prefix, label, colour in ECO_CLASSES:
            if name.startswith(prefix):
                return label
    elements = path_elements(name)
    if len(elements) > 1:
        return elements[0]
    if ADDED_NAME.match(name) or source in ("TIMING", "DIST"):
        return ADDED[0]
    return TOP_LEVEL[0]


def is_filler(name, master, classes):
    kind = classes.get(master, [])
    return FILLER_NAME.match(name) or (len(kind) > 1 and kind[1] in FILLER_CLASSES)


def faded(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (0xff - value) * FADE) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# A new cell is a few microns wide, under a pixel of the die, so its marker
# is drawn at least this share of the die's width.
def marker(box, die, scale=1):
    side = round(MARKER * scale * die.width())
    centre = box.center()
    return box + db.Box(centre.x - side // 2, centre.y - side // 2, centre.x + side // 2, centre.y + side // 2)


def footprint(place, size, units):
    x, y, orient = place
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ==========================================================================
# Drawing
# ==========================================================================

def add_layer(view, layout, number, colour, fill, width=1):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def label(shapes, text, x, y, height, centre=False):
    shape = db.Text(text, int(x), int(y))
    shape.size = int(height)
    if centre:
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png")
parser.add_argument("width", type=int)
parser.add_argument("--eco", action="store_true",
                    help="draw the cells named eco_* and spare_* over the faded 1.0 cells")
parser.add_argument("--used", help="mapping table whose spare rows name the used spares")
parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="part of the die to show, in um")
arguments = parser.parse_args()
if arguments.used:
    arguments.eco = True


def used_spares(path):
    names = set()
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "spare":
            names.add(words[1])
    if not names:
        sys.exit(f"placement_picture: no spare rows in {path}")
    return names


used = used_spares(arguments.used) if arguments.used else set()
def_path, png, width = arguments.def_path, arguments.png, arguments.width

sizes, classes, site = read_lef()
design = read_def(def_path)
units = design["units"]
die = db.Box(*design["die"])

# Cells by class
cells, srams, unplaced, unknown = {}, [], 0, set()
for name, master, source, place in design["components"]:
    if master not in sizes:
        unknown.add(master)
        continue
    if is_filler(name, master, classes):
        continue
    if place is None:
        unplaced += 1
        continue
    box = footprint(place, sizes[master], units)
    if classes.get(master, [""])[0] == "BLOCK":
        elements = path_elements(name)
        srams.append((elements[-2] if len(elements) > 1 else elements[0], box))
    else:
        cells.setdefault(cell_class(name, source, arguments.eco, used), []).append(box)
if unknown:
    sys.exit(f"placement_picture: no size for {' '.join(sorted(unknown))}")
missing = used - {name for name, master, source, place in design["components"]}
if missing:
    sys.exit(f"placement_picture: used spares not in the DEF: {' '.join(sorted(missing))}")

# Core from the rows
core = db.Box()
row_height = round(site[1] * units)
for row in design["rows"]:
    x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
    core += db.Box(x, y, x + count * step, y + row_height)

# Legend entries, known units first, the ECO's classes last
eco_labels = [(label, colour) for prefix, label, colour in ECO_CLASSES] if arguments.eco else []
if used:
    eco_labels.append(USED)
legend = [(unit, colour) for unit, colour in UNITS if unit in cells]
spare = iter(SPARE_COLOURS)
for unit in sorted(set(cells) - set(dict(UNITS)) - {TOP_LEVEL[0], ADDED[0]} - set(dict(eco_labels))):
    legend.append((unit, next(spare, 0x808080)))
legend += [entry for entry in (TOP_LEVEL, ADDED) if entry[0] in cells]
if arguments.eco:
    legend = [(unit, faded(colour)) for unit, colour in legend]
    legend += [entry for entry in eco_labels if entry[0] in cells]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()

# Layers, each drawn over the ones before it
sram_layer = add_layer(view, layout, 1, SRAM_COLOUR, True)
sram_frame = add_layer(view, layout, 2, OUTLINE_COLOUR, False)
unit_layers = {}
for number, (unit, colour) in enumerate(legend, 10):
    unit_layers[unit] = add_layer(view, layout, number, colour, True)
outline = add_layer(view, layout, 3, OUTLINE_COLOUR, False)
region_layer = add_layer(view, layout, 4, REGION_COLOUR, False)
backing = add_layer(view, layout, 5, 0xffffff, True, 0)
text_layer = add_layer(view, layout, 6, 0x000000, False, 0)

# Cells, macros and outlines, within the part of the die shown
frame = die
if arguments.box:
    frame = db.Box(*[round(value * units) for value in arguments.box])
for unit, boxes in cells.items():
    for box in boxes:
        if arguments.box and not box.inside(frame):
            continue
        if unit == USED[0]:
            box = marker(box, die, 1 if arguments.box else 2)
        elif unit in dict(eco_labels):
            box = marker(box, die, 0.25 if arguments.box else 1)
        top.shapes(unit_layers[unit]).insert(box)
for role, box in srams:
    top.shapes(sram_layer).insert(box)
    top.shapes(sram_frame).insert(box)
top.shapes(outline).insert(die)
top.shapes(outline).insert(core)

# Region and macro names, scaled to the part of the die shown
text_height = int(TEXT_HEIGHT * frame.width())
for name, boxes in design["regions"]:
    for box in boxes:
        top.shapes(region_layer).insert(db.Box(*box))
    x, y = boxes[0][0], boxes[0][3]
    size = int(text_height * 0.6)
    top.shapes(backing).insert(db.Box(x, y - size * 1.6, x + (len(name) + 1) * size, y))
    label(top.shapes(text_layer), name, x + size // 2, y - size * 1.3, size)
for role, box in srams:
    label(top.shapes(text_layer), role, box.center().x, box.center().y,
          text_height * 1.5, centre=True)

# Legend beside the die
step = int(text_height * 1.6)
x = frame.right + step
y = frame.top - step
entries = legend + [("SRAM macro", SRAM_COLOUR)]
for unit, colour in entries:
    key = db.Box(x, y, x + step, y + int(step * 0.7))
    if unit in unit_layers:
        top.shapes(unit_layers[unit]).insert(key)
    else:
        top.shapes(sram_layer).insert(key)
        top.shapes(sram_frame).insert(key)
    label(top.shapes(text_layer), unit, x + step * 1.4, y, text_height)
    y -= step
longest = max(len(unit) for unit, colour in entries)
extent = frame + db.Box(x, y, int(x + step * 1.6 + longest * text_height), frame.top)
extent = extent.enlarged(step // 2, step // 2)

view.max_hier()
view.zoom_box(extent.to_dtype(layout.dbu))
view.save_image(png, width, round(width * extent.height() / extent.width()))
drawn = sum(len(boxes) for boxes in cells.values())
print(f"placement_picture: {png}, {width} pixels wide, {drawn} cells, "
      f"{len(srams)} SRAMs, {len(design['regions'])} regions, {unplaced} unplaced")
for label, colour in eco_labels:
    print(f"placement_picture: {len(cells.get(label, []))} {label}")
