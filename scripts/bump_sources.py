#!/usr/bin/env python3
"""Copies the top's bump feed points, as its power grid stage writes them, into the [power] table
of the top's sign-off configuration, between the two marker lines, so that sign-off feeds each
supply at the bumps of the plan instead of along every M9 strap. --check only compares."""
import argparse
import sys

BEGIN = "# BUMPS: from the power grid stage (make bump-sources); do not edit by hand"
END = "# END BUMPS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="bump_sources.toml of the power grid stage")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    lines = [line for line in open(args.report).read().splitlines() if line.strip()]
    nets = [line.split("=")[0].strip() for line in lines]
    if sorted(nets) != ["sources.VDD", "sources.VSS"] or any(line.count("[\"M9\"") == 0 for line in lines):
        sys.exit("%s: expected sources.VDD and sources.VSS with M9 points, found %s" % (args.report, nets))
    block = [BEGIN] + lines + [END]

    config = open(args.config).read().splitlines()
    if BEGIN not in config or END not in config:
        sys.exit("%s: no bump marker lines" % args.config)
    start, end = config.index(BEGIN), config.index(END)
    if args.check:
        if config[start:end + 1] != block:
            sys.exit("%s: bump sources differ from %s: run make bump-sources" % (args.config, args.report))
        print("bump sources match the power grid stage: %s" % ", ".join(
            "%s %d points" % (net, line.count("[\"M9\"")) for net, line in zip(nets, lines)))
        return
    open(args.config, "w").write("\n".join(config[:start] + block + config[end + 1:]) + "\n")


if __name__ == "__main__":
    main()
