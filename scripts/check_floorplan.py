#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ==========================================================================

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
INSET = 20.0
ROW_HEIGHT = 3.78
HALO = 4.0
CLEARANCE = 4.0
BACK_TO_BACK = 10.0
CHANNEL = 100.0
CHAINS = 8
CLK_CHAINS = 7
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = "TopMetal1"
GRID = 0.005

# Role, orientation, and lower-left corner as (W - x, H - y) from the core's
# upper-right corner, with W and H the core's width and height.
MACROS = [
    ("u_wm0", "N", 1582.96, 122.78),
    ("u_wm1", "N", 788.48, 122.78),
    ("u_wm2", "FS", 788.48, 341.56),
    ("u_wm3", "N", 788.48, 470.34),
    ("u_ib_b0", "FS", 788.48, 689.12),
    ("u_ib_b1", "N", 788.48, 817.90),
    ("u_ib_a0", "FS", 788.48, 1036.68),
    ("u_ib_a1", "N", 788.48, 1165.46),
]

WEST_ORDER = ["res", "tail", "clk", "rst_n", "win"]
SOUTH_ORDER = ["ahb", "test"]


# ==========================================================================
# Reading
# ==========================================================================

def read_lef_sizes():
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    files = [os.path.join(views, "sg13g2_stdcell.lef")]
    files += glob.glob(os.path.join(views, "RM_IHPSG13_*.lef"))
    missing = [path for path in files if not os.path.exists(path)]
    if missing or len(files) < 2:
        sys.exit("cell views missing: %s" % " ".join(missing or [views]))
    sizes, blocks = {}, set()
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(count_y)))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [s.strip() for s in found.group(1).split(";") if s.strip()] if found else []

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[name] = (master, location)

    pins = {}
    for statement in section("PINS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for statement in section("NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name = unescape(words[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+)", statement)]

    # Shapes, not tracks or via definitions, count as drawn on TopMetal2.
    drawn = " ".join(" ".join(section(name)) for name in ("PINS", "SPECIALNETS", "NETS"))
    top_metal2 = re.search(r"\bTopMetal2\b|\bTopVia2\b", drawn) is not None
    return {"units": units, "die": die, "rows": rows, "components": components,
            "pins": pins, "nets": nets, "top_metal2": top_metal2}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ==========================================================================
# Checks
# ==========================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s: %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def core_box(layout, sizes):
    site_width, row_height = sizes["CoreSite"] if "CoreSite" in sizes else (0.48, 3.78)
    boxes = [(x, y, x + count_x * site_width, y + count_y * row_height)
             for x, y, count_x, count_y in layout["rows"]]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_roles(layout, blocks):
    roles = {}
    for name, (master, location) in layout["components"].items():
        if master in blocks:
            match = re.search(r"(u_wm[0-3]|u_ib_[ab][01])(\.|/|$)", name)
            roles[match.group(1) if match else name] = (name, master, location)
    return roles


def oriented_size(size, orientation):
    width, height = size
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def check_outline(report, floorplan, layout, sizes, blocks):
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    report.check(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                 "die %.2f x %.2f um, aspect %.4f (target %.1f within 1%%)"
                 % (die_width, die_height, aspect, ASPECT))

    core = core_box(floorplan, sizes)
    if core is None:
        report.check(False, "the floorplan has no rows")
        return None
    insets = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    # The core snaps to whole sites and rows, so an inset may exceed 20 um by
    # less than one row.
    report.check(all(INSET - GRID <= inset < INSET + ROW_HEIGHT for inset in insets),
                 "core inset west %.2f, south %.2f, east %.2f, north %.2f um (at least %.0f)"
                 % (insets + (INSET,)))

    cell_area, macro_area = 0.0, 0.0
    for master, _ in floorplan["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master in blocks:
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization %.2f%% (cells %.0f um2 + macros %.0f um2 over core %.0f um2, target %.0f%%)"
                 % (100 * utilization, cell_area, macro_area, core_area, 100 * UTILIZATION))
    return core


def check_macros(report, layout, core, sizes, blocks):
    roles = macro_roles(layout, blocks)
    report.check(len(roles) == len(MACROS), "%d SRAMs found, %d expected" % (len(roles), len(MACROS)))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    boxes = {}
    for role, orientation, from_east, from_north in MACROS:
        if role not in roles or roles[role][2] is None:
            report.check(False, "%s is missing or unplaced" % role)
            continue
        name, master, (x, y, actual) = roles[role]
        width, height = oriented_size(sizes[master], actual)
        boxes[role] = (x, y, x + width, y + height)
        report.check(actual == orientation, "%s orientation %s (expected %s)" % (role, actual, orientation))
        dx = core_width - (x - core[0])
        dy = core_height - (y - core[1])
        report.check(abs(dx - from_east) <= GRID and abs(dy - from_north) <= GRID,
                     "%s at (W - %.2f, H - %.2f), expected (W - %.2f, H - %.2f)"
                     % (role, dx, dy, from_east, from_north))
        report.check(round(x / GRID, 6).is_integer() and round(y / GRID, 6).is_integer(),
                     "%s on the manufacturing grid" % role)
    if len(boxes) != len(MACROS):
        return boxes

    # Gaps along the column, top to bottom, and clearances to the core edge.
    column = ["u_wm1", "u_wm2", "u_wm3", "u_ib_b0", "u_ib_b1", "u_ib_a0", "u_ib_a1"]
    expected = [CHANNEL, BACK_TO_BACK] * 3
    for upper, lower, gap in zip(column, column[1:], expected):
        actual = boxes[upper][1] - boxes[lower][3]
        kind = "channel" if gap == CHANNEL else "back-to-back gap"
        report.check(abs(actual - gap) <= GRID, "%s between %s and %s: %.2f um (target %.0f)"
                     % (kind, upper, lower, actual, gap))
    actual = boxes["u_wm1"][0] - boxes["u_wm0"][2]
    report.check(abs(actual - BACK_TO_BACK) <= GRID, "gap between u_wm0 and u_wm1: %.2f um" % actual)
    for role in ("u_wm0", "u_wm1"):
        actual = core[3] - boxes[role][3]
        report.check(abs(actual - CLEARANCE) <= GRID, "%s clears the north core edge by %.2f um" % (role, actual))
    for role in column:
        actual = core[2] - boxes[role][2]
        report.check(abs(actual - CLEARANCE) <= GRID, "%s clears the east core edge by %.2f um" % (role, actual))
    south_band = boxes["u_ib_a1"][1] - core[1]
    print("INFO: south band under u_ib_a1 is %.1f um high" % south_band)
    return boxes


def overlaps(a, b):
    epsilon = GRID / 2
    return (a[0] < b[2] - epsilon and b[0] < a[2] - epsilon
            and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon)


def check_keepouts(report, floorplan, layout, boxes, sizes, blocks, legal):
    halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    site_width, row_height = sizes.get("CoreSite", (0.48, 3.78))
    bad_rows = 0
    for x, y, count_x, count_y in floorplan["rows"]:
        row = (x, y, x + count_x * site_width, y + count_y * row_height)
        if any(overlaps(row, halo) for halo in halos):
            bad_rows += 1
    report.check(bad_rows == 0, "%d rows reach into a 4 um SRAM halo" % bad_rows)

    # Global placement leaves cells where they overlap, so only a legal
    # placement is held to the halos.
    if not legal:
        print("SKIP: cells in SRAM halos, not judged before detailed placement")
        return
    bad_cells = []
    for name, (master, location) in layout["components"].items():
        if master in blocks or location is None or master not in sizes:
            continue
        width, height = oriented_size(sizes[master], location[2])
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if any(overlaps(box, halo) for halo in halos):
            bad_cells.append(name)
    report.check(not bad_cells, "%d cells inside an SRAM halo%s"
                 % (len(bad_cells), (" (first %s)" % bad_cells[0]) if bad_cells else ""))


def pin_group(name):
    base = name.split("[")[0]
    if base in ("clk", "rst_n"):
        return base
    if base.startswith(("res_", "tail_", "win_")):
        return base.split("_")[0]
    if base in ("scan_en", "test_mode", "scan_in", "scan_out"):
        return "test"
    if base.startswith("h"):
        return "ahb"
    return "other"


def group_sequence(pins):
    sequence = []
    for name in pins:
        group = pin_group(name)
        if not sequence or sequence[-1] != group:
            sequence.append(group)
    return sequence


def check_pins(report, layout):
    die = layout["die"]
    edges = {"west": [], "south": [], "east": [], "north": [], "none": []}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            edges["none"].append(name)
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[min(distances, key=distances.get)].append(name)

    report.check(not edges["none"], "%d ports unplaced" % len(edges["none"]))
    report.check(not edges["north"], "%d ports on the north edge%s"
                 % (len(edges["north"]), (" (%s)" % ", ".join(edges["north"][:4])) if edges["north"] else ""))
    report.check(not edges["east"], "%d ports on the east edge%s"
                 % (len(edges["east"]), (" (%s)" % ", ".join(edges["east"][:4])) if edges["east"] else ""))

    west = sorted(edges["west"], key=lambda n: -layout["pins"][n]["location"][1])
    report.check(group_sequence(west) == WEST_ORDER,
                 "west edge north to south: %s (expected %s)"
                 % (" ".join(group_sequence(west)), " ".join(WEST_ORDER)))
    south = sorted(edges["south"], key=lambda n: layout["pins"][n]["location"][0])
    report.check(group_sequence(south) == SOUTH_ORDER,
                 "south edge west to east: %s (expected %s)"
                 % (" ".join(group_sequence(south)), " ".join(SOUTH_ORDER)))
    report.check(south[:2] == ["hclk", "hresetn"],
                 "south edge starts with hclk and hresetn (%s)" % " ".join(south[:2]))
    layers = {layout["pins"][n]["layer"] for n in edges["west"]}
    report.check(layers == {"Metal3"}, "west pins on %s" % " ".join(sorted(str(l) for l in layers)))
    layers = {layout["pins"][n]["layer"] for n in edges["south"]}
    report.check(layers == {"Metal2"}, "south pins on %s" % " ".join(sorted(str(l) for l in layers)))


def check_chains(report, layout):
    components, nets = layout["components"], layout["nets"]
    on_pin = {}
    for net, terminals in nets.items():
        for component, pin in terminals:
            on_pin[(component, pin)] = net
    scan_flops = {n for n, (m, _) in components.items() if m.startswith("sg13g2_sdf")}

    # From a net, the next scan data pin or scan_out port behind any buffers
    # and pairs of inverters that repair put in.
    def next_stop(net, end_pin):
        queue, visited = [(net, False)], set()
        while queue:
            net, inverted = queue.pop(0)
            if net is None or (net, inverted) in visited:
                continue
            visited.add((net, inverted))
            for component, pin in nets.get(net, []):
                if component == "PIN" and pin == end_pin and not inverted:
                    return ("end", None)
                if pin == "SCD" and component in scan_flops and not inverted:
                    return ("flop", component)
            for component, pin in nets.get(net, []):
                master = components.get(component, ("", None))[0]
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append((on_pin.get((component, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    queue.append((on_pin.get((component, "Y")), not inverted))
        return ("lost", None)

    seen = set()
    lengths = {}
    for index in range(CHAINS):
        end_pin = "scan_out[%d]" % index
        net = on_pin.get(("PIN", "scan_in[%d]" % index))
        length, last, ended = 0, None, False
        while length <= len(scan_flops):
            kind, flop = next_stop(net, end_pin)
            if kind != "flop" or flop in seen:
                ended = kind == "end"
                break
            seen.add(flop)
            length += 1
            last = flop
            net = on_pin.get((flop, "Q"))
        report.check(ended and length > 0, "chain %d from scan_in[%d] to %s: %d flops"
                     % (index, index, end_pin, length))
        lengths[index] = length
        if last is not None:
            report.check(not re.search(r"u_\w*sync\w*\.stage(\[\d+\])?(\$\w+)?$", last),
                         "chain %d does not end on a synchronizer's first stage (%s)" % (index, last))

    clk_lengths = [lengths[i] for i in range(CLK_CHAINS)]
    if min(clk_lengths) > 0:
        spread = max(clk_lengths) / min(clk_lengths) - 1.0
        report.check(spread <= CHAIN_BALANCE, "clk chains balanced within %.1f%% (limit 10%%)" % (100 * spread))
    else:
        report.check(False, "a clk chain is empty")
    report.check(len(seen) == len(scan_flops), "%d of %d scan flops on a chain" % (len(seen), len(scan_flops)))
    plain = [n for n, (m, _) in components.items() if re.match(r"sg13g2_dfrbp", m)]
    report.check(not plain, "%d flops without scan" % len(plain))


def check_layers(report, layout, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 "top signal layer %s (expected %s)" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    report.check(not layout["top_metal2"], "no TopMetal2 shapes in the layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the layout is from global placement, before legalization")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes()
    sizes.setdefault("CoreSite", (0.48, 3.78))
    layout = read_def(args.layout)
    floorplan = read_def(args.floorplan_def)
    settings = read_config(args.config)

    report = Report()
    core = check_outline(report, floorplan, layout, sizes, blocks)
    if core is not None:
        boxes = check_macros(report, layout, core, sizes, blocks)
        check_keepouts(report, floorplan, layout, boxes, sizes, blocks, not args.global_placement)
    check_pins(report, layout)
    check_chains(report, layout)
    check_layers(report, layout, settings)

    print("FLOORPLAN CHECK: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
