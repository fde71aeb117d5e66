#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
PARTITIONS = {"txq_bank": 4, "txq_sched": 1}
MARKER = "READBACK read done"

NOT_CHECKED = [
    "the GDS, and whether it matches the abstracts and the netlist (DRC and LVS are the sign-off's)",
    "the partitions' own netlists, parasitics and constraints, which only their timing views stand for here",
    "the netlists with physical-only cells, the pin files, the budgets and the flat timing reports",
    "slack against any limit: the slacks above are for comparison with the top's sign-off",
    "that each timing view models its partition correctly, beyond its pins linking to the top's nets",
]


def run_session(tool, script, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(tool + [script], env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def judge(log, report, platform):
    """Faults and notes of one session."""
    faults = []
    notes = []
    text = open(log).read()
    if MARKER not in text:
        faults.append("the views were not all read (see %s)" % log)
    reading, _, after = text.partition(MARKER)
    kit_warnings = 0
    for line in reading.splitlines():
        if re.match(r"\[(WARNING|ERROR)", line) or line.startswith("Error"):
            if line.startswith("[WARNING STA-1212] " + platform):
                kit_warnings += 1
            else:
                faults.append("while reading: %s" % line.strip())
    for line in after.splitlines():
        if re.match(r"\[(WARNING|ERROR)", line) or line.startswith("Error"):
            faults.append("after reading: %s" % line.strip())
    if kit_warnings:
        notes.append("%d warnings on the kit's own Liberty files (timing group from an output port)" % kit_warnings)
    if not os.path.exists(report):
        faults.append("no read-back report %s" % report)
        return faults, notes, {}
    figures = {}
    for line in open(report):
        key, _, value = line.strip().partition(" ")
        figures.setdefault(key, []).append(value)
    first = lambda key: figures.get(key, ["none"])[0].split(" ")[0]
    if first("instances_without_timing_view") != "0":
        faults.append("instances without a timing view: %s" % figures["instances_without_timing_view"][0])
    if first("unannotated_drivers") != "0":
        faults.append("drivers with loads but no parasitics: %s" % figures.get("unannotated_drivers", ["none"])[0])
    found = dict(value.split(" ", 1) for value in figures.get("instances_of", []))
    for master, count in PARTITIONS.items():
        if found.get(master) != str(count):
            faults.append("%s instances of %s, expected %d" % (found.get(master, "no"), master, count))
    if "core_clk" not in figures.get("clocks", [""])[0].split():
        faults.append("no core_clk defined")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        try:
            value = float(first(key))
        except ValueError:
            value = float("inf")
        if abs(value) > 1e6:
            faults.append("%s is %s: nothing was timed" % (key, first(key)))
    if first("unannotated_floating_drivers") not in ("0", "none"):
        notes.append("%s drivers reach no load and have no parasitics" % first("unannotated_floating_drivers"))
    return faults, notes, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    tool = shlex.split(os.environ.get("READBACK_TOOL", "openroad -no_init -exit"))
    platform = os.environ["PLATFORM_DIR"]
    script = os.path.abspath(os.path.join(os.path.dirname(__file__), "handoff_check.tcl"))
    failed = False
    print("Read-back of the top's hand-off views in %s: Liberty of the partitions, abstracts, the netlist"
          " without physical-only cells, SPEF and SDC, linked and timed in a fresh session for each mode"
          " and corner." % args.handoff)
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.abspath(os.path.join(args.output, "%s_%s" % (mode, corner)))
            os.makedirs(folder, exist_ok=True)
            environment = dict(os.environ, HANDOFF_DIR=os.path.abspath(args.handoff), CORNER=corner, SIGNOFF_MODE=mode,
                               CHECK_OUTPUT=folder)
            log = os.path.join(folder, "readback.log")
            code = run_session(tool, script, environment, log)
            faults, notes, figures = judge(log, os.path.join(folder, "readback.txt"), platform)
            if code != 0:
                faults.append("the session ended with status %d" % code)
            checks = [line.strip() for line in open(os.path.join(folder, "check_setup.txt"))
                      if line.startswith("Warning")] if os.path.exists(os.path.join(folder, "check_setup.txt")) else []
            print("%s %s: %s instances, %s nets, setup %s ps, hold %s ps%s"
                  % (mode, corner, figures.get("instances", ["?"])[0], figures.get("nets", ["?"])[0],
                     figures.get("setup_wns_ps", ["?"])[0], figures.get("hold_wns_ps", ["?"])[0],
                     "" if faults else ", every item read, linked and annotated"))
            for note in notes:
                print("  note %s" % note)
            for line in checks:
                print("  constraint check: %s" % line)
            for fault in faults:
                print("  FAIL %s" % fault)
            failed = failed or bool(faults)
    print("Not checked here:")
    for item in NOT_CHECKED:
        print("  - %s" % item)
    if failed:
        print("HANDOFF READ-BACK: FAIL")
        sys.exit(1)
    print("HANDOFF READ-BACK: PASS")


if __name__ == "__main__":
    main()
