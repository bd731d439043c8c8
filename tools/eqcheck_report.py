#!/usr/bin/env python3
# ==========================================================================
# eqcheck_report.py: pass only a fully proven eqcheck run
# ==========================================================================

import argparse
import json
import re
import sys

OPEN_COUNTS = ("one_sided", "agreed_open", "open", "broken", "cell_mismatch")

parser = argparse.ArgumentParser()
parser.add_argument("status", type=int, help="exit status of eqcheck")
parser.add_argument("report", help="report_json of the job")
parser.add_argument("log", help="log_file of the job")
parser.add_argument("--spares", metavar="NETLIST",
                    help="candidate netlist whose spare flops (spare_*) may stand without a partner")
args = parser.parse_args()

# A layout's spare flops have no partner in a synthesized netlist. Each
# one leaves one register unpaired and its data pin one-sided, and no more
# than that may stay open.
spares = 0
if args.spares:
    try:
        with open(args.spares) as handle:
            spares = len(re.findall(r"^\s*sg13g2_s?dfrbpq?_\d+\s+\\?spare_\w*\s*\(", handle.read(), re.M))
    except OSError as error:
        print(f"equivalence FAIL: no readable netlist {args.spares}: {error}")
        sys.exit(1)
    if spares == 0:
        print(f"equivalence FAIL: no spare flop in {args.spares}")
        sys.exit(1)

faults = []


def fault(text):
    faults.append(text)


def field(table, *keys):
    value = table
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fault("report.json lacks " + ".".join(keys))
            return None
        value = value[key]
    return value


# Exit status
if args.status != 0:
    fault(f"eqcheck exited with {args.status}")

# Report
try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"equivalence FAIL: no readable report: {error}")
    sys.exit(1)

verdict = field(report, "verdict")
if verdict != "EQUIVALENT":
    fault(f"verdict {verdict}: {report.get('why', '')}")
exit_code = field(report, "exit_code")
if exit_code != 0:
    fault(f"report exit_code {exit_code}")
end = field(report, "end")
if end != "pass":
    fault(f"run ended as {end}")
budget = field(report, "budget")
if budget is not None:
    fault(f"budget {budget} ran out")
for reason in field(report, "reasons") or []:
    fault(f"reason {reason.get('code')}: {reason.get('detail')}")

# The claim is the tool's own word that the certificate was replayed. Any
# other wording, such as a pass that rests on simulation, is no proof.
claim = field(report, "claim") or ""
if not claim.startswith("the Lean checker accepted the certificate"):
    fault(f"no checked certificate: claim '{claim}'")

# Compare points
comparable = field(report, "comparison", "compare_points_comparable")
compared = field(report, "comparison", "compare_points_compared")
if not comparable:
    fault("no compare points were compared")
elif compared != comparable:
    fault(f"{compared} of {comparable} compare points compared")
sat_result = field(report, "comparison", "sat_result")
if sat_result != "UNSAT":
    fault(f"sat_result {sat_result}")
differences = field(report, "comparison", "differences_found")
if differences != 0:
    fault(f"{differences} differences found")

designs = field(report, "designs") or []
if len(designs) != 2:
    fault(f"report.json holds {len(designs)} designs, not 2")
for design in designs:
    role = design.get("role", "?")
    points = design.get("compare_points")
    if not isinstance(points, dict):
        fault(f"report.json lacks compare_points of the {role}")
        continue
    for name in OPEN_COUNTS:
        allowed = spares if (name == "one_sided" and role == "candidate") else 0
        if points.get(name) != allowed:
            fault(f"{role}: {name} = {points.get(name)}" + (f", not the {allowed} spare flops" if allowed else ""))
    skipped = points.get("skipped")
    if not isinstance(skipped, dict):
        fault(f"report.json lacks compare_points.skipped of the {role}")
        continue
    for name, count in skipped.items():
        if count != 0:
            fault(f"{role}: skipped {name} = {count}")

if spares:
    unpaired = field(report, "registers", "unpaired")
    if unpaired != [0, spares]:
        fault(f"registers unpaired {unpaired}, not the candidate's {spares} spare flops alone")

# Log
try:
    with open(args.log) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    lines = []
    fault(f"no readable log: {error}")
lines = [re.sub(r"^(\[[^]]*\]\s*)+", "", line) for line in lines]
verdicts = [line for line in lines if line.startswith("Verdict: ")]
if len(verdicts) != 1:
    fault(f"{len(verdicts)} verdict lines in the log")
elif not verdicts[0].startswith("Verdict: EQUIVALENT (exit 0)"):
    fault("log: " + verdicts[0])
for line in lines:
    if re.search(r"not decided|undecided|NOT VERIFIED|random", line):
        fault("log: " + line)

# Summary
resources = report.get("resources") or {}
summary = (f"{compared} of {comparable} compare points, "
           f"{resources.get('wall_s') or 0:.1f} s on "
           f"{resources.get('hardware_threads')} threads")
if faults:
    for text in dict.fromkeys(faults):
        print(f"equivalence FAIL: {text}")
    print(f"equivalence FAIL: {summary}")
    sys.exit(1)
print(f"equivalence PASS: {summary}, every one proven and the certificate "
      f"checked" + (f", {spares} spare flops of the candidate unpaired" if spares else ""))
