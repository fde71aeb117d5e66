#!/usr/bin/env python3
import argparse
import re
import sys

# The DMA neighbour's order along the south edge, west to east
NEIGHBOUR_ORDER = ["db0", "db1", "db2", "db3", "cpl", "req"]
COLUMNS = ["order", "pin", "direction", "layer", "x_um", "y_um"]
TOLERANCE_UM = 0.0005

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Signal pins of a DEF with their direction, first shape's layer and centre, and the die box."""
    units = None
    die = None
    pins = []
    in_pins = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
                if re.match(r"\s*PINS \d+ ;", line):
                    in_pins = True
                continue
            if line.strip().startswith("END PINS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
                continue
            name = re.match(r"\s*- (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not (name and direction and shape and place):
                sys.exit("%s: unparsed pin: %s" % (path, text.strip()))
            x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
            dx, dy = ORIENTATIONS[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
            pins.append({"pin": name.group(1).replace("\\", ""), "direction": direction.group(1).lower(),
                         "layer": shape.group(1), "x": (int(place.group(1)) + dx) / units,
                         "y": (int(place.group(2)) + dy) / units})
    if units is None or die is None or not in_pins:
        sys.exit("%s: no units, die area or pin section" % path)
    box = [value / units for value in die]
    for pin in pins:
        gaps = {"west": pin["x"] - box[0], "east": box[2] - pin["x"], "south": pin["y"] - box[1], "north": box[3] - pin["y"]}
        pin["edge"] = min(gaps, key=gaps.get)
    return pins, box


def edge_order(pins):
    """Order on each edge: west to east on the south and north edges, south to north on the others."""
    for edge in ("south", "north", "west", "east"):
        key = (lambda pin: (pin["x"], pin["y"])) if edge in ("south", "north") else (lambda pin: (pin["y"], pin["x"]))
        for index, pin in enumerate(sorted((pin for pin in pins if pin["edge"] == edge), key=key), 1):
            pin["order"] = index


def write_pin_file(path, pins, title):
    with open(path, "w") as stream:
        stream.write("# %s\n" % title)
        stream.write("# Locations are pin centres in um from the die's lower left corner. Order counts west to east\n")
        stream.write("# on the south and north edges and south to north on the west and east edges.\n")
        stream.write("%-6s %-24s %-10s %-6s %-6s %10s %10s\n" % ("edge", "pin", "direction", "layer", "order", "x_um", "y_um"))
        for pin in sorted(pins, key=lambda pin: (["south", "west", "north", "east"].index(pin["edge"]), pin["order"])):
            stream.write("%-6s %-24s %-10s %-6s %-6d %10.3f %10.3f\n" % (pin["edge"], pin["pin"], pin["direction"],
                                                                      pin["layer"], pin["order"], pin["x"], pin["y"]))


def read_pin_file(path):
    pins = []
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            sys.exit("%s: unparsed line: %s" % (path, line.strip()))
        pin = dict(zip(header, fields))
        pin["x"], pin["y"], pin["order"] = float(pin["x_um"]), float(pin["y_um"]), int(pin["order"])
        pins.append(pin)
    if header != ["edge", "pin", "direction", "layer", "order", "x_um", "y_um"] or not pins:
        sys.exit("%s: not a pin file" % path)
    return pins


def neighbour_group(name):
    prefix = name.split("_")[0]
    return prefix if prefix in NEIGHBOUR_ORDER else None


def check(def_path, pin_file):
    expected = read_pin_file(pin_file)
    placed, _ = read_def_pins(def_path)
    edge_order(placed)
    by_name = {pin["pin"]: pin for pin in placed}
    faults = []

    # Against the pin file
    for pin in expected:
        found = by_name.get(pin["pin"])
        if found is None:
            faults.append("%s is in the pin file but not in the layout" % pin["pin"])
            continue
        for key in ("edge", "direction", "layer", "order"):
            if str(found[key]) != str(pin[key]):
                faults.append("%s %s is %s in the layout, %s in the pin file" % (pin["pin"], key, found[key], pin[key]))
        if abs(found["x"] - pin["x"]) > TOLERANCE_UM or abs(found["y"] - pin["y"]) > TOLERANCE_UM:
            faults.append("%s is at (%.3f, %.3f) in the layout, (%.3f, %.3f) in the pin file"
                          % (pin["pin"], found["x"], found["y"], pin["x"], pin["y"]))
    listed = {pin["pin"] for pin in expected}
    edges = {pin["edge"] for pin in expected}
    for pin in placed:
        if pin["edge"] in edges and pin["pin"] not in listed:
            faults.append("%s is on the %s edge of the layout but not in the pin file" % (pin["pin"], pin["edge"]))

    # Against the neighbour's order
    south = sorted((pin for pin in placed if pin["edge"] == "south"), key=lambda pin: pin["x"])
    groups = [neighbour_group(pin["pin"]) for pin in south]
    for pin, group in zip(south, groups):
        if group is None:
            faults.append("%s on the south edge belongs to none of the neighbour's groups" % pin["pin"])
    ranks = [NEIGHBOUR_ORDER.index(group) for group in groups if group]
    for index in range(1, len(ranks)):
        if ranks[index] < ranks[index - 1]:
            west = [pin for pin, group in zip(south, groups) if group][index - 1]
            east = [pin for pin, group in zip(south, groups) if group][index]
            faults.append("neighbour's order broken: %s at x %.3f stands west of %s at x %.3f"
                          % (west["pin"], west["x"], east["pin"], east["x"]))
    for group in NEIGHBOUR_ORDER:
        if group not in groups:
            faults.append("no %s_* pin on the south edge" % group)

    print("checked %d pins of %s against %s and the neighbour's order %s, west to east"
          % (len(expected), def_path, pin_file, ", ".join(NEIGHBOUR_ORDER)))
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        print("PIN CHECK: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("PIN CHECK: PASS, %d south-edge pins in the neighbour's order and as in the pin file" % len(south))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="pin file of a routed layout")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--output", required=True)
    audit = commands.add_parser("check", help="routed top against the south-edge pin file")
    audit.add_argument("--def", dest="def_path", required=True)
    audit.add_argument("--pin-file", required=True)
    args = parser.parse_args()

    if args.command == "write":
        pins, box = read_def_pins(args.def_path)
        edge_order(pins)
        write_pin_file(args.output, pins, "Written by scripts/pin_files.py from %s (die %.3f x %.3f um)."
                       % (args.def_path, box[2] - box[0], box[3] - box[1]))
        print("wrote %d pins to %s" % (len(pins), args.output))
    else:
        check(args.def_path, args.pin_file)


if __name__ == "__main__":
    main()
