import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="hold a bench run of sign-off to the runs that must fail and those that must pass")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fail", nargs="+", required=True, help="runs (+test= names) that must fail")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        sys.exit(f"FAIL no sign-off report at {report}")
    checks = json.loads(report.read_text()).get("checks", {})
    if "bench" not in checks:
        sys.exit(f"FAIL {report} has no bench check")
    runs = {item["name"][len("run/test="):]: item for item in checks["bench"].get("items", [])
            if item["name"].startswith("run/test=")}
    if not runs:
        sys.exit(f"FAIL {report} lists no bench run")

    # OUTCOME OF EACH RUN
    failures = 0
    for name in args.fail:
        if name not in runs:
            print(f"FAIL {name}: not among the runs of the bench")
            failures += 1
    for name, item in runs.items():
        expected = "fail" if name in args.fail else "pass"
        status = item["status"]
        verdict = "PASS" if status == expected else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {status}, expected {expected}: {item.get('text', '').splitlines()[0] if item.get('text') else ''}")
    print("BENCH OUTCOME " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
