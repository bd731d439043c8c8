#!/usr/bin/env python3
# ==========================================================================
# liberty_scale_arc.py: Liberty copy with one pin's arc scaled
# ==========================================================================

import re
import sys

source, target, pin, timing_type, factor = sys.argv[1:6]
factor = float(factor)

with open(source) as stream:
    lines = stream.read().split("\n")

# Timing groups of the pin
start = lines.index(f'    pin("{pin}") {{')
end = lines.index("    }", start)
groups, opened = [], None
for number in range(start, end):
    if lines[number].strip() == "timing() {":
        opened = number
    elif opened is not None and lines[number] == "      }":
        groups.append((opened, number))
        opened = None

scaled = 0
for first, last in groups:
    if not any(line.strip() == f"timing_type : {timing_type};" for line in lines[first:last]):
        continue
    inside = False
    for number in range(first, last):
        inside = inside or "values(" in lines[number]
        if inside:
            lines[number] = re.sub(r"-?\d+\.\d+|-?\d+(?=[,\"])",
                                   lambda match: f"{float(match.group(0)) * factor:.5f}", lines[number])
            scaled += 1
        inside = inside and not lines[number].rstrip().endswith(");")

if not scaled:
    sys.exit(f"no {timing_type} values on {pin} in {source}")
with open(target, "w") as stream:
    stream.write("\n".join(lines))
print(f"{target}: {scaled} lines of {pin} {timing_type} times {factor}")
