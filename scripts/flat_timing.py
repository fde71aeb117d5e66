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


def run(command, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit("flat timing: %s failed, see %s" % (" ".join(command), log))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=["ss", "ff"], required=True)
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--build", default="build")
    parser.add_argument("--sdc", default="constraints/liffey_txq.sdc")
    parser.add_argument("--output", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="take this stage of a level in place of the last one it reached")
    args = parser.parse_args()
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
    summary = dict(line.split(" ", 1) for line in open(os.path.join(corner_dir, "summary.txt")).read().splitlines()
                   if not line.startswith(("setup_register", "hold_register", "boundary_")))
    with open(os.path.join(corner_dir, "summary.txt"), "a") as stream:
        for level, state in states.items():
            stream.write("level %s stage %s parasitics %s clock_tree %s\n"
                         % (level, state["stage"], state["parasitics"].replace(" ", "_"), state["clock_tree"]))
    print(open(os.path.join(corner_dir, "summary.txt")).read(), end="")

    reasons = []
    if float(summary["setup_wns_ps"]) < 0:
        reasons.append("setup fails by %s ps" % summary["setup_wns_ps"])
    if float(summary["hold_wns_ps"]) < 0:
        reasons.append("hold fails by %s ps" % summary["hold_wns_ps"])
    for level, state in states.items():
        if state["parasitics"] != "extracted":
            reasons.append("%s is at %s with parasitics %s" % (level, state["stage"], state["parasitics"]))
    if not trees:
        reasons.append("clocks are ideal, since not every level has its clock tree")
    if chosen:
        reasons.append("stages chosen by hand: %s" % " ".join(args.stage))
    if reasons:
        print("FLAT TIMING %s %s: NOT MET: %s" % (args.mode, args.corner, "; ".join(reasons)))
        sys.exit(1)
    print("FLAT TIMING %s %s: MET with extracted parasitics at every level" % (args.mode, args.corner))


if __name__ == "__main__":
    main()
