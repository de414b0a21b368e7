#!/usr/bin/env python3
"""Fail on router violations or negative slack in the flow's route report, unless signoff/pending lists them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/flow/reports/route.txt")
parser.add_argument("--drc", default="build/flow/reports/route_drc.rpt")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--name", default="golmud_cfo", help="the configuration whose pending rows apply")
arguments = parser.parse_args()

# PENDING ROWS
pending = []
try:
    with open(arguments.pending) as handle:
        pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
except FileNotFoundError:
    pass


def listed(key):
    return any(re.fullmatch(row.replace("*", ".*"), key) for row in pending)


# SLACK TABLES
try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit("FAIL cannot read %s: %s" % (arguments.report, error))

failures = []
tables = 0
section = None
for line in text.splitlines():
    heading = re.match(r"^(Setup|Hold|Shift mode setup|Shift mode hold)\b", line)
    if heading:
        section = heading.group(1).lower().replace("shift mode ", "shift_")
        tables += 1
        continue
    row = re.match(r"^\s+(\S.*?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)$", line)
    if section and row:
        group, worst = row.group(1), float(row.group(2))
        key = "%s:slack:%s/%s" % (arguments.name, section, group.replace(" ", "_"))
        if worst < 0 and not listed(key):
            failures.append("%s %.1f ps" % (key, worst))
        print("%-40s %9.1f ps" % (key, worst))
if tables < 4:
    failures.append("the report has %d slack tables, 4 expected" % tables)

# ROUTER VIOLATIONS
try:
    markers = sum(1 for line in open(arguments.drc) if re.search(r"violation type", line, re.I))
except OSError as error:
    sys.exit("FAIL cannot read %s: %s" % (arguments.drc, error))
print("%-40s %9d" % ("router violations", markers))
if markers and not listed("%s:routing" % arguments.name):
    failures.append("%d router violations" % markers)

for failure in failures:
    print("FAIL", failure)
print("ROUTE CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
