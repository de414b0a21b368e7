#!/usr/bin/env python3
"""Port group slack through the timing model against flat timing of the routed block."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(none|-?\d+\.\d+)(?:\s+(.*))?$")

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, type=Path, help="folder with flat_NAME.txt, committed_NAME.txt and model_NAME.txt")
parser.add_argument("--names", required=True, nargs="+", help="mode and corner names such as func_SS")
parser.add_argument("--tolerance", required=True, type=float, help="largest difference in ps")
parser.add_argument("--known", nargs="*", default=[], help="GROUP:CHECK comparisons that are listed misses")
args = parser.parse_args()


def read_table(path, side, name):
    """Rows of one side: {(group, check): (slack or None, path)}. An unread line fails the check."""
    if not path.is_file():
        return None, f"no table {path}"
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["views", "check", side] or lines[0].split()[3:] != name.split("_"):
        return None, f"{path} is not the {side} table of {name}"
    rows = {}
    for line in lines[1:]:
        found = ROW.match(line)
        if not found:
            return None, f"{path}: unread line '{line}'"
        slack = None if found.group(3) == "none" else float(found.group(3))
        rows[(found.group(1), found.group(2))] = (slack, found.group(4) or "")
    if not rows:
        return None, f"{path} holds no row"
    return rows, ""


def text(slack):
    return "none" if slack is None else f"{slack:.2f}"


failures = 0
misses = 0
passes = 0
compared = 0
print(f"{'verdict':7s} {'name':9s} {'group':8s} {'check':5s} {'flat':>9s} {'model':>9s} {'diff':>7s} {'committed':>10s}")
for name in args.names:
    tables = {}
    for side in ("flat", "committed", "model"):
        tables[side], problem = read_table(args.dir / f"{side}_{name}.txt", side, name)
        if tables[side] is None:
            print(f"FAIL    {name:9s} {problem}")
            failures += 1
    if None in tables.values():
        continue
    keys = sorted(set(tables["flat"]) | set(tables["model"]))
    for group, check in keys:
        flat = tables["flat"].get((group, check))
        model = tables["model"].get((group, check))
        committed = tables["committed"].get((group, check), (None, ""))[0]
        known = f"{group}:{check}" in args.known
        if flat is None or model is None:
            verdict, detail = "FAIL", f"{'flat' if flat is None else 'model'} side has no row"
            diff = ""
        else:
            compared += 1
            if flat[0] is None and model[0] is None:
                verdict, diff, detail = "PASS", "", ""
            elif flat[0] is None or model[0] is None:
                verdict, diff, detail = "FAIL", "", "timed on one side only"
            else:
                difference = model[0] - flat[0]
                diff = f"{difference:+.2f}"
                verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                detail = ""
            if known:
                # A listed miss must still miss; one that passes has to leave the list.
                verdict, detail = ("MISS", "listed") if verdict == "FAIL" else ("FAIL", "listed as a miss but passes")
        if verdict == "FAIL":
            failures += 1
        if verdict == "MISS":
            misses += 1
        if verdict == "PASS":
            passes += 1
        print(f"{verdict:7s} {name:9s} {group:8s} {check:5s} {text(flat[0] if flat else None):>9s} "
              f"{text(model[0] if model else None):>9s} {diff:>7s} {text(committed):>10s} {detail}".rstrip())

if compared == 0:
    failures += 1
if failures:
    print(f"VIEWS CHECK FAIL: {failures} of {compared} comparisons, tolerance {args.tolerance} ps")
    sys.exit(1)
print(f"VIEWS CHECK PASS: {passes} of {compared} comparisons within {args.tolerance} ps, {misses} listed misses")
