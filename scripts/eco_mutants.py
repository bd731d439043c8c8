#!/usr/bin/env python3
# ==========================================================================
# eco_mutants.py: SAT_COUNT mutants against the top-level testbench
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

RUNS = ["+test=ahb", "+test=stalls +seed=2", "+test=extremes", "+test=rstn", "+test=hresetn"]
PERIOD = "+period_ns=7.52"
RUN_TIMEOUT = 120
BENCH = ["tb/fkf_stream_source.sv", "tb/fkf_ahb_master.sv", "tb/fkf_tb.sv"]


# ==========================================================================
# Mutant list
# ==========================================================================

def read_list(path):
    """Blocks of name, file, from and to lines, separated by blank lines."""
    mutants = []
    entry = {}
    for number, line in enumerate(open(path).read().splitlines() + [""], 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if entry:
                missing = {"name", "file", "from", "to"} - set(entry)
                if missing:
                    sys.exit("%s: mutant ending at line %d lacks %s" % (path, number, ", ".join(sorted(missing))))
                mutants.append(entry)
                entry = {}
            continue
        match = re.match(r"(name|file|from|to):\s?(.*)$", line)
        if not match:
            sys.exit("%s:%d: unread line: %s" % (path, number, line))
        entry[match.group(1)] = match.group(2).strip()
    if not mutants:
        sys.exit("%s holds no mutant" % path)
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        sys.exit("%s repeats a mutant name" % path)
    return mutants


def apply(source, target, mutant):
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(target, "rtl"))
    path = os.path.join(target, mutant["file"])
    text = open(path).read()
    found = text.count(mutant["from"])
    if found != 1:
        sys.exit("mutant %s: '%s' found %d times in %s" % (mutant["name"], mutant["from"], found, mutant["file"]))
    open(path, "w").write(text.replace(mutant["from"], mutant["to"]))


# ==========================================================================
# Build and runs
# ==========================================================================

def build(source, rtl_root, out, jobs):
    design = json.load(open(os.path.join(source, "design.json")))
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        sys.exit("kit models missing: %s" % " ".join(missing))
    rtl = [os.path.join(rtl_root, path) for path in design["files"]]
    bench = [os.path.join(source, path) for path in BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", design["bench"]["top"],
               "--Mdir", os.path.join(out, "obj"), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += models + rtl + bench
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("build failed, see %s" % os.path.join(out, "build.log"))
    return os.path.join(out, "obj", "V" + design["bench"]["top"])


def run_all(binary, out, jobs):
    """Verdict and first failing line of each run, at most jobs at once."""
    results = {}
    pending = list(RUNS)
    active = []
    while pending or active:
        while pending and len(active) < jobs:
            plusargs = pending.pop(0)
            log_path = os.path.join(out, plusargs.strip("+").replace(" +", ",") + ".log")
            process = subprocess.Popen([binary] + plusargs.split() + [PERIOD], stdout=open(log_path, "w"),
                                       stderr=subprocess.STDOUT)
            active.append((plusargs, process, time.time(), log_path))
        for entry in list(active):
            plusargs, process, start, log_path = entry
            if process.poll() is None and time.time() - start < RUN_TIMEOUT:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                results[plusargs] = (False, "time-out after %d s" % RUN_TIMEOUT)
            else:
                results[plusargs] = verdict(process.returncode, log_path)
            active.remove(entry)
        time.sleep(0.2)
    return results


def verdict(code, log_path):
    lines = [line for line in open(log_path).read().splitlines() if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
    if code == 0 and failure is None and lines and lines[-1] == "BENCH PASS":
        return True, "BENCH PASS"
    return False, failure or "exit %d without BENCH PASS" % code


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", help="mutant list")
    parser.add_argument("source", help="patched source tree")
    parser.add_argument("out", help="work folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()

    mutants = read_list(args.list)
    if args.only:
        unknown = set(args.only) - {m["name"] for m in mutants}
        if unknown:
            sys.exit("unknown mutants: %s" % " ".join(sorted(unknown)))
        mutants = [m for m in mutants if m["name"] in args.only]
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # Unmutated design
    base = os.path.join(args.out, "base")
    os.makedirs(base)
    results = run_all(build(args.source, args.source, base, args.jobs), base, args.jobs)
    failed = [p for p in RUNS if not results[p][0]]
    for plusargs in RUNS:
        print("base %-16s %s" % (plusargs, results[plusargs][1]))
    if failed:
        print("FAIL: the bench fails with no mutant on")
        print("0 passed, %d failed" % len(mutants))
        return 1

    # One mutant at a time
    rows = []
    for mutant in mutants:
        folder = os.path.join(args.out, mutant["name"])
        os.makedirs(folder)
        apply(args.source, folder, mutant)
        results = run_all(build(args.source, folder, folder, args.jobs), folder, args.jobs)
        caught = [p for p in RUNS if not results[p][0]]
        line = results[caught[0]][1] if caught else "every run passed"
        rows.append((mutant["name"], bool(caught), ",".join(p.strip("+") for p in caught), line))
        print("%-8s %-28s %s" % ("caught" if caught else "SURVIVED", mutant["name"], line[:120]), flush=True)

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for name, caught, runs, line in rows:
            summary.write("%s\t%s\t%s\t%s\n" % (name, "caught" if caught else "survived", runs, line))
    survivors = [name for name, caught, _, _ in rows if not caught]
    if survivors:
        print("FAIL: %d survived: %s" % (len(survivors), " ".join(survivors)))
    print("%d passed, %d failed" % (len(rows) - len(survivors), len(survivors)))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
