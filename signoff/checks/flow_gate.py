import argparse
import fnmatch
import os
import re
import sys


# PENDING LIST
def read_pending(path):
    keys = []
    if not os.path.exists(path):
        return keys
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatch(key, pattern) for pattern in keys)


# STAGE REPORT
def read_figures(report):
    figures = {}
    for line in open(report):
        match = re.match(r"worst slack (max|min) (-?\d+(?:\.\d+)?)$", line.strip())
        if match:
            figures["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = read_pending(args.pending)
    report = os.path.join(args.build, args.level, f"{args.stage}.rpt")
    if not os.path.exists(report):
        print(f"FLOW GATE FAIL {report} does not exist")
        return 1
    figures = read_figures(report)
    failures = []
    for kind in ("setup", "hold"):
        if kind not in figures:
            print(f"FLOW GATE FAIL {report} has no {kind} slack line")
            return 1
        key = f"flow-{kind}-{args.level}"
        print(f"{key}: worst slack {figures[kind]:.1f} ps")
        if figures[kind] < 0 and not listed(key, keys):
            failures.append(f"{kind} slack {figures[kind]:.1f} ps at {args.stage}, not in {args.pending}")

    if args.stage.startswith("5_route"):
        drc = os.path.join(args.build, args.level, f"{args.stage}.drc.rpt")
        if not os.path.exists(drc):
            print(f"FLOW GATE FAIL {drc} does not exist")
            return 1
        count = sum(1 for line in open(drc) if line.startswith("violation type"))
        key = f"flow-drc-{args.level}"
        print(f"{key}: {count} router violations")
        if count and not listed(key, keys):
            failures.append(f"{count} router violations, not in {args.pending}")

    for failure in failures:
        print(f"fail: {failure}")
    print(f"FLOW GATE {'FAIL' if failures else 'PASS'} {args.level} {args.stage}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
