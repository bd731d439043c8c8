#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpt.py: some checks of a sign-off run, as text for the records
# ==========================================================================

import argparse
import json
import os

FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
           "setup_slack_ns", "hold_slack_ns", "power_mw"]

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of the sign-off run")
parser.add_argument("--title", required=True)
parser.add_argument("--check", action="append", required=True, help="a check to copy, in order")
args = parser.parse_args()

path = os.path.join(args.run, "report.json")
with open(path) as stream:
    report = json.load(stream)

print(args.title)
print(f"Excerpt of {path}, written by sign-off, by scripts/signoff_excerpt.py")
print()
print(f"verdict: SIGNOFF {report['verdict']} {report['name']}")
figures = report.get("figures", {})
print("figures:", ", ".join(f"{name}={figures[name]}" for name in FIGURES if name in figures))
for name in args.check:
    check = report["checks"].get(name)
    if check is None:
        raise SystemExit(f"EXCERPT FAIL: the run has no check {name}")
    print()
    print(f"{check['status'].upper()}  {name}")
    for item in check.get("items", []):
        print(f"  {item['status']} {item['name']}: {item['text'][:160]}")
    for note in check.get("notes", []) or []:
        print(f"  note: {note[:160]}")
