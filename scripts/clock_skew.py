#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

TOP = "liffey_txq"


def read_arrivals(path, partitions):
    header = None
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header = dict(zip(line[1:].split()[::2], line[1:].split()[1::2]))
            continue
        fields = line.split("\t")
        try:
            pin, early, late = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            sys.exit("%s:%d: cannot read '%s'" % (path, number, line))
        level = pin.split("/", 1)[0]
        if level not in partitions:
            level = TOP
        arrivals.setdefault(level, []).append(late)
    if header is None or header.get("clocks") != "propagated":
        sys.exit("%s: the clocks were not propagated, so there is no skew to measure" % path)
    return header, arrivals


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--levels", required=True, help="partition instances that must have registers, comma separated")
    parser.add_argument("--pending", help="a miss at a corner passes when this file lists clock_skew_CORNER")
    parser.add_argument("arrivals", nargs="+")
    args = parser.parse_args()
    listed = pending_keys(Path(args.pending)) if args.pending else set()

    partitions = args.levels.split(",")
    failed = False
    for path in args.arrivals:
        header, arrivals = read_arrivals(path, partitions)
        missing = [level for level in [TOP] + partitions if level not in arrivals]
        if missing:
            sys.exit("%s: no core-clock registers found in %s" % (path, " ".join(missing)))
        print("%s, corner %s: core-clock arrival at the registers, ps" % (path, header.get("corner", "?")))
        print("%-12s %8s %8s %8s %8s" % ("level", "registers", "min", "mean", "max"))
        for level in sorted(arrivals):
            values = arrivals[level]
            print("%-12s %8d %8.1f %8.1f %8.1f" % (level, len(values), min(values), sum(values) / len(values), max(values)))
        worst = None
        for late_level in arrivals:
            for early_level in arrivals:
                if late_level == early_level:
                    continue
                skew = max(arrivals[late_level]) - min(arrivals[early_level])
                if worst is None or skew > worst[0]:
                    worst = (skew, late_level, early_level)
        skew, late_level, early_level = worst
        key = "clock_skew_%s" % header.get("corner", "?")
        over = skew > args.limit
        verdict = "OVER" if over else "within"
        note = " (listed as %s)" % key if over and key in listed else ""
        print("skew across levels %.1f ps (latest register in %s, earliest in %s), %s the %.0f ps limit%s"
              % (skew, late_level, early_level, verdict, args.limit, note))
        failed |= over and key not in listed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
