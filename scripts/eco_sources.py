import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def design_paths(design):
    bench = design["bench"]
    return design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]


def main():
    parser = argparse.ArgumentParser(description="copy the design and bench into the build and apply the ECO's patches")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_NS",
                        help="set a clock's period and target in the copy's design.json (a speed grade's bench period)")
    parser.add_argument("--flow-sdc", action="append", default=[],
                        help="constraints that the copy's design.json names for the flow, in place of the project's")
    args = parser.parse_args()

    # COPY
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    design = json.loads(Path(args.design).read_text())
    for name in design_paths(design):
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)
    shutil.copy2(args.design, out / "design.json")

    # PATCHES
    # Applied in the order given. A patch that leaves a reject or a fuzzy hunk stops the copy.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply to the copy in {out}")

    # DESCRIPTION OF THE COPY
    # Sources and bench point into the copy. The specification and the model stay those of the project.
    design = json.loads((out / "design.json").read_text())
    for name in design_paths(design):
        if not (out / name).exists():
            sys.exit(f"eco_sources: {name} is named in the patched design.json but missing from {out}")
    design["files"] = [str(out / name) for name in design["files"]]
    design["inc"] = [str(out / name) for name in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [str(out / name) for name in design["bench"][key]]
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco_sources: --clock {setting} names no single clock of design.json with a period")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(args.patch)} patches applied in {out}")


if __name__ == "__main__":
    main()
