#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_masters(path):
    """Design name and the master of every instance, from a DEF's COMPONENTS or a Verilog netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (design and section):
            raise ValueError("%s has no DESIGN or COMPONENTS section" % path)
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            raise ValueError("%s: %d components read of %s" % (path, len(masters), section.group(1)))
        return design.group(1), masters
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, one is expected" % (path, len(modules)))
    return modules[0], re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and in total.")
    parser.add_argument("--top", required=True, help="the top's DEF or netlist")
    parser.add_argument("--partitions", nargs="*", default=[], help="each partition's DEF or netlist")
    arguments = parser.parse_args()

    levels = []
    try:
        top_name, top_masters = read_masters(arguments.top)
        levels.append((top_name, 1, top_masters, arguments.top))
        for path in arguments.partitions:
            name, masters = read_masters(path)
            copies = top_masters.count(name)
            if copies == 0:
                raise ValueError("%s places no %s" % (arguments.top, name))
            levels.append((name, copies, masters, path))
    except (OSError, ValueError) as error:
        print("SLVT_SHARE FAIL: %s" % error)
        return 1

    failures = []
    total_cells = 0
    total_slvt = 0
    print("%-12s %6s %9s %9s %7s  %s" % ("level", "copies", "cells", "slvt", "share", "file"))
    for name, copies, masters, path in levels:
        cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
        if not cells:
            print("SLVT_SHARE FAIL: no standard cells found in %s" % path)
            return 1
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        print("%-12s %6d %9d %9d %6.2f%%  %s" % (name, copies, len(cells), slvt, share, path))
        if share > SLVT_LIMIT_PCT:
            failures.append("%s at %.2f%%" % (name, share))
        total_cells += copies * len(cells)
        total_slvt += copies * slvt

    share = 100.0 * total_slvt / total_cells
    print("%-12s %6s %9d %9d %6.2f%%" % ("total", "", total_cells, total_slvt, share))
    if share > SLVT_LIMIT_PCT:
        failures.append("total at %.2f%%" % share)
    for failure in failures:
        print("FAIL SLVT share %s, above %.0f%%" % (failure, SLVT_LIMIT_PCT))
    print("SLVT_SHARE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
