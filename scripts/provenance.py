#!/usr/bin/env python3
# ==========================================================================
# provenance.py: files, sign-off run and commit behind a report
# ==========================================================================

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def shown(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return full


def digests(path):
    sha1 = hashlib.sha1()
    sha256 = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 22):
            sha1.update(block)
            sha256.update(block)
    return sha1.hexdigest(), sha256.hexdigest()


def git(*words):
    return subprocess.run(["git", "-C", ROOT, *words], check=True, capture_output=True,
                          text=True).stdout.strip()


def signoff_lines(folder, hashes):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return [f"no sign-off run found ({shown(path)})"], False
    with open(path) as stream:
        report = json.load(stream)
    states = {}
    for result in report["checks"].values():
        states[result["status"]] = states.get(result["status"], 0) + 1
    counts = ", ".join(f"{count} {state}" for state, count in sorted(states.items()))
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    lines = [f"SIGNOFF {report['verdict']} {report['name']} ({counts})"
             + (", release" if report.get("release") else "")
             + (f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""),
             f"{shown(path)}, written {written:%Y-%m-%d %H:%M} UTC"]

    # The run lists the sha256 of each project file it read, by its path from
    # the project's root. The same path tells whether the run judged this
    # layout. The path counts, not the file name: an ECO's run also reads the
    # earlier layout's 6_final.def as its frozen start.
    read = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()}
    outcomes = {}
    for path, digest in hashes.items():
        name = os.path.basename(path)
        outcome = ("not among the files it read" if path not in read else
                   "the same as it read" if read[path] == digest else "DIFFERENT from what it read")
        outcomes.setdefault(outcome, []).append(name)
    lines += [f"{', '.join(names)}: {outcome}" for outcome, names in outcomes.items()]
    return lines, "DIFFERENT from what it read" in outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--compare", action="append", default=[],
                        help="a layout file to compare with the one the sign-off run read")
    parser.add_argument("--strict", action="store_true",
                        help="fail where a compared layout differs from the one the run read, "
                             "since the report would then pair this layout with another's extraction")
    parser.add_argument("files", nargs="+", help="files the report reads")
    args = parser.parse_args()

    missing = [path for path in args.files + args.compare if not os.path.isfile(path)]
    if missing:
        sys.exit(f"PROVENANCE FAIL: missing {' '.join(missing)}")

    rows = []
    for path in args.files:
        sha1, _ = digests(path)
        rows.append((shown(path), sha1[:10]))
    compared = {os.path.normpath(os.path.relpath(path)): digests(path)[1] for path in args.compare}

    commit = git("rev-parse", "--short=10", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")

    width = max(len(path) for path, _ in rows)
    print(args.title)
    print("=" * len(args.title))
    print()
    print("Files read:")
    for path, sha1 in rows:
        print(f"  {path:<{width}}  sha1 {sha1}")
    (first, *rest), different = signoff_lines(args.signoff, compared)
    print(f"Sign-off run: {first}")
    for line in rest:
        print(f"  {line}")
    print(f"Commit: {commit}{' dirty' if dirty else ''}")
    print()
    if args.strict and different:
        sys.exit("PROVENANCE FAIL: the layout differs from the one that the sign-off run read "
                 "and extracted")


if __name__ == "__main__":
    main()
