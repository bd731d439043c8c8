#!/usr/bin/env python3
# ==========================================================================
# check_abstract.py: hand-off views against the layout and each other
# ==========================================================================

import argparse
import os
import re
import sys

MACRO = "fkf"
PIN_EDGES = {"west", "south"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = {"TopVia2", "TopMetal2"}
FREE_GDS_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
GRID = 0.0005
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}

# Model arcs by kind: timing_type, sdf_cond present, table by edge
ARC_GROUPS = {
    "setup":        ("setup_rising", False, "{}_constraint"),
    "hold":         ("hold_rising",  False, "{}_constraint"),
    "late_output":  ("rising_edge",  False, "cell_{}"),
    "early_output": ("rising_edge",  True,  "cell_{}"),
}
TABLE_VARIABLES = {
    "related_pin_transition":       "clock_slew",
    "input_net_transition":         "clock_slew",
    "constrained_pin_transition":   "data_slew",
    "total_output_net_capacitance": "load",
}
INDEX_MATCH   = 1e-5
ARC_TOLERANCE = 0.01
ARC_FLOOR_NS  = 0.0005

failures = []


def fail(text):
    print(f"ABSTRACT FAIL: {text}")
    failures.append(text)


def read_lef(path):
    """Size, pins as {name: (use, direction, [(layer, rect)])} and obstructions as [(layer, rect)]."""
    with open(path) as stream:
        text = stream.read()
    header = text.splitlines()[:2]
    macro = re.search(rf"^MACRO {MACRO}\n(.*?)^END {MACRO}\n", text, re.M | re.S)
    if not macro:
        sys.exit(f"ABSTRACT FAIL: no MACRO {MACRO} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"ABSTRACT FAIL: MACRO {MACRO} has no SIZE")

    def shapes(block):
        found, layer = [], None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                found.append((layer, tuple(float(word) for word in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                found.append((layer, None))
        return found

    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", block, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", block, re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", direction.group(1).lower() if direction else None,
                      shapes(block))
    obstructions = []
    for block in re.findall(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S):
        obstructions += shapes(block)
    return header, (float(size.group(1)), float(size.group(2))), pins, obstructions


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touches in (("west", x0 <= GRID), ("south", y0 <= GRID),
                                         ("east", x1 >= width - GRID), ("north", y1 >= height - GRID))
             if touches]
    return sides[0] if len(sides) == 1 else "corner" if sides else "inside"


# ==========================================================================
# Liberty
# ==========================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group; any text that is not a group, attribute or comment raises ValueError."""
    with open(path) as stream:
        text = stream.read()
    tokens, position, line = [], 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    tokens.append((None, line))
    index = 0

    def take(expected=None):
        nonlocal index
        token, at = tokens[index]
        if token is None or (expected and token != expected):
            raise ValueError(f"{path}:{at}: expected {expected or 'more'}, found {token!r}")
        index += 1
        return token

    def body(group):
        while tokens[index][0] not in ("}", None):
            name = take()
            if tokens[index][0] == ":":
                take(":")
                words = []
                while tokens[index][0] != ";":
                    words.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(words)
                continue
            take("(")
            args = []
            while tokens[index][0] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if tokens[index][0] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.complex.setdefault(name, []).append(args)

    top = Group(None, [])
    body(top)
    if tokens[index][0] is not None:
        raise ValueError(f"{path}:{tokens[index][1]}: unmatched }}")
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes or top.complex:
        raise ValueError(f"{path}: not one library group")
    return libraries[0]


def liberty_cell(library, path):
    cells = [cell for cell in library.children("cell") if cell.args == [MACRO]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {MACRO}")
    return cells[0]


def liberty_ports(cell):
    """Pins as {name: direction}, bus members by bit, and pg_pins as {name: pg_type}."""
    ports = {}
    for pin in cell.children("pin"):
        ports[pin.args[0]] = pin.attributes.get("direction")
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            ports[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
    supplies = {pin.args[0]: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    return ports, supplies


def liberty_pin(cell, name):
    for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        if pin.args[0] == name:
            return pin
    return None


def table_entry(library, table, conditions):
    """The table's value at the index entries equal to conditions {variable: value}."""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    template = templates.get(table.args[0])
    if template is None:
        raise ValueError(f"no template {table.args[0]}")
    at = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        points = [float(value) for value in index[0][0].split(",")]
        wanted = conditions.get(TABLE_VARIABLES.get(variable))
        if wanted is None:
            raise ValueError(f"no condition for {variable}")
        found = [place for place, point in enumerate(points) if abs(point - wanted) <= INDEX_MATCH]
        if not found:
            raise ValueError(f"no {variable} index at {wanted:g}")
        at.append(found[0])
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    if len(at) == 1:
        return rows[0][at[0]]
    return rows[at[0]][at[1]]


# ==========================================================================
# Netlist
# ==========================================================================

def netlist_ports(path):
    """Ports of module fkf as {name: direction}, buses by bit, and the header's names."""
    with open(path) as stream:
        text = stream.read()
    module = re.search(rf"^module {MACRO}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {MACRO}")
    header = {name.strip() for name in module.group(1).split(",")}
    ports, declared = {}, set()
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if high:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, header, declared


def gds_layers(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            used.add(layout.get_info(index).layer)
    box = top.dbbox()
    return top.name, (box.left, box.bottom, box.right, box.top), used


# ==========================================================================
# Ports of every view
# ==========================================================================

def directions(ports):
    counted = {}
    for direction in ports.values():
        counted[direction] = counted.get(direction, 0) + 1
    return ", ".join(f"{count} {direction}" for direction, count in sorted(counted.items(), key=str))


def check_ports(pins, libraries, netlist):
    reference = {name: direction for name, (_, direction, _) in pins.items() if name not in SUPPLIES}
    supplies = " ".join(name for name in SUPPLIES if name in pins)
    print(f"  ports  {'LEF':<13} {len(reference)} signal ({directions(reference)}), supply pins {supplies or 'none'}")
    views = [("LEF", reference)]

    for path, library in libraries:
        label = os.path.basename(path)
        try:
            ports, pg_pins = liberty_ports(liberty_cell(library, path))
        except ValueError as error:
            fail(str(error))
            continue
        if pg_pins != PG_TYPES:
            fail(f"{label} has pg_pins {pg_pins}, not {PG_TYPES}")
        print(f"  ports  {label:<13} {len(ports)} signal ({directions(ports)}), "
              f"supplies as pg_pin {' '.join(sorted(pg_pins)) or 'none'}")
        views.append((label, ports))

    if netlist:
        label = os.path.basename(netlist)
        try:
            ports, header, declared = netlist_ports(netlist)
        except (OSError, ValueError) as error:
            fail(f"netlist not read: {error}")
            ports = None
        if ports is not None:
            if header != declared:
                fail(f"{label}: module header and declarations differ ({', '.join(sorted(header ^ declared)[:5])})")
            powered = sorted(set(SUPPLIES) & set(ports))
            for name in powered:
                del ports[name]
            print(f"  ports  {label:<13} {len(ports)} signal ({directions(ports)}), "
                  f"{'supply ports ' + ' '.join(powered) if powered else 'no supply ports'}")
            views.append((label, ports))
            if not powered:
                print("  ports  VDD and VSS are in the LEF and Liberty only, so the netlist is compared "
                      "without them")

    for label, ports in views[1:]:
        lacking = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        if lacking:
            fail(f"{label} lacks {len(lacking)} ports of the LEF ({', '.join(lacking[:5])})")
        if extra:
            fail(f"{label} has {len(extra)} ports that the LEF lacks ({', '.join(extra[:5])})")

    patterns = {}
    for name in sorted(reference):
        found = [(label, ports[name]) for label, ports in views if name in ports]
        if len({direction for _, direction in found}) > 1:
            patterns.setdefault(tuple(found), []).append(name)
    for found, names in patterns.items():
        fail(f"{len(names)} ports differ in direction ({', '.join(names[:5])}): "
             f"{', '.join(f'{label} {direction}' for label, direction in found)}")
    if not patterns:
        print(f"  ports  names and directions agree in {len(views)} views")


# ==========================================================================
# Model arcs against the layout's timing
# ==========================================================================

def read_arcs(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    corner = re.fullmatch(r"corner (\w+)", lines[0]) if lines else None
    if not corner:
        raise ValueError(f"{path}: no corner line")
    arcs = []
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\w+)\s+(\S+)\s+(\w+)\s+(rise|fall)\s+(-?\d+\.\d+)((?:\s+\w+=-?\d+\.\d+)+)",
                             line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        conditions = {key: float(value) for key, value in (item.split("=") for item in match.group(6).split())}
        arcs.append((match.group(1), match.group(2), match.group(3), match.group(4), float(match.group(5)),
                     conditions))
    return corner.group(1), arcs


# Each arc is read at the table entry whose indices equal the port slews
# and output load of the layout's run, with no interpolation. Clocks are
# named after their ports, so the clock is the arc's related pin.
def check_arcs(path, libraries):
    corner, arcs = read_arcs(path)
    matching = [(name, library) for name, library in libraries if library.args == [f"{MACRO}_{corner}"]]
    if len(matching) != 1:
        fail(f"{path}: no Liberty of library {MACRO}_{corner} given")
        return
    lib_path, library = matching[0]
    cell = liberty_cell(library, lib_path)
    wanted = {(kind, edge) for kind in ARC_GROUPS for edge in ("rise", "fall")}
    missing = sorted(wanted - {(kind, edge) for kind, _, _, edge, _, _ in arcs})
    if missing:
        fail(f"{path}: no layout timing of {', '.join(' '.join(item) for item in missing)}")

    for kind, name, clock, edge, layout, conditions in arcs:
        label = f"{corner} {kind} {name} {edge}"
        if kind not in ARC_GROUPS:
            fail(f"{label}: no such arc kind")
            continue
        timing_type, conditional, table_name = ARC_GROUPS[kind]
        pin = liberty_pin(cell, name)
        groups = [group for group in (pin.children("timing") if pin else [])
                  if group.attributes.get("related_pin") == clock
                  and group.attributes.get("timing_type") == timing_type
                  and ("sdf_cond" in group.attributes) == conditional]
        tables = [table for group in groups for table in group.children(table_name.format(edge))]
        if len(tables) != 1:
            fail(f"{label}: {len(tables)} {table_name.format(edge)} tables of {timing_type} in {lib_path}, not 1")
            continue
        try:
            model = table_entry(library, tables[0], conditions)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{label}: {lib_path} not read ({error})")
            continue
        off = abs(model - layout)
        limit = max(ARC_TOLERANCE * abs(layout), ARC_FLOOR_NS)
        at = " ".join(f"{key}={value:g}" for key, value in conditions.items())
        print(f"  {corner:<4} {kind:<12} {name:<11} {edge:<4} {clock:<4} Liberty {model:9.5f} ns, "
              f"layout {layout:9.5f} ns, off {off * 1000:6.2f} ps, limit {limit * 1000:5.2f} ps, at {at}")
        if off > limit:
            fail(f"{label} off by {off * 1000:.2f} ps, over the {limit * 1000:.2f} ps limit")


def check_same_abstract(path, size, pins):
    """Outline, pin names, directions and shapes equal to those of an earlier abstract."""
    _, reference_size, reference_pins, _ = read_lef(path)
    print(f"  against {path}: {reference_size[0]:g} x {reference_size[1]:g} um, {len(reference_pins)} pins")
    if reference_size != size:
        fail(f"outline {size[0]:g} x {size[1]:g} um differs from {reference_size[0]:g} x {reference_size[1]:g} um "
             f"of {path}")
    added = sorted(set(pins) - set(reference_pins))
    lost = sorted(set(reference_pins) - set(pins))
    if added:
        fail(f"{len(added)} pins not in {path} ({', '.join(added[:5])})")
    if lost:
        fail(f"{len(lost)} pins of {path} missing ({', '.join(lost[:5])})")
    changed = sorted(name for name in set(pins) & set(reference_pins)
                     if pins[name][:2] != reference_pins[name][:2]
                     or sorted(pins[name][2], key=str) != sorted(reference_pins[name][2], key=str))
    if changed:
        fail(f"{len(changed)} pins differ in use, direction or shapes from {path} ({', '.join(changed[:5])})")
    if not (added or lost or changed) and reference_size == size:
        print(f"  outline and all {len(pins)} pins equal to {path}, shape for shape")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", help="GDS whose top cell the LEF stands for")
    parser.add_argument("--lib", action="append", default=[], help="a Liberty view with the same ports")
    parser.add_argument("--netlist", help="netlist with the same ports")
    parser.add_argument("--arcs", action="append", default=[], help="layout timing of one corner's model arcs")
    parser.add_argument("--same-as", help="abstract of an earlier release with the same outline and pins")
    args = parser.parse_args()

    header, (width, height), pins, obstructions = read_lef(args.lef)
    print(f"Abstract {args.lef}: MACRO {MACRO}, {width:g} x {height:g} um")
    if args.same_as:
        check_same_abstract(args.same_as, (width, height), pins)
    if not header or not header[0].startswith("# Generated by"):
        fail("the first line does not say that the file is generated")

    # Signal pins by edge
    signals = {name: shapes for name, (use, _, shapes) in pins.items() if name not in SUPPLIES}
    edges = {}
    for name, shapes in signals.items():
        if not shapes:
            fail(f"pin {name} has no shape")
        for layer, rect in shapes:
            side = "polygon" if rect is None else edge(rect, width, height)
            edges.setdefault(side, {}).setdefault(layer, set()).add(name)
    for side in ["west", "south", "north", "east", "corner", "inside", "polygon"]:
        layers = edges.get(side, {})
        names = set().union(*layers.values()) if layers else set()
        detail = ", ".join(f"{len(found)} on {layer}" for layer, found in sorted(layers.items()))
        if side in PIN_EDGES or names:
            print(f"  {side:<6} {len(names):4d} signal pins{': ' + detail if detail else ''}")
        if names and side not in PIN_EDGES:
            fail(f"{len(names)} signal pins on the {side} ({', '.join(sorted(names)[:5])})")
    print(f"  total  {len(signals):4d} signal pins")

    # Supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            fail(f"no supply pin {name}")
            continue
        given, _, shapes = pins[name]
        layers = sorted({layer for layer, _ in shapes})
        print(f"  {name:<6} {len(shapes):4d} shapes on {', '.join(layers) or 'nothing'}, USE {given}")
        if given != use:
            fail(f"{name} is USE {given}, not {use}")
        if layers != [SUPPLY_LAYER]:
            fail(f"{name} is not on {SUPPLY_LAYER} alone")
        for _, rect in shapes:
            if rect and rect[3] - rect[1] < 0.5 * height:
                fail(f"{name} shape {rect} is not a full-height strap")
                break

    # Obstructions
    layers = {layer for layer, _ in obstructions}
    blocked = [layer for layer in OBSTRUCTED if layer in layers] + sorted(layers - set(OBSTRUCTED))
    print(f"  obstructions on {', '.join(blocked) or 'nothing'}")
    missing = [layer for layer in OBSTRUCTED if layer not in layers]
    if missing:
        fail(f"no obstruction on {', '.join(missing)}")

    # Free layers
    taken = sorted(layers & FREE_LAYERS)
    pinned = sorted({f"{name} on {layer}" for name, (_, _, shapes) in pins.items()
                     for layer, _ in shapes if layer in FREE_LAYERS})
    if taken:
        fail(f"obstruction on {', '.join(taken)}")
    if pinned:
        fail(f"pin shapes on a free layer: {', '.join(pinned[:5])}")
    if not taken and not pinned:
        print(f"  {' and '.join(sorted(FREE_LAYERS))}: no pin, no obstruction")

    if args.gds:
        name, box, used = gds_layers(args.gds)
        print(f"  GDS top cell {name}, ({box[0]:g} {box[1]:g}) to ({box[2]:g} {box[3]:g}) um")
        if name != MACRO:
            fail(f"GDS top cell {name}, not {MACRO}")
        if box[0] < -GRID or box[1] < -GRID or box[2] > width + GRID or box[3] > height + GRID:
            fail("GDS reaches outside the LEF's SIZE")
        drawn = sorted(layer for number, layer in FREE_GDS_LAYERS.items() if number in used)
        if drawn:
            fail(f"GDS draws on {', '.join(drawn)}")
        else:
            print(f"  GDS draws nothing on {' or '.join(sorted(FREE_GDS_LAYERS.values()))}")

    libraries = []
    for path in args.lib:
        try:
            libraries.append((path, read_liberty(path)))
        except (OSError, ValueError) as error:
            fail(f"Liberty not read: {error}")
    if args.lib or args.netlist:
        check_ports(pins, libraries, args.netlist)
    for path in args.arcs:
        try:
            check_arcs(path, libraries)
        except (OSError, ValueError) as error:
            fail(f"arcs not compared: {error}")

    if failures:
        print(f"ABSTRACT CHECK FAIL: {len(failures)} failures")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()
