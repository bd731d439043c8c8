#!/usr/bin/env python3
# ==========================================================================
# compare_lef.py: two abstracts, antenna figures apart
# ==========================================================================

"""Compares two LEF abstracts of the block. Every line but the antenna
figures must be equal (size, pins, their layers and shapes, obstructions).
The antenna figures, which follow the wires inside the block, are listed by
kind with the number of pins whose figures changed. Exits 1 on any other
difference or an unreadable file."""

import argparse
import collections
import re
import sys

ANTENNA = re.compile(r"^\s*(ANTENNA\w+)\s")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"LEF COMPARE FAIL: cannot read {path}: {error}")
        sys.exit(1)
    if not any(line.startswith("MACRO ") for line in lines):
        print(f"LEF COMPARE FAIL: {path} holds no MACRO")
        sys.exit(1)
    plain = []
    antenna = collections.defaultdict(list)
    pin = None
    for line in lines:
        match = re.match(r"^\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        match = ANTENNA.match(line)
        if match:
            antenna[(pin, match.group(1))].append(line.strip())
        else:
            plain.append(line)
    return plain, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before_plain, before_antenna = read(args.before)
    after_plain, after_antenna = read(args.after)

    status = 0
    if before_plain != after_plain:
        changed = sum(1 for a, b in zip(before_plain, after_plain) if a != b)
        changed += abs(len(before_plain) - len(after_plain))
        first = next((i for i, (a, b) in enumerate(zip(before_plain, after_plain)) if a != b),
                     min(len(before_plain), len(after_plain)))
        print(f"LEF COMPARE FAIL: {changed} lines other than antenna figures differ, "
              f"first at line {first + 1} of the filtered text")
        status = 1

    kinds = collections.Counter()
    pins = collections.defaultdict(set)
    for key in set(before_antenna) | set(after_antenna):
        if before_antenna.get(key) != after_antenna.get(key):
            kinds[key[1]] += 1
            pins[key[1]].add(key[0])
    print(f"Antenna figures that differ, by kind ({args.before} to {args.after}):")
    for kind in sorted(kinds):
        print(f"  {kind:32s} {len(pins[kind]):4d} pins")
    if not kinds:
        print("  none")
    if status == 0:
        print("LEF COMPARE PASS: size, pins, shapes and obstructions equal; antenna figures as listed")
    sys.exit(status)


if __name__ == "__main__":
    main()
