#!/usr/bin/env python3
"""Copy of a timing model whose delay arcs to the named output pins are made slower by a fixed amount."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, type=Path)
parser.add_argument("--pins", required=True, help="glob of output pin names")
parser.add_argument("--add", required=True, type=float, help="ps added to every cell_rise and cell_fall value")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

lines = args.lib.read_text().splitlines()
out = []
pin = None
pin_depth = 0
depth = 0
table = False
changed = 0
pins = set()
for line in lines:
    found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if found and pin is None:
        pin = found.group(1)
        pin_depth = depth
    if pin is not None and fnmatch.fnmatchcase(pin, args.pins):
        if re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        if table and "values" in line or (table and line.lstrip().startswith('"')):
            def shifted(match):
                return ",".join(f"{float(value) + args.add:g}" for value in match.group(1).split(","))
            line = re.sub(r'"([-0-9.,e]+)"', lambda match: '"' + shifted(match) + '"', line)
            changed += 1
            pins.add(pin)
        if table and line.strip() == "}":
            table = False
    depth += line.count("{") - line.count("}")
    if pin is not None and depth <= pin_depth:
        pin = None
    out.append(line)

if not changed:
    sys.exit(f"views_bad_lib: no delay table of a pin matching {args.pins} in {args.lib}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(out) + "\n")
print(f"views_bad_lib: {args.out}, {len(pins)} pins, {changed} table lines {args.add:+g} ps")
