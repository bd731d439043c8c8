#!/usr/bin/env python3
# ==========================================================================
# eqcheck_points.py: registers whose next state differs, from a report
# ==========================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report_json of an eqcheck job")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"POINTS FAIL: no readable report: {error}")
    sys.exit(1)

diagnosis = report.get("diagnosis")
if not isinstance(diagnosis, dict) or "failing" not in diagnosis:
    print(f"POINTS FAIL: the report has no list of differing points (verdict {report.get('verdict')})")
    sys.exit(1)
if diagnosis.get("undecided", 0):
    print(f"POINTS FAIL: {diagnosis['undecided']} points were not decided")
    sys.exit(1)

for point in diagnosis["failing"]:
    register, _, pin = point["golden"].rpartition(":")
    print(f"differs: {register} {pin}")
for note in diagnosis.get("notes", []):
    print(f"note: {note}")
print(f"unpaired: {sum(1 for entry in diagnosis.get('unmatched', []) if entry.get('design') == 'golden')} registers of the golden")
print(f"verdict: {report.get('verdict')}")
