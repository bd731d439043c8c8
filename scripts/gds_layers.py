# ==========================================================================
# gds_layers.py: layers that differ between two GDS files
# ==========================================================================
# Usage: python3 gds_layers.py BEFORE.gds AFTER.gds [--top fkf] [--report FILE]
#            [--flat] [--threads N] [--layer-properties LYP]

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_MASKS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


class CompareError(Exception):
    pass


# ==========================================================================
# Mask names
# ==========================================================================

def mask_names(path):
    """GDS layer number to mask name, from the kit's layer properties."""
    if not path or not os.path.isfile(path):
        raise CompareError(f"no layer properties file '{path}' (set PDK_ROOT or --layer-properties)")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        number, mask = int(match.group(1)), name.split(".")[0]
        if names.setdefault(number, mask) != mask:
            raise CompareError(f"{path}: layer {number} is named both {names[number]} and {mask}")
    if not names:
        raise CompareError(f"{path}: no layer names read")
    return names


# ==========================================================================
# One layout
# ==========================================================================

class Side:

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CompareError(f"cannot read {path}")
        started = time.time()
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CompareError(f"{path}: no cell {top_name}")
        self.read_time = time.time() - started

        # layer index to (layer, datatype), for layers holding shapes
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell()):
                self.layers[index] = (info.layer, info.datatype)

        # cells under the top cell, children before parents
        below = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = [index for index in self.layout.each_cell_bottom_up() if index in below]
        self.names = {index: self.layout.cell_name(index) for index in self.cells}
        self.by_name = {name: index for index, name in self.names.items()}

        # flattened shape counts and the layers each cell holds
        self.counts = {}
        self.held = {}
        for index in self.cells:
            cell = self.layout.cell(index)
            counts = Counter()
            for layer, key in self.layers.items():
                size = cell.shapes(layer).size()
                if size:
                    counts[key] += size
            for child, placed in Counter(self.placements(cell)).items():
                for key, size in self.counts[child].items():
                    counts[key] += placed * size
            self.counts[index] = counts
            self.held[index] = frozenset(key for key, size in counts.items() if size)

    def placements(self, cell):
        for instance in cell.each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            for _ in range(repeat):
                yield instance.cell_index

    def instances(self, cell):
        """Multiset of (cell name, transformation), arrays expanded."""
        found = Counter()
        for instance in cell.each_inst():
            name = self.names[instance.cell_index]
            if instance.is_complex():
                trans = instance.cplx_trans
                form = (round(trans.angle, 9), trans.is_mirror(), round(trans.mag, 12))
            else:
                trans = instance.trans
                form = (trans.rot, trans.is_mirror())
            x, y = trans.disp.x, trans.disp.y
            if instance.is_regular_array():
                a, b = instance.a, instance.b
                for i in range(instance.na):
                    for j in range(instance.nb):
                        found[(name, form, x + i * a.x + j * b.x, y + i * a.y + j * b.y)] += 1
            else:
                found[(name, form, x, y)] += 1
        return found

    def own_shapes(self, cell, layer):
        """Multiset of a cell's own shapes on one layer, normalized."""
        found = Counter()
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                text = shape.text
                found[("text", text.string, str(text.trans))] += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                found[shape.polygon] += 1
            elif shape.is_edge() or shape.is_edge_pair() or shape.is_point():
                found[("other", str(shape))] += 1
            else:
                raise CompareError(f"{self.path}: cannot read shape '{shape}' in {cell.name}")
        return found

    def layer_of(self, key):
        for index, found in self.layers.items():
            if found == key:
                return index
        return None


# ==========================================================================
# Hierarchical comparison
# ==========================================================================

def compare_hierarchy(before, after):
    """Layers whose flattened geometry under the top cell may differ.

    Every cell under the top cell of either file that both files hold is
    compared by its own shapes, layer by layer, and by its instances. An
    instance found on one side only marks every layer its cell holds.
    """
    changed = set()
    keys = set(before.layers.values()) | set(after.layers.values())
    for name in sorted(set(before.by_name) & set(after.by_name)):
        cell_before = before.layout.cell(before.by_name[name])
        cell_after = after.layout.cell(after.by_name[name])

        for key in keys - changed:
            layer_before, layer_after = before.layer_of(key), after.layer_of(key)
            shapes_before = before.own_shapes(cell_before, layer_before) if layer_before is not None else Counter()
            shapes_after = after.own_shapes(cell_after, layer_after) if layer_after is not None else Counter()
            if shapes_before != shapes_after:
                changed.add(key)

        instances_before = before.instances(cell_before)
        instances_after = after.instances(cell_after)
        for side, extra in ((before, instances_before - instances_after),
                            (after, instances_after - instances_before)):
            for child in {entry[0] for entry in extra}:
                changed |= side.held[side.by_name[child]]

    # a cell under the top cell in one file only is reached by an instance
    # that differs, so its layers are already marked
    return changed


# ==========================================================================
# Flat comparison
# ==========================================================================

def compare_flat(before, after, threads):
    """Layers whose flattened polygons (XOR) or labels differ."""
    store = db.DeepShapeStore()
    store.threads = threads
    changed = set()
    for key in sorted(set(before.layers.values()) | set(after.layers.values())):
        regions, labels = [], []
        for side in (before, after):
            layer = side.layer_of(key)
            if layer is None:
                regions.append(db.Region())
                labels.append(Counter())
                continue
            regions.append(db.Region(side.top.begin_shapes_rec(layer), store))
            texts = Counter()
            shapes = side.top.begin_shapes_rec(layer)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(shapes.trans())
                texts[(text.string, str(text.trans))] += 1
                shapes.next()
            labels.append(texts)
        if not (regions[0] ^ regions[1]).is_empty() or labels[0] != labels[1]:
            changed.add(key)
    return changed


# ==========================================================================
# Report
# ==========================================================================

def report(before, after, changed, names, mode, seconds):
    lines = [f"Before: {before.path}", f"After:  {after.path}",
             f"Top cell: {before.top.name}, comparison {mode}, {seconds:.1f} s", ""]
    lines.append(f"{'Layer':<12} {'GDS':>8}  {'Kind':<6} {'Before':>12} {'After':>12}  Differs")
    lines.append("-" * 66)
    counts_before = before.counts[before.top.cell_index()]
    counts_after = after.counts[after.top.cell_index()]
    changed_masks, changed_base = [], []
    for key in sorted(set(before.layers.values()) | set(after.layers.values())):
        mask = names[key[0]]
        kind = "metal" if mask in METAL_MASKS else "base"
        differs = key in changed
        lines.append(f"{mask:<12} {key[0]:>4}/{key[1]:<3}  {kind:<6} {counts_before[key]:>12} "
                     f"{counts_after[key]:>12}  {'yes' if differs else 'no'}")
        if differs and mask not in changed_masks:
            changed_masks.append(mask)
            if kind == "base":
                changed_base.append(mask)
    lines.append("")
    lines.append(f"LAYERS CHANGED: {' '.join(changed_masks) or 'none'}")
    lines.append(f"BASE LAYERS CHANGED: {' '.join(changed_base) or 'none'}")
    return lines, bool(changed_base)


def main():
    default_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                      "klayout", "tech", "sg13g2.lyp")
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="fkf")
    parser.add_argument("--report")
    parser.add_argument("--flat", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--layer-properties", default=default_properties)
    args = parser.parse_args()

    started = time.time()
    names = mask_names(args.layer_properties)
    before = Side(args.before, args.top)
    after = Side(args.after, args.top)

    # every layer must carry a mask name
    unnamed = sorted({key for side in (before, after) for key in side.layers.values()
                      if key[0] not in names})
    if unnamed:
        raise CompareError("layers without a mask name: "
                           + " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    if args.flat:
        changed, mode = compare_flat(before, after, args.threads), f"flat XOR, {args.threads} threads"
    else:
        changed, mode = compare_hierarchy(before, after), "hierarchical"
    lines, base_changed = report(before, after, changed, names, mode, time.time() - started)

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(lines) + "\n")
    return 1 if base_changed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, OSError, ElementTree.ParseError) as error:
        print(f"GDS LAYERS ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"GDS LAYERS ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
