#!/usr/bin/env python3
import argparse
import os
import re
import sys

TARGETS_PCT = {"txq_bank": 62.0, "txq_sched": 64.0}
CHANNEL_LIMIT_UM = 12.0

# The targets are starting figures: the synthesized cells, flops at the size of their scan twin,
# over the core that the macros leave, as each partition's floorplan sized it. Rounding the core
# to whole rows and sites moves that by a fraction of a point. Taps, repair and the clock tree add
# several points later, so the placed figure is printed but not judged.
UTILIZATION_TOLERANCE_PCT = 1.0


# LEF AND DEF READING
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and kind == "MACRO":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise ValueError("%s lacks DESIGN, UNITS, DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        raise ValueError("%s: %d components read of %s" % (path, len(components), section.group(1)))
    placed = {}
    for name, master, rest in components:
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        placed[name] = (master, (int(location.group(1)) / scale, int(location.group(2)) / scale,
                                 location.group(3)) if location else None)
    rows = [(words[2], int(words[3]) / scale, int(words[4]) / scale, int(words[7]), int(words[9]))
            for words in (line.split() for line in text.splitlines() if line.startswith("ROW "))]
    return {"name": design.group(1), "die": tuple(int(value) / scale for value in die.groups()), "components": placed, "rows": rows}


def read_floorplan_report(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    for key in ("cell_area_scan_um2", "macro_area_um2", "core_width_um", "core_height_um", "die_width_um", "die_height_um"):
        if key not in figures:
            raise ValueError("%s has no figure %s" % (path, key))
    return figures


# UTILIZATION
def outline(location, size):
    x, y, orientation = location
    width, height = size if orientation in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (x, y, x + width, y + height)


def utilization(design, macros, sites):
    if not design["rows"]:
        raise ValueError("no rows")
    boxes = []
    for site, x, y, columns, lines in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + columns * width, y + lines * height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for master, location in design["components"].values():
        if master not in macros or macros[master]["size"] is None:
            raise ValueError("no LEF size for %s" % master)
        width, height = macros[master]["size"]
        kind = macros[master]["class"]
        if location is None:
            unplaced += 1
        if kind.startswith("BLOCK"):
            box = outline(location, (width, height)) if location else core
            overlap_x = min(box[2], core[2]) - max(box[0], core[0])
            overlap_y = min(box[3], core[3]) - max(box[1], core[1])
            macro_area += max(overlap_x, 0.0) * max(overlap_y, 0.0) if location else width * height
        elif kind in ("CORE", "CORE WELLTAP"):
            cell_area += width * height
    return cell_area, core_area, macro_area, unplaced


# CHANNELS
def gaps(first, second):
    return (max(first[0], second[0]) - min(first[2], second[2]),
            max(first[1], second[1]) - min(first[3], second[3]))


def channels(boxes):
    """Pairs of partitions that face each other with nothing between them, and their gaps."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap_x, gap_y = gaps(boxes[first], boxes[second])
            if gap_x < 0 and gap_y < 0:
                found.append((first, second, max(gap_x, gap_y)))
                continue
            if gap_x >= 0 and gap_y >= 0:
                continue
            one, other = boxes[first], boxes[second]
            if gap_x >= 0:
                channel = (min(one[2], other[2]), max(one[1], other[1]), max(one[0], other[0]), min(one[3], other[3]))
            else:
                channel = (max(one[0], other[0]), min(one[3], other[3]), min(one[2], other[2]), max(one[1], other[1]))
            between = [name for name in names if name not in (first, second)
                       and max(gaps(boxes[name], channel)) < 0]
            if not between:
                found.append((first, second, max(gap_x, gap_y)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Utilization of each partition and channels between them at the top.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--partitions", nargs="+", required=True, help="each partition's placed DEF")
    parser.add_argument("--top", required=True, help="the top's placed DEF")
    arguments = parser.parse_args()

    failures = []
    outlines = {}
    try:
        macros, sites = read_lefs(arguments.lef)
        for path in arguments.partitions:
            design = read_def(path)
            name = design["name"]
            if name not in TARGETS_PCT:
                raise ValueError("no utilization target for %s" % name)
            target = TARGETS_PCT[name]
            die = design["die"]
            outlines[name] = (die[2] - die[0], die[3] - die[1])
            cell_area, core_area, macro_area, unplaced = utilization(design, macros, sites)
            print("%-10s placed utilization %5.1f%% (not judged): cells and taps %.1f um2, core %.1f um2, "
                  "macros %.1f um2, %s" % (name, 100.0 * cell_area / (core_area - macro_area), cell_area, core_area,
                                           macro_area, path))
            if unplaced:
                failures.append("%s has %d unplaced components" % (name, unplaced))

            # Starting utilization, from the floorplan that this placement was made on.
            report = os.path.join(os.path.dirname(path), "reports", "1_floorplan.txt")
            try:
                start = read_floorplan_report(report)
            except (OSError, ValueError) as error:
                failures.append("%s starting utilization unknown: %s" % (name, error))
                continue
            if max(abs(start["die_width_um"] - outlines[name][0]), abs(start["die_height_um"] - outlines[name][1])) > 0.001:
                failures.append("%s: %s is for a die %.3f x %.3f um, the placement's is %.3f x %.3f um"
                                % (name, report, start["die_width_um"], start["die_height_um"], *outlines[name]))
                continue
            free = start["core_width_um"] * start["core_height_um"] - start["macro_area_um2"]
            figure = 100.0 * start["cell_area_scan_um2"] / free
            print("%-10s starting utilization %5.1f%% (target %.0f%%): cells with scan %.1f um2 over %.1f um2 free, %s"
                  % (name, figure, target, start["cell_area_scan_um2"], free, report))
            if abs(figure - target) > UTILIZATION_TOLERANCE_PCT:
                failures.append("%s starting utilization %.1f%%, target %.0f%% within %.0f point"
                                % (name, figure, target, UTILIZATION_TOLERANCE_PCT))

        top = read_def(arguments.top)
        for name, size in outlines.items():
            macros[name] = {"class": "BLOCK", "size": size}
        cell_area, core_area, macro_area, unplaced = utilization(top, macros, sites)
        print("%-10s utilization %5.1f%% (no target): cells %.1f um2, core %.1f um2, partitions %.1f um2, %s"
              % (top["name"], 100.0 * cell_area / (core_area - macro_area), cell_area, core_area, macro_area,
                 arguments.top))
        boxes = {}
        for instance, (master, location) in top["components"].items():
            if master in outlines:
                if location is None:
                    failures.append("%s is not placed" % instance)
                    continue
                boxes[instance] = outline(location, outlines[master])
        if not boxes:
            raise ValueError("no partition placed in %s" % arguments.top)
    except (OSError, ValueError, KeyError) as error:
        print("LEVELS_CHECK FAIL: %s" % error)
        return 1

    for first, second, gap in channels(boxes):
        if gap < 0:
            print("%-8s %-8s overlap %.3f um" % (first, second, -gap))
            failures.append("%s and %s overlap by %.3f um" % (first, second, -gap))
        else:
            print("%-8s %-8s channel %.3f um" % (first, second, gap))
            if gap > CHANNEL_LIMIT_UM:
                failures.append("channel %s to %s is %.3f um, above %.0f um" % (first, second, gap, CHANNEL_LIMIT_UM))

    for failure in failures:
        print("FAIL %s" % failure)
    print("LEVELS_CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
