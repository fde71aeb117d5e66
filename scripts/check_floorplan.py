#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
TARGETS = {
    "txq_bank": {
        "utilization": 0.62,
        "macros": {"fakeram_256x128": 4, "fakeram7_256x32": 4, "fakeram7_256x34": 1},
        "scan_chains": 10,
    },
    "txq_sched": {
        "utilization": 0.64,
        "macros": {"fakeregfile_64x64": 2},
        "scan_chains": 4,
    },
}
CHAIN_LIMIT = 1000
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^(scan_en|test_mode)$")
SUPPLY_NETS = {"VDD", "VSS"}

# Placed utilization over the core left free by macros may lie this far from the target:
# repair and the tree add cells, and a floorplan held open by its macros starts below it.
UTILIZATION_BELOW = 0.06
UTILIZATION_ABOVE = 0.10

# DEF orientations: N is R0 and FN is MY.
WEST_ORIENTATION = "FN"
OTHER_ORIENTATION = "N"


class Failures:
    def __init__(self, level, listed):
        self.items = []
        self.level = level
        self.listed = listed

    # A miss that the pending list names is printed and not counted
    def check(self, condition, name, detail):
        key = "floorplan_%s_%s" % (self.level, name)
        if condition:
            print("PASS %s: %s" % (name, detail))
        elif key in self.listed:
            print("PENDING %s: %s (listed as %s)" % (name, detail, key))
        else:
            print("FAIL %s: %s" % (name, detail))
            self.items.append(name)


def read_pending(path):
    listed = set()
    if path:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])
    return listed


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def def_sections(path):
    """Statements of each DEF section, split at semicolons."""
    sections = {}
    header = []
    current = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS"):
                    current = words[0]
                    buffer = []
                    continue
                header.append(line)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = " ".join(buffer).split(";")
                current = None
                continue
            buffer.append(line.strip())
    sections["HEADER"] = header
    return sections


def parse_def(path):
    sections = def_sections(path)
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    rows = []
    for line in sections["HEADER"]:
        words = line.replace(";", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words and words[0] == "ROW":
            rows.append(words)
    design["rows"] = rows
    for statement in sections.get("COMPONENTS", []):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, location)
    for statement in sections.get("PINS", []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "rect": None, "place": None, "use": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[1]] = pin
    for statement in sections.get("NETS", []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        design["nets"][words[1]] = connections
        routed = " ".join(words[index:])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routed):
            design["special_layers"].add(("signal", layer))
    for statement in sections.get("SPECIALNETS", []):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["special_layers"].add(("supply", layer))
    return design


def box_of(component, sizes, units):
    master, location = component
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default=None)
    arguments = parser.parse_args()

    if arguments.level not in TARGETS:
        sys.exit("FAIL level: no targets for %s" % arguments.level)
    target = TARGETS[arguments.level]
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = parse_def(arguments.def_file)
    units = design["units"]
    failures = Failures(arguments.level, read_pending(arguments.pending))

    # SETTINGS
    for key in ("utilization", "scan_chains", "scan_chain_limit", "max_routing_layer", "macro_halo", "core_margin"):
        failures.check(key in settings, "settings_" + key, settings.get(key, "missing"))
    if failures.items:
        sys.exit(1)
    failures.check(abs(float(settings["utilization"]) - target["utilization"]) < 1e-9, "settings_utilization",
                   "%s against %s" % (settings["utilization"], target["utilization"]))
    failures.check(int(settings["scan_chains"]) == target["scan_chains"], "settings_scan_chains",
                   "%s against %d" % (settings["scan_chains"], target["scan_chains"]))
    failures.check(int(settings["scan_chain_limit"]) <= CHAIN_LIMIT, "settings_scan_chain_limit",
                   "%s, at most %d" % (settings["scan_chain_limit"], CHAIN_LIMIT))
    failures.check(settings["max_routing_layer"] == TOP_LAYER, "settings_routing_layers",
                   "top layer %s against %s" % (settings["max_routing_layer"], TOP_LAYER))

    # OUTLINE AND UTILIZATION
    if design["die"] is None or not design["components"]:
        sys.exit("FAIL def: no die area or no components in %s" % arguments.def_file)
    die = tuple(value / units for value in design["die"])
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if missing:
        sys.exit("FAIL lef: no size for %s" % " ".join(missing[:10]))
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    failures.check(not unplaced, "placed", "%d components unplaced%s" % (
        len(unplaced), (", such as " + unplaced[0]) if unplaced else ""))
    macros = {name: component for name, component in design["components"].items()
              if component[0] in target["macros"]}
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros.values())
    cell_area = 0.0
    for master, _ in design["components"].values():
        if master in target["macros"] or master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = cell_area / (core_area - macro_area)
    failures.check(target["utilization"] - UTILIZATION_BELOW <= utilization <= target["utilization"] + UTILIZATION_ABOVE,
                   "utilization", "%.1f%% of the core left by macros (cells and taps %.0f um2, core %.0f um2, "
                   "macros %.0f um2), target %.0f%%" % (100 * utilization, cell_area, core_area, macro_area,
                                                       100 * target["utilization"]))

    # MACROS
    counts = {}
    for master, _ in macros.values():
        counts[master] = counts.get(master, 0) + 1
    failures.check(counts == target["macros"], "macro_count", "%s against %s" % (counts, target["macros"]))
    boxes = {name: box_of(component, sizes, units) for name, component in macros.items() if component[1]}
    for name, box in sorted(boxes.items()):
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        failures.check(inside, "macro_inside", "%s at (%.3f %.3f %.3f %.3f)" % ((name,) + box))
        orientation = macros[name][1][2]
        expected = WEST_ORIENTATION if abs(box[0] - core[0]) < 0.01 else OTHER_ORIENTATION
        failures.check(orientation == expected, "macro_orientation",
                       "%s %s, expected %s (pins face the logic)" % (name, orientation, expected))
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                failures.check(False, "macro_overlap", "%s and %s" % (names[first], names[second]))

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        box = box_of(component, sizes, units)
        shrunk = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        if any(overlaps(shrunk, keepout) for keepout in keepouts):
            intruders.append(name)
    failures.check(not intruders, "keepouts", "%d cells within %.1f um of a macro%s" % (
        len(intruders), halo, (", such as " + intruders[0]) if intruders else ""))

    # PINS
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in SUPPLY_NETS:
            if pin["layer"] != TOP_LAYER:
                wrong_layer.append("%s on %s" % (name, pin["layer"]))
            continue
        if pin["place"] is None:
            wrong_side.append("%s unplaced" % name)
            continue
        side = "north" if SCAN_PORTS.match(name) else "south"
        x, y = pin["place"]
        box = (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])
        on_side = box[3] == design["die"][3] if side == "north" else box[1] == design["die"][1]
        inside = box[0] >= design["die"][0] and box[1] >= design["die"][1] and box[2] <= design["die"][2] \
            and box[3] <= design["die"][3]
        if not on_side or not inside:
            wrong_side.append("%s not on the %s edge inside the die" % (name, side))
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(TOP_LAYER):
            wrong_layer.append("%s on %s" % (name, pin["layer"]))
    failures.check(not wrong_side, "pin_sides", "%d of %d ports%s" % (
        len(wrong_side), len(design["pins"]), (", such as " + wrong_side[0]) if wrong_side else " on their edges"))
    failures.check(not wrong_layer, "pin_layers", "%d pins above %s or supply pins off it%s" % (
        len(wrong_layer), TOP_LAYER, (", such as " + wrong_layer[0]) if wrong_layer else ""))
    high = sorted(layer for kind, layer in design["special_layers"]
                  if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
    failures.check(not high, "routing_layers", "wires above %s: %s" % (TOP_LAYER, " ".join(high) or "none"))

    # SCAN CHAINS
    masters = {name: component[0] for name, component in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if re.match(r"^(DFF|DHL|DLL|SDFL)", master)]
    failures.check(not plain, "scan_flops", "%d flops without scan%s" % (
        len(plain), (", such as " + plain[0]) if plain else ", %d SDFH" % len(flops)))
    pin_net = {}
    net_loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            net_loads.setdefault(net, []).append((component, pin))
    # Scan inputs and the chain's port reached from a net through buffers and inverters, which
    # repair may put into a chain, with the inversions on the way.
    def reached(net, port):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in net_loads.get(current, []):
                master = masters.get(component, "")
                if component == "PIN" and pin == port:
                    found.append(("PIN", inversions))
                elif master.startswith("SDFH") and pin == "SI":
                    found.append((component, inversions))
                elif re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                    frontier.append((pin_net.get((component, "Y")), inversions + master.startswith("INV")))
        return found

    chained = set()
    sync_first = settings.get("sync_first_stage", "").replace("*", "")
    for chain in range(target["scan_chains"]):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        inversions = 0
        last = None
        problem = None
        while True:
            found = reached(net, "scan_out[%d]" % chain)
            if len(found) != 1:
                problem = "%d scan inputs or ends behind %s" % (len(found), last or "scan_in[%d]" % chain)
                break
            component, steps = found[0]
            inversions += steps
            if component == "PIN":
                break
            if component in chained:
                problem = "flop %s is stitched twice" % component
                break
            chained.add(component)
            length += 1
            inversions += 1
            last = component
            net = pin_net.get((component, "QN"))
        if problem is None and length == 0:
            problem = "scan_in[%d] reaches scan_out[%d] through no flop" % (chain, chain)
        failures.check(problem is None, "chain_%d" % chain, problem or "%d flops" % length)
        if problem is None:
            failures.check(length <= CHAIN_LIMIT, "chain_%d_length" % chain, "%d flops, at most %d" % (
                length, CHAIN_LIMIT))
            failures.check(inversions % 2 == 0, "chain_%d_polarity" % chain,
                           "%d inversions from scan_in to scan_out" % inversions)
            failures.check(not (sync_first and sync_first in last), "chain_%d_end" % chain,
                           "ends on %s" % last)
    left = sorted(flops - chained)
    failures.check(not left, "chains_cover", "%d of %d flops in no chain%s" % (
        len(left), len(flops), (", such as " + left[0]) if left else ""))

    # SCAN ENABLE TREE
    enable_loads = 0
    widest = 0
    frontier = [pin_net.get(("PIN", "scan_en"))]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [load for load in net_loads.get(net, []) if load[0] != "PIN"]
        widest = max(widest, len(loads))
        for component, pin in loads:
            if masters.get(component, "").startswith(("BUF", "INV")) and pin == "A":
                frontier.append(pin_net.get((component, "Y")))
            elif pin == "SE":
                enable_loads += 1
    enabled = sum(1 for name in flops if (name, "SE") in pin_net)
    failures.check(enable_loads >= len(flops) and enabled == len(flops), "scan_enable",
                   "%d of %d flops reached from scan_en through buffers" % (enable_loads, len(flops)))
    port_fanout = len([load for load in net_loads.get(pin_net.get(("PIN", "scan_en")), []) if load[0] != "PIN"])
    failures.check(port_fanout <= 32 and len(seen) > 1, "scan_enable_tree",
                   "%d nets, %d loads on the port, widest fanout %d" % (len(seen), port_fanout, widest))

    print("%d checks failed" % len(failures.items) if failures.items else "all checks passed")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
