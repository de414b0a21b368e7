#!/usr/bin/env python3
"""Test top for the timing model: the block's ports, passed straight to one instance of the block."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path, help="the block's netlist, for its port list")
parser.add_argument("--top", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

# PORTS
# Declarations follow the module header, ahead of the first wire or cell.
ports = []
with args.netlist.open() as netlist:
    inside = False
    for line in netlist:
        if line.startswith(f"module {args.top} "):
            inside = True
            continue
        if not inside:
            continue
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if found:
            ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        elif re.match(r"\s*(wire|\w+_ASAP7|endmodule)", line):
            break
if not ports:
    sys.exit(f"views_wrapper: no ports of {args.top} in {args.netlist}")

lines = [f"// Written by scripts/views_wrapper.py from {args.netlist}.",
         f"module {args.top}_test_top ({', '.join(name for _, _, name in ports)});"]
lines += [f"  {direction} {(width + ' ') if width else ''}{name};" for direction, width, name in ports]
lines.append(f"  {args.top} {args.instance} (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
lines += ["  );", "endmodule", ""]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines))
print(f"views_wrapper: {args.out}, {len(ports)} ports")
