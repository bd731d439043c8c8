#!/usr/bin/env python3
# ==========================================================================
# compare_liberty.py: arcs that moved between two releases' models
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import liberty_cell, read_liberty  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def arcs(path):
    """{(pin, related pin, timing type, sdf_cond, table): [values]} of the block's cell."""
    cell = liberty_cell(read_liberty(path), path)
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    found = {}
    for pin in pins:
        for timing in pin.children("timing"):
            key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("sdf_cond", ""))
            for table in timing.groups:
                if table.kind in TABLES:
                    rows = table.complex["values"][0]
                    found[key + (table.kind,)] = [float(value) for row in rows for value in row.split(",")]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="model of the earlier release")
    parser.add_argument("--after", required=True, help="model of the new release")
    parser.add_argument("--moved-ps", type=float, default=1.0, help="a change up to this counts as unmoved")
    parser.add_argument("--top", type=int, default=10, help="largest changes listed")
    parser.add_argument("--new-arc", action="append", default=[],
                        help="PORT:RELATED:TYPE of a table that the new release may add, with its reason elsewhere")
    args = parser.parse_args()

    before, after = arcs(args.before), arcs(args.after)
    print(f"Arcs of {args.before} ({len(before)} tables) against {args.after} ({len(after)} tables)")
    failed = False
    allowed = {tuple(item.split(":")) for item in args.new_arc}
    added = sorted(set(after) - set(before))
    named = [key for key in added if key[:3] in allowed]
    for key in named:
        print(f"new table, as named: {key}")
    for name, keys in (("only before", sorted(set(before) - set(after))),
                       ("only after", [key for key in added if key[:3] not in allowed])):
        if keys:
            failed = True
            print(f"COMPARE FAIL: {len(keys)} tables {name}, first {keys[0]}")

    # A table whose size changed (the model writer folds a table that no
    # longer varies with one of its indices) is compared by its extremes.
    changes = []
    first = {}
    reshaped = 0
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            reshaped += 1
            ends = [(max(new) - max(old)), (min(new) - min(old))]
            signed = max(ends, key=abs)
            changes.append((abs(signed) * 1000.0, signed, key))
            continue
        index = max(range(len(old)), key=lambda place: abs(new[place] - old[place]))
        changes.append((abs(new[index] - old[index]) * 1000.0, new[index] - old[index], key))
        first[key] = (old[0], new[0])

    moved = [change for change in changes if change[0] > args.moved_ps]
    pins = sorted({change[2][0].split("[")[0] for change in moved})
    print(f"  {len(changes)} tables compared, {len(moved)} moved by more than {args.moved_ps:g} ps, "
          f"{reshaped} of another size compared by their extremes")
    print(f"  port groups with a moved arc: {', '.join(pins) if pins else 'none'}")
    print("  largest changes: at the table entry of the largest change, and at the first entry")
    print("  (least slew and load), with the first entry's value after")
    for size, signed, key in sorted(changes, reverse=True)[:args.top]:
        pin, related, kind, condition, table = key
        label = f"{pin} {kind}{' (' + condition + ')' if condition else ''} {table} from {related}"
        if key in first:
            old, new = first[key]
            print(f"    {signed * 1000.0:+9.2f} ps  {(new - old) * 1000.0:+9.2f} ps  {new:8.3f} ns  {label}")
        else:
            print(f"    {signed * 1000.0:+9.2f} ps  {'':>9}     {'':>8}     {label}")
    by_group = {}
    for size, signed, key in changes:
        group = (key[0].split("[")[0], key[2])
        at_first = abs(first[key][1] - first[key][0]) * 1000.0 if key in first else 0.0
        largest, largest_first = by_group.get(group, (0.0, 0.0))
        by_group[group] = (max(largest, size), max(largest_first, at_first))
    print("  largest change by port group and arc type, anywhere in the table and at the first entry:")
    for (group, kind), (size, at_first) in sorted(by_group.items()):
        print(f"    {group:<12} {kind:<18} {size:8.2f} ps  {at_first:8.2f} ps")
    print("COMPARE FAIL" if failed else "COMPARE DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
