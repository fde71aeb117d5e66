#!/usr/bin/env python3
"""Hold a flow stage's figures to zero violations unless signoff/pending lists them."""

import argparse
import sys
from pathlib import Path

# Figure, and the test that it passes
RULES = {
    "setup_wns_ps": lambda value: value >= 0,
    "hold_wns_ps": lambda value: value >= 0,
    "hard_overflow": lambda value: value == 0,
    "drc_violations": lambda value: value == 0,
    "unrouted_nets": lambda value: value == 0,
    "unconnected_supply_pins": lambda value: value == 0,
    "illegal_macros": lambda value: value == 0,
}
REQUIRED = ("setup_wns_ps", "hold_wns_ps")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        if words[0] == "stage":
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"{path}:{number}: '{words[1]}' is not a number")
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Path(args.reports) / args.level / "reports" / f"{args.stage}.txt"
    if not report.exists():
        sys.exit(f"{report}: missing")
    figures = read_figures(report)
    missing = [name for name in REQUIRED if name not in figures]
    if missing:
        sys.exit(f"{report}: no {', '.join(missing)}")

    listed = pending_keys(Path(args.pending))
    misses = 0
    for name, passes in RULES.items():
        if name not in figures:
            continue
        value = figures[name]
        key = f"flow_{args.level}_{args.stage}_{name}"
        if passes(value):
            print(f"pass     {key} {value:g}")
        elif key in listed:
            print(f"pending  {key} {value:g}")
        else:
            print(f"FAIL     {key} {value:g}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
