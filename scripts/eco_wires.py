import argparse
import hashlib
import sys
from pathlib import Path


# Each signal net of a DEF with a digest of its pins and one of its wiring.
def nets_of(path):
    nets = {}
    inside = False
    name = None
    pins = []
    wiring = []
    with open(path) as file:
        for line in file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                pins = [text]
                wiring = []
                routed = False
            elif name is not None:
                if text.startswith("+ ROUTED") or text.startswith("NEW ") or routed:
                    routed = True
                    wiring.append(text)
                else:
                    pins.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = (hashlib.sha1("\n".join(pins).encode()).hexdigest(),
                              hashlib.sha1("\n".join(wiring).encode()).hexdigest())
                name = None
    if not inside:
        sys.exit(f"eco_wires: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="list the nets whose wiring differs between two DEFs")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = nets_of(args.start)
    final = nets_of(args.final)
    lines = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            lines.append(f"removed {name}")
        elif name not in start:
            lines.append(f"added {name}")
        elif start[name][1] != final[name][1]:
            kind = "reconnected" if start[name][0] != final[name][0] else "moved by the router"
            lines.append(f"rerouted {name} ({kind})")
    Path(args.out).write_text("".join(line + "\n" for line in lines))
    counts = {kind: sum(line.startswith(kind) for line in lines) for kind in ("added", "removed", "rerouted")}
    print(f"nets added {counts['added']}, removed {counts['removed']}, rerouted {counts['rerouted']}, "
          f"of which {sum('moved by the router' in line for line in lines)} only moved by the router")


if __name__ == "__main__":
    main()
