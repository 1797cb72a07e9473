#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path



def read_summary(path):
    """The worst setup and hold slack of a report_wns / report_worst_slack -min summary, in ps."""
    text = path.read_text()
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        number = re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", words[-1])
        if words[0] == "wns" and number:
            found["wns"] = float(words[-1])
        elif words[0] == "tns" and number:
            found["tns"] = float(words[-1])
        elif line.startswith("worst slack min") and number:
            found["hold"] = float(words[-1])
    missing = [name for name in ("wns", "tns", "hold") if name not in found]
    if missing:
        raise SystemExit(f"check_slack: {path} has no {', '.join(missing)} line")
    return found


def count_violations(path):
    """Markers in the router's violation report; a missing report fails."""
    if not path.exists():
        raise SystemExit(f"check_slack: no router report {path}")
    markers = 0
    for line in path.read_text().splitlines():
        if line.startswith("violation type:"):
            markers += 1
    return markers


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--stage", default="placed", choices=["placed", "routed"])
    parser.add_argument("--drc", type=Path, help="router violation report of a routed design")
    args = parser.parse_args()
    keys = {"wns": f"{args.stage}_setup_slack", "hold": f"{args.stage}_hold_slack"}

    if not args.report.exists():
        raise SystemExit(f"check_slack: no report {args.report}")
    slack = read_summary(args.report)
    pending = read_pending(args.pending)
    failed = False
    if args.drc:
        slack["drc"] = -float(count_violations(args.drc))
        keys["drc"] = f"{args.stage}_router_violations"
    for name, key in keys.items():
        value = slack[name]
        unit = "ps"
        if name == "drc":
            value, unit = -value, "markers"
            if value > 0:
                value = -value
        listed = key in pending
        if value < 0 and not listed:
            print(f"FAIL {key}: {abs(value) if unit == 'markers' else value:.1f} {unit}, not listed in {args.pending}")
            failed = True
        elif value < 0:
            print(f"OPEN {key}: {abs(value) if unit == 'markers' else value:.1f} {unit}, listed: {pending[key]}")
        elif listed:
            print(f"NOTE {key}: {abs(value) if unit == 'markers' else value:.1f} {unit} is met, so its pending row can go")
        else:
            print(f"PASS {key}: {abs(value) if unit == 'markers' else value:.1f} {unit}")
    print(f"tns {slack['tns']:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
