#!/usr/bin/env python3
"""Copy a flat gate netlist without its physical-only cells and without some of its output ports."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\);\s*$")
OUTPUT = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+);\s*$")


def strip_header(header, ports):
    opening, _, rest = header.partition("(")
    names = [name.strip() for name in rest.rsplit(")", 1)[0].split(",")]
    missing = [port for port in ports if port not in names]
    kept = [name for name in names if name not in ports]
    return opening + "(" + ",\n    ".join(kept) + ");\n", missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cells", nargs="+", default=[], metavar="PATTERN")
    args = parser.parse_args()

    module = re.compile(rf"^\s*module\s+{re.escape(args.top)}\s*\(")
    dropped = {}
    lowered = set()
    header = None
    in_top = False
    found_top = False
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:

            # Module header of the top
            if header is None and module.match(line):
                in_top = True
                found_top = True
                header = ""
            if header is not None:
                header += line
                if ");" in line:
                    text, missing = strip_header(header, args.remove_port)
                    if missing:
                        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
                    target.write(text)
                    header = None
                continue
            words = line.split()
            if words[:1] == ["endmodule"]:
                in_top = False

            # Removed outputs stay declared as nets for their drivers
            match = OUTPUT.match(line)
            if in_top and match and match.group(3) in args.remove_port:
                target.write(f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n")
                lowered.add(match.group(3))
                continue

            # Physical-only cells
            match = INSTANCE.match(line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cells):
                dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
                continue
            if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cells):
                sys.exit(f"{args.netlist}: instance of {words[0]} with pins: {line.strip()}")

            target.write(line)

    if not found_top:
        sys.exit(f"{args.netlist}: no module {args.top}")
    unlowered = set(args.remove_port) - lowered
    if unlowered:
        sys.exit(f"{args.netlist}: no output declaration for {', '.join(sorted(unlowered))}")
    for cell in sorted(dropped):
        print(f"dropped {dropped[cell]} {cell}")
    print(f"removed ports {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
