#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

TOP = "liffey_txq"
PARTITIONS = {"txq_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "txq_sched": ["u_sched"]}
STAGES = ["5_place", "6_cts", "7_grt", "8_route", "9_final"]
MODES = ["func", "shift"]
SHOWN_NAMES = 20

# Findings of the constraint check that are meant, by section, with the modes they appear in and
# their reason. An entry that matches nothing in one of its modes fails too, so that the list
# keeps to the netlist and the constraints.
EXPECTED = [
    ("unconstrained endpoint", r"db[0-3]_data\[(28|29|30|31)\]", MODES,
     "bits 31 to 28 of the doorbell word are reserved, and no logic reads them"),
]
for domain in ("core", "ring"):
    EXPECTED += [
        ("unconstrained endpoint", r"u_%s_reset\.u_sync\.first_stage\$_\w+/D" % domain, MODES,
         "the reset pin is asynchronous and has no input delay, and only the top's sign-off times its bound"),
        ("unconstrained endpoint", r"u_%s_reset\.reset_register_n\$_\w+/D" % domain, ["shift"],
         "in scan shift, test mode takes the reset pin straight to the reset register"),
        ("input port missing set_input_delay", r"%s_rst_n" % domain, MODES,
         "the asynchronous reset pin is bounded by a maximum delay of one period instead"),
    ]


class InputError(Exception):
    pass


def last_stage(folder):
    """Highest stage whose database is no older than the one before it."""
    reached = None
    previous_time = 0.0
    for stage in STAGES:
        path = os.path.join(folder, stage + ".odb")
        if not os.path.exists(path) or os.path.getmtime(path) < previous_time:
            break
        reached = stage
        previous_time = os.path.getmtime(path)
    return reached, previous_time


def macro_masters(flow_dir):
    masters = set()
    for level in [TOP] + list(PARTITIONS):
        settings = os.path.join(flow_dir, level, "settings.tcl")
        match = re.search(r"^set macro_masters \{(.*)\}", open(settings).read(), re.M)
        masters.update(match.group(1).split())
    return sorted(masters)


def read_report(path, mode, corner):
    """Body of a report that the timing session wrote, between its mode line and its end line."""
    if not os.path.exists(path):
        raise InputError("missing report %s" % path)
    lines = open(path).read().splitlines()
    if not lines:
        raise InputError("%s is empty" % path)
    if lines[0] != "# mode %s corner %s" % (mode, corner):
        raise InputError("%s is not of mode %s at corner %s: %s" % (path, mode, corner, lines[0]))
    if lines[-1] != "# end":
        raise InputError("%s is cut short (no end line)" % path)
    return lines[1:-1]


def read_check_setup(path, mode, corner):
    """Names listed under each warning of the constraint check."""
    sections = {}
    section = None
    for line in read_report(path, mode, corner):
        match = re.match(r"Warning: There (?:is|are) (\d+) (.+)\.$", line)
        if match:
            section = re.sub(r"\b(port|endpoint|pin|loop|clock)s\b", r"\1", match.group(2))
            if section in sections:
                raise InputError("%s: %s is listed twice" % (path, section))
            sections[section] = {"count": int(match.group(1)), "names": []}
            continue
        match = re.match(r"  (\S+)$", line)
        if match and section is not None:
            sections[section]["names"].append(match.group(1))
            continue
        raise InputError("%s: unparsed line: %s" % (path, line))
    for name, section in sections.items():
        if len(section["names"]) != section["count"]:
            raise InputError("%s: %s counts %d and lists %d" % (path, name, section["count"], len(section["names"])))
    return sections


def read_parasitics(path, mode, corner):
    """Driver pins without parasitics, and those whose parasitics miss some loads."""
    found = {}
    kind = None
    for line in read_report(path, mode, corner):
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers?\.$", line)
        if match:
            kind = match.group(2)
            if kind in found:
                raise InputError("%s: %s drivers are listed twice" % (path, kind))
            found[kind] = {"count": int(match.group(1)), "names": []}
            continue
        match = re.match(r" (\S+)$", line)
        if match and kind is not None:
            found[kind]["names"].append(match.group(1))
            continue
        raise InputError("%s: unparsed line: %s" % (path, line))
    for kind in ("unannotated", "partially unannotated"):
        if kind not in found:
            raise InputError("%s has no count of %s drivers" % (path, kind))
        if len(found[kind]["names"]) != found[kind]["count"]:
            raise InputError("%s: %s drivers count %d and list %d"
                             % (path, kind, found[kind]["count"], len(found[kind]["names"])))
    return found


def read_loads(path, mode, corner):
    """Load count of each unannotated driver's net, or no_net for a pin that has none."""
    loads = {}
    for line in read_report(path, mode, corner):
        match = re.match(r"(\S+) (?:(no_net)|loads (\d+))$", line)
        if not match:
            raise InputError("%s: unparsed line: %s" % (path, line))
        if match.group(1) in loads:
            raise InputError("%s: %s is listed twice" % (path, match.group(1)))
        loads[match.group(1)] = 0 if match.group(2) else int(match.group(3))
    return loads


def level_of(name):
    first = name.split("/")[0]
    return first if any(first in names for names in PARTITIONS.values()) else TOP


def shown(names):
    text = " ".join(names[:SHOWN_NAMES])
    if len(names) > SHOWN_NAMES:
        text += " and %d more" % (len(names) - SHOWN_NAMES)
    return text


def judge_reports(folder, mode, corner):
    """Lines to print and reasons to fail from the constraint check and the annotation report."""
    lines = []
    reasons = []
    try:
        sections = read_check_setup(os.path.join(folder, "check_setup.txt"), mode, corner)
        drivers = read_parasitics(os.path.join(folder, "parasitics.txt"), mode, corner)
        loads = read_loads(os.path.join(folder, "unannotated_loads.txt"), mode, corner)
    except InputError as error:
        return lines, [str(error)]

    # PARASITICS
    # A driver without a net or without a load has no wire to annotate; every other one fails.
    listed = drivers["unannotated"]["names"] + drivers["partially unannotated"]["names"]
    if sorted(loads) != sorted(listed):
        return lines, ["the load counts name other drivers than the annotation report"]
    unloaded = [name for name in drivers["unannotated"]["names"] if loads[name] == 0]
    levels = {}
    for name in unloaded:
        levels[level_of(name)] = levels.get(level_of(name), 0) + 1
    lines.append("drivers without a load %d%s (no wire, so no parasitics)"
                 % (len(unloaded), "".join(" %s %d" % item for item in sorted(levels.items()))))
    for kind in ("unannotated", "partially unannotated"):
        names = [name for name in drivers[kind]["names"] if name not in unloaded]
        levels = {}
        for name in names:
            levels[level_of(name)] = levels.get(level_of(name), 0) + 1
        lines.append("%s drivers with loads %d%s" % (kind, len(names),
                                                       "".join(" %s %d" % item for item in sorted(levels.items()))))
        if names:
            reasons.append("%d %s drivers: %s" % (len(names), kind, shown(names)))

    # CONSTRAINT FINDINGS
    expected = {kind for kind, pattern, modes, reason in EXPECTED if mode in modes}
    for section in sorted(set(sections) | expected):
        names = sections.get(section, {"names": []})["names"]
        entries = [(pattern, reason) for kind, pattern, modes, reason in EXPECTED if kind == section and mode in modes]
        matched = {pattern: [] for pattern, reason in entries}
        unlisted = []
        for name in names:
            pattern = next((pattern for pattern, reason in entries if re.fullmatch(pattern, name)), None)
            if pattern is None:
                unlisted.append(name)
            else:
                matched[pattern].append(name)
        lines.append("%s %d, listed %d, unlisted %d" % (section, len(names), len(names) - len(unlisted), len(unlisted)))
        for pattern, reason in entries:
            lines.append("  %d %s (%s)" % (len(matched[pattern]), pattern, reason))
            if not matched[pattern]:
                reasons.append("listed %s %s matches nothing" % (section, pattern))
        if unlisted:
            reasons.append("%d unlisted %s: %s" % (len(unlisted), section, shown(unlisted)))
    return lines, reasons


def run(command, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit("flat timing: %s failed, see %s" % (" ".join(command), log))


def read_summary(folder, mode, corner):
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        raise InputError("missing summary %s" % path)
    text = open(path).read()
    summary = {}
    levels = {}
    for line in text.splitlines():
        if line.startswith("level "):
            fields = line.split()
            if len(fields) != 8:
                raise InputError("%s: unparsed line: %s" % (path, line))
            levels[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
        elif not line.startswith(("setup_register", "hold_register", "boundary_")):
            key, _, value = line.partition(" ")
            summary[key] = value
    for key in ("mode", "corner", "clocks", "setup_wns_ps", "hold_wns_ps"):
        if key not in summary:
            raise InputError("%s has no %s" % (path, key))
    if (summary["mode"], summary["corner"]) != (mode, corner):
        raise InputError("%s is of mode %s at corner %s" % (path, summary["mode"], summary["corner"]))
    if sorted(levels) != sorted([TOP] + list(PARTITIONS)):
        raise InputError("%s names levels %s" % (path, " ".join(sorted(levels)) or "none"))
    return text, summary, levels


def judge(folder, mode, corner, chosen):
    """Prints the corner's figures and findings, and returns whether timing is met."""
    reasons = []
    try:
        text, summary, levels = read_summary(folder, mode, corner)
    except InputError as error:
        print("FLAT TIMING %s %s: NOT MET: %s" % (mode, corner, error))
        return False
    print(text, end="")

    if float(summary["setup_wns_ps"]) < 0:
        reasons.append("setup fails by %s ps" % summary["setup_wns_ps"])
    if float(summary["hold_wns_ps"]) < 0:
        reasons.append("hold fails by %s ps" % summary["hold_wns_ps"])
    for level, state in levels.items():
        if state["parasitics"] != "extracted":
            reasons.append("%s is at %s with parasitics %s" % (level, state["stage"], state["parasitics"].replace("_", " ")))
    if summary["clocks"] != "propagated":
        reasons.append("clocks are %s, since not every level has its clock tree" % summary["clocks"])
    if chosen:
        reasons.append("stages chosen by hand: %s" % " ".join(chosen))

    lines, findings = judge_reports(folder, mode, corner)
    for line in lines:
        print(line)
    reasons += findings
    if reasons:
        print("FLAT TIMING %s %s: NOT MET: %s" % (mode, corner, "; ".join(reasons)))
        return False
    print("FLAT TIMING %s %s: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed"
          % (mode, corner))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=["ss", "ff"], required=True)
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--build", default="build")
    parser.add_argument("--sdc", default="constraints/liffey_txq.sdc")
    parser.add_argument("--output", help="folder for the levels' exports and the MODE_CORNER reports")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="take this stage of a level in place of the last one it reached")
    parser.add_argument("--judge", metavar="FOLDER", help="judge the reports in this folder, without timing")
    args = parser.parse_args()
    if args.judge:
        sys.exit(0 if judge(args.judge, args.mode, args.corner, []) else 1)
    if not args.output:
        parser.error("--output or --judge is required")
    chosen = dict(item.split("=", 1) for item in args.stage)

    pnr = shlex.split(os.environ.get("PNR", "openroad -no_init -exit"))
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))
    script = os.path.abspath(os.path.join(os.path.dirname(__file__), "flat_timing.tcl"))
    flow_dir = os.path.abspath(os.environ.get("FLOW_DIR", "flow"))
    levels_dir = os.path.abspath(os.path.join(args.output, "levels"))
    corner_dir = os.path.abspath(os.path.join(args.output, "%s_%s" % (args.mode, args.corner)))
    os.makedirs(levels_dir, exist_ok=True)
    os.makedirs(corner_dir, exist_ok=True)

    # LEVELS
    states = {}
    for level in [TOP] + list(PARTITIONS):
        folder = os.path.abspath(os.path.join(args.build, level))
        stage, stage_time = last_stage(folder)
        if level in chosen:
            stage = chosen[level]
            path = os.path.join(folder, stage + ".odb")
            if stage not in STAGES or not os.path.exists(path):
                sys.exit("flat timing: %s has no stage %s" % (level, stage))
            stage_time = os.path.getmtime(path)
        if stage is None:
            sys.exit("flat timing: %s has not reached placement (no %s/5_place.odb)" % (level, folder))
        routed = stage.startswith(("8_", "9_"))
        if routed:
            layout = os.path.join(folder, stage + ".def")
            if not os.path.exists(layout):
                sys.exit("flat timing: %s has no %s to extract" % (level, layout))
            stage_time = max(stage_time, os.path.getmtime(layout))
        stamp = os.path.join(levels_dir, level + ".stage")
        fresh = os.path.exists(stamp) and os.path.getmtime(stamp) > max(stage_time, os.path.getmtime(script))
        if not fresh or "stage %s\n" % stage not in open(stamp).read():
            env = dict(os.environ, FLAT_STEP="export", FLAT_OUTPUT=levels_dir, FLAT_STAGE=stage, LEVEL=level,
                       FLOW_DIR=flow_dir, RESULTS_DIR=folder, REPORTS_DIR=os.path.join(levels_dir, level + "_reports"))
            run((openroad if routed else pnr) + [script], env, os.path.join(levels_dir, level + ".log"))
        states[level] = dict(line.split(" ", 1) for line in open(stamp).read().splitlines())

    # FLAT SESSION
    # Reports of an earlier session are removed first, so that none of them is judged again.
    for name in ("summary.txt", "check_setup.txt", "parasitics.txt", "unannotated_loads.txt"):
        if os.path.exists(os.path.join(corner_dir, name)):
            os.remove(os.path.join(corner_dir, name))
    trees = all(state["clock_tree"] == "built" for state in states.values())
    spefs = [".", os.path.join(levels_dir, TOP + ".spef")]
    instances = []
    for master, names in PARTITIONS.items():
        for name in names:
            spefs += [name, os.path.join(levels_dir, master + ".spef")]
            instances.append(name)
    netlists = [os.path.join(levels_dir, level + ".v") for level in list(PARTITIONS) + [TOP]]
    env = dict(os.environ, FLAT_STEP="time", FLAT_OUTPUT=corner_dir, CORNER=args.corner, SIGNOFF_MODE=args.mode,
               FLAT_TOP=TOP, FLAT_SDC=os.path.abspath(args.sdc), FLAT_MACROS=" ".join(macro_masters(flow_dir)),
               FLAT_NETLISTS=" ".join(netlists), FLAT_SPEFS=" ".join(spefs), FLAT_INSTANCES=" ".join(instances),
               FLAT_CLOCKS="propagated" if trees else "ideal")
    run(pnr + [script], env, os.path.join(corner_dir, "flat.log"))

    # SUMMARY
    with open(os.path.join(corner_dir, "summary.txt"), "a") as stream:
        for level, state in states.items():
            stream.write("level %s stage %s parasitics %s clock_tree %s\n"
                         % (level, state["stage"], state["parasitics"].replace(" ", "_"), state["clock_tree"]))
    sys.exit(0 if judge(corner_dir, args.mode, args.corner, args.stage) else 1)


if __name__ == "__main__":
    main()
