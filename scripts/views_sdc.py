#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner, and the SDC that a top puts around the block's timing model."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT_COMMANDS = ("set_input_delay", "set_output_delay")
SYNCHRONOUS = ("clk_dsp", "clk_h", "clk_q")
FORBIDDEN = (r"/opt/", r"\bat_mean_arrival\b", r"\bchain_clock\b", r"\$outside\b", r"^\s*source\s", r"^\s*proc\s")


def fail(message):
    sys.exit(f"views_sdc: {message}")


def read_budgets(path):
    """Port delays with their numbers, the mean arrival of each clock and the reference arrivals."""
    delays = []
    means = {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "delay" and len(fields) == 7:
            command, bound, clock, port = fields[1:5]
            delays.append({"command": command, "bound": bound, "clock": clock, "port": port,
                           "budget": float(fields[5]), "value": float(fields[6])})
        elif fields[0] == "clock" and len(fields) == 4:
            means[fields[1]] = (float(fields[2]), int(fields[3]))
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        else:
            fail(f"{path}:{number}: unread line")
    if not delays:
        fail(f"{path} holds no port delay")
    return delays, means, references


def commands(text):
    """Commands with continuations joined; each is (text, brace depth before it, brace depth after it)."""
    joined = []
    pending = ""
    depth = 0
    for line in text.splitlines():
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.rstrip().endswith("\\") and not line.lstrip().startswith("#"):
            pending = line.rstrip()[:-1].rstrip()
            continue
        start = depth
        if not line.lstrip().startswith("#"):
            depth += line.count("{") - line.count("}")
        joined.append((line, start, depth))
    return joined


def port_patterns(line):
    patterns = []
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", line):
        patterns += match.group(1).strip("{}").split()
    return patterns


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(ports, widths):
    """Ports with whole buses folded to NAME[*]."""
    buses = defaultdict(set)
    names = []
    for port in ports:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if found:
            buses[found.group(1)].add(int(found.group(2)))
        else:
            names.append(port)
    for bus, bits in buses.items():
        if len(bits) == widths[bus]:
            names.append(f"{bus}[*]")
        else:
            names += [f"{bus}[{bit}]" for bit in bits]
    return sorted(names, key=natural)


def delay_lines(rows, widths):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["command"], row["clock"], row["bound"], round(row["value"], 2))].append(row["port"])
    lines = []
    for (command, clock, bound, value), ports in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
        names = " ".join(port_list(ports, widths))
        lines.append(f"{command} -clock {clock} -{bound} {value:.2f} -source_latency_included "
                     f"-network_latency_included [get_ports {{{names}}}]")
    return lines


def handoff(text, delays, widths):
    """The committed SDC with its port budgets as numbers and the helper's lines taken out."""
    out = []
    placed = set()
    dropped = False
    for line, before, after in commands(text):
        code = line.strip()
        if not code and dropped:
            continue
        dropped = False
        # Only the helper's procs and loops are left out; constraints in any other block would be lost.
        if not before and after and not re.match(r"(proc|foreach|dict for) ", code):
            fail(f"a block that this script cannot turn into numbers: {code}")
        if before or after or code.startswith("source ") or re.match(r"set outside ", code):
            dropped = True
            if code.startswith("foreach port [get_ports"):
                rows = [row for row in delays if row["port"] not in placed
                        and any(matches(row["port"], pattern) for pattern in port_patterns(code))]
                out += delay_lines(rows, widths)
                placed.update(row["port"] for row in rows)
            continue
        if code.split()[:1] and code.split()[0] in PORT_COMMANDS:
            patterns = port_patterns(code)
            rows = [row for row in delays if row["port"] not in placed
                    and (not patterns or any(matches(row["port"], pattern) for pattern in patterns))]
            # The first command on a set of ports writes every delay of those ports, -max and -min.
            out += delay_lines(rows, widths)
            placed.update(row["port"] for row in rows)
            continue
        out.append(line)

    missing = {row["port"] for row in delays} - placed
    if missing:
        fail(f"{len(missing)} ports with a delay fit no port command of the SDC, first {sorted(missing, key=natural)[0]}")
    return unused_variables_removed(out)


def unused_variables_removed(lines):
    """Drops 'set NAME ...' lines whose variable no other line reads."""
    while True:
        kept = []
        changed = False
        for line in lines:
            found = re.match(r"\s*set (\w+) ", line)
            if found and not any(f"${found.group(1)}" in other for other in lines if other is not line):
                changed = True
                continue
            kept.append(line)
        lines = kept
        if not changed:
            return lines


def tidy(lines):
    """Comment blocks left above no command go, with runs of blank lines. The first block is the head."""
    blocks = [[]]
    for line in lines:
        if line.strip():
            blocks[-1].append(line)
        elif blocks[-1]:
            blocks.append([])
    kept = blocks[:1] + [block for block in blocks[1:]
                         if block and not all(line.lstrip().startswith("#") for line in block)]
    return [line for block in kept for line in block + [""]]


def model_sdc(lines, delays, widths, instance):
    """The hand-off constraints as a top reads them around the block's Liberty model."""
    out = []
    inner = []
    for line in lines:
        code = line.strip()
        if code.startswith("create_generated_clock"):
            target = re.search(r"(\[get_pins [^\]]+\])\s*$", code)
            if not target:
                fail(f"a generated clock on no pin: {code}")
            out.append(code.replace(target.group(1), "-add [get_ports clk_dsp]"))
            continue
        exception = code.split()[:1] and code.split()[0] in ("set_max_delay", "set_false_path", "set_multicycle_path")
        if (code.startswith("set_timing_derate") and "get_lib_cells" in code) or \
                (exception and "get_clocks" in code and "get_ports" not in code and "$" not in code):
            # The comment above such a command goes with it.
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            inner.append(code)
            continue
        out.append(line)

    port_clock = {}
    for row in delays:
        port_clock.setdefault(row["port"], set()).add(row["clock"])
    if any(len(clocks) != 1 for clocks in port_clock.values()):
        fail("a port has delays of two clocks")


    generated = [code for code in out if code.startswith("create_generated_clock")]
    if generated:
        out += ["", "# BOUNDARY",
                "# clk_dsp, clk_h and clk_q all reach the model's clk_dsp pin, but each port is launched or captured",
                "# by the registers of one of them only, so the other two are cut at the port's pin."]
        for clock in SYNCHRONOUS:
            others = " ".join(other for other in SYNCHRONOUS if other != clock)
            for command, option in (("set_input_delay", "-to"), ("set_output_delay", "-from")):
                ports = sorted({row["port"] for row in delays if row["clock"] == clock and row["command"] == command})
                if not ports:
                    continue
                pins = " ".join(f"{instance}/{name}" for name in port_list(ports, widths))
                out.append(f"set_false_path {option} [get_clocks {{{others}}}] -through [get_pins {{{pins}}}]")
    if inner:
        out += ["", "# INSIDE THE MODEL",
                "# These constraints act on paths inside the block, which the model already holds:"]
        out += [f"#   {code}" for code in inner]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path, help="committed SDC of the mode")
    parser.add_argument("--budgets", required=True, type=Path, help="port delays as the layout session applied them")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--instance", required=True, help="the block's instance in a top")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--model-out", required=True, type=Path)
    args = parser.parse_args()

    delays, means, references = read_budgets(args.budgets)
    widths = defaultdict(int)
    for row in delays:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", row["port"])
        if found:
            widths[found.group(1)] = max(widths[found.group(1)], int(found.group(2)) + 1)

    body = handoff(args.sdc.read_text(), delays, widths)

    latency = ["# CLOCK LATENCY",
               f"# Mean arrival of each clock at its registers at the {args.corner} corner, and the early and late arrival",
               "# of the register that each port budget counts from. Every port delay above already holds its clock's",
               "# latency, so it is the same whether the clocks are ideal or propagated."]
    for clock, (mean, count) in sorted(means.items()):
        latency.append(f"#   {clock:9s} mean {mean:7.1f} ps over {count} registers")
    for clock, (pin, early, late) in sorted(references.items()):
        latency.append(f"#   {clock:9s} {early:7.1f} ps early and {late:7.1f} ps late at {pin.replace(chr(92), '')}")
    latency.append("set_propagated_clock [all_clocks]")

    head = [f"# Written by scripts/views_sdc.py from {args.sdc} and the layout of the flow's ECO stage, {args.mode} mode",
            f"# at the {args.corner} corner. Times in ps.", ""]
    handoff_lines = tidy(head + body + [""] + latency)
    for line in handoff_lines:
        if not line.lstrip().startswith("#") and any(re.search(mark, line) for mark in FORBIDDEN):
            fail(f"a helper is left in: {line.strip()}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(handoff_lines))

    model_head = [f"# Written by scripts/views_sdc.py for a top that holds the block as its Liberty model, {args.mode}",
                  f"# mode at the {args.corner} corner, instance {args.instance}. Times in ps.", ""]
    model = tidy(model_head + model_sdc(body, delays, widths, args.instance) + ["", "set_propagated_clock [all_clocks]"])
    args.model_out.parent.mkdir(parents=True, exist_ok=True)
    args.model_out.write_text("\n".join(model))
    print(f"views_sdc: {args.out} and {args.model_out}, {len(delays)} port delays, "
          + ", ".join(f"{clock} mean {mean:.1f} ps" for clock, (mean, _) in sorted(means.items())))


if __name__ == "__main__":
    main()
