#!/usr/bin/env python3
# ==========================================================================
# setup_arcs.py: largest setup arc of each input group
# ==========================================================================

import argparse
import collections
import re
import sys


def block(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


parser = argparse.ArgumentParser(description="Largest setup arc of each input group of a timing model, "
                                             "at the tables' first entry (least slew and load)")
parser.add_argument("liberty")
args = parser.parse_args()

with open(args.liberty) as stream:
    text = stream.read()

largest = {}
for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
    body = block(text, pin.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        arc = block(body, timing.end())
        if "setup_rising" not in arc:
            continue
        for table in re.finditer(r"\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{(.*?)\}", arc, re.S):
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(1))
            if not values:
                continue
            first = float(values.group(1).split(",")[0])
            group = re.sub(r"\[\d+\]", "", pin.group(1))
            if group not in largest or first > largest[group][0]:
                largest[group] = (first, pin.group(1))

if not largest:
    print(f"SETUP ARCS FAIL: no setup arc in {args.liberty}")
    sys.exit(1)
print(f"Largest setup arc by input group, first table entry, {args.liberty}")
for group, (value, name) in sorted(largest.items()):
    print(f"  {group:12s} {value:8.3f} ns  {name}")
