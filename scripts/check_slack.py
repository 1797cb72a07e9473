#!/usr/bin/env python3
"""Fails on negative setup or hold slack in a flow report unless signoff/pending lists it."""

import argparse
import re
import sys
from pathlib import Path

KEYS = {"wns": "placed_setup_slack", "hold": "placed_hold_slack"}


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
    args = parser.parse_args()

    if not args.report.exists():
        raise SystemExit(f"check_slack: no report {args.report}")
    slack = read_summary(args.report)
    pending = read_pending(args.pending)
    failed = False
    for name, key in KEYS.items():
        value = slack[name]
        listed = key in pending
        if value < 0 and not listed:
            print(f"FAIL {key}: {value:.1f} ps, not listed in {args.pending}")
            failed = True
        elif value < 0:
            print(f"OPEN {key}: {value:.1f} ps, listed: {pending[key]}")
        elif listed:
            print(f"NOTE {key}: {value:.1f} ps is met, so its pending row can go")
        else:
            print(f"PASS {key}: {value:.1f} ps")
    print(f"tns {slack['tns']:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
