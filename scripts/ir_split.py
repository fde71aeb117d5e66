#!/usr/bin/env python3
import argparse
import json
import os
import sys

TOP = "liffey_txq"
PARTITIONS = ["txq_bank", "txq_sched"]
TOP_LIMIT_PCT = 2.0
PARTITION_LIMIT_PCT = 1.0
PATH_LIMIT_PCT = 3.0


def drop_of(reports, name):
    path = os.path.join(reports, name, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError("%s has no figure ir_drop_pct" % path)
    return float(figure), path


def main():
    parser = argparse.ArgumentParser(description="Static IR drop shared between the top and its partitions.")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off reports, one folder a level")
    arguments = parser.parse_args()

    drops = {}
    missing = []
    for name in [TOP] + PARTITIONS:
        try:
            drops[name], path = drop_of(arguments.reports, name)
            print("%-12s %6.3f%%  %s" % (name, drops[name], path))
        except (OSError, ValueError) as error:
            missing.append(str(error))

    failures = ["cannot read %s" % error for error in missing]
    if TOP in drops and drops[TOP] > TOP_LIMIT_PCT:
        failures.append("%s drops %.3f%%, above %.1f%%" % (TOP, drops[TOP], TOP_LIMIT_PCT))
    for name in PARTITIONS:
        if name in drops and drops[name] > PARTITION_LIMIT_PCT:
            failures.append("%s drops %.3f%%, above %.1f%%" % (name, drops[name], PARTITION_LIMIT_PCT))
    if not missing:
        # Worst partition under the worst point of the top, which bounds every supply path.
        path_sum = drops[TOP] + max(drops[name] for name in PARTITIONS)
        print("%-12s %6.3f%%" % ("worst path", path_sum))
        if path_sum > PATH_LIMIT_PCT:
            failures.append("worst path sum %.3f%%, above %.1f%%" % (path_sum, PATH_LIMIT_PCT))

    for failure in failures:
        print("FAIL %s" % failure)
    print("IR_SPLIT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
