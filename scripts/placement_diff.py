# ==========================================================================
# placement_diff.py: components of two DEFs, place by place
# ==========================================================================
# Usage: python3 placement_diff.py --before DEF --after DEF --added PREFIX
#            [--added PREFIX ...] [--removable PATTERN] [--removed-list REPORT]

import argparse
import fnmatch
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"PLACEMENT DIFF FAIL: {message}")


def components(path):
    """Name to (master, status, x, y, orientation) of every component."""
    found = {}
    declared = None
    words = []
    with open(path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words += line.split()
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            if statement[0] != "-":
                fail(f"{path}: cannot read component '{' '.join(statement)}'")
            name, master = statement[1], statement[2]
            place = (None, None, None, None)
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    if word == "UNPLACED":
                        place = (word, None, None, None)
                    elif statement[index + 1] == "(" and statement[index + 4] == ")":
                        place = (word, int(statement[index + 2]), int(statement[index + 3]),
                                 statement[index + 5])
                    else:
                        fail(f"{path}: cannot read the place of {name}")
            found[name] = (master,) + place
        else:
            fail(f"{path}: no {'COMPONENTS section' if declared is None else 'END COMPONENTS'}")
    if declared != len(found):
        fail(f"{path}: {len(found)} components read, {declared} declared")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--added", action="append", default=[],
                    help="name prefix that every new component must carry")
parser.add_argument("--removable", action="append", default=[],
                    help="master pattern of the components that may go")
parser.add_argument("--removed-list",
                    help="report whose 'filler removed: NAME' lines must name exactly the components gone")
args = parser.parse_args()

before = components(args.before)
after = components(args.after)
print(f"Placement diff: {args.before} to {args.after}")
print(f"Components: {len(before)} before, {len(after)} after")

# Kept components
moved, turned, status, resized = [], [], [], []
for name in before.keys() & after.keys():
    master, state, x, y, orient = before[name]
    new_master, new_state, new_x, new_y, new_orient = after[name]
    if (x, y) != (new_x, new_y):
        moved.append(name)
    if orient != new_orient:
        turned.append(name)
    if state != new_state:
        status.append(name)
    if master != new_master:
        resized.append(name)

# Removed and added components
removed = sorted(before.keys() - after.keys())
added = sorted(after.keys() - before.keys())
removed_masters = Counter(before[name][0] for name in removed)
foreign = [name for name in added if not any(name.startswith(prefix) for prefix in args.added)]
unremovable = [name for name in removed
               if not any(fnmatch.fnmatchcase(before[name][0], pattern) for pattern in args.removable)]
unplaced = [name for name in added if after[name][1] not in ("PLACED", "FIXED")]

print(f"Kept: {len(before) - len(removed)}, moved {len(moved)}, orientation changed {len(turned)}, "
      f"status changed {len(status)}, master changed {len(resized)}")
print(f"Removed: {len(removed)} ({', '.join(f'{count} {master}' for master, count in sorted(removed_masters.items())) or 'none'})")
print(f"Added: {len(added)}, {len(added) - len(foreign)} with the prefix {' or '.join(args.added) or '(none given)'}, "
      f"{len(unplaced)} unplaced")

faults = []
for label, names in (("components moved", moved), ("components changed orientation", turned),
                     ("components changed status", status), ("components changed master", resized),
                     ("components added without the prefix", foreign),
                     ("components removed that are not removable", unremovable),
                     ("components added unplaced", unplaced)):
    if names:
        faults.append(f"{len(names)} {label} ({', '.join(sorted(names)[:5])}{', ...' if len(names) > 5 else ''})")

if args.removed_list:
    with open(args.removed_list) as report:
        listed = set(re.findall(r"filler removed: (\S+)", report.read()))
    if listed != set(removed):
        faults.append(f"the report lists {len(listed)} removed fillers, {len(listed & set(removed))} of them gone, "
                      f"and {len(set(removed) - listed)} are gone unlisted")
    else:
        print(f"Removed components match the {len(listed)} listed in {args.removed_list}")

for fault in faults:
    print(f"PLACEMENT DIFF FAIL: {fault}")
if faults:
    sys.exit(1)
print("PLACEMENT DIFF PASS")
