#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--miter", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--sources", required=True, help="files read once, for both copies")
parser.add_argument("--copied", required=True, help="files the mutated copy takes from the patch")
parser.add_argument("--keep", default="", help="registers of the mutated copy kept apart from the original's")
parser.add_argument("--depth", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--expect", choices=["proved", "counterexample"], default="proved")
parser.add_argument("--strip-checks", action="store_true",
                    help="leave out the RTL's concurrent assertions, which the formal front end does not take")
parser.add_argument("--work", required=True)
args = parser.parse_args()

root = Path.cwd()
work = Path(args.work).resolve()
shutil.rmtree(work, ignore_errors=True)
(work / "mutated").mkdir(parents=True)
(work / "original").mkdir()

# COPIES
copied = args.copied.split()
for name in copied:
    for side in ("original", "mutated"):
        target = work / side / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / name, target)
with open(root / args.patch) as patch:
    subprocess.run(["patch", "-s", "-p1", "-d", str(work / "mutated")], stdin=patch, check=True)

# Every module of the copied files takes the suffix _mutated, in its definition and its instances.
modules = set()
for name in copied:
    modules.update(re.findall(r"^\s*module\s+(\w+)", (root / name).read_text(), re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
for name in copied:
    path = work / "mutated" / name
    path.write_text(pattern.sub(r"\1_mutated", path.read_text()))

for name in copied:
    for side in ("original", "mutated"):
        path = work / side / name
        if args.strip_checks:
            path.write_text(re.sub(r"\n\s*assert property \(.*?\);", "", path.read_text(), flags=re.S))

files = [str(root / name) for name in args.sources.split()]
files += [str(work / "original" / name) for name in copied]
files += [str(work / "mutated" / name) for name in copied]
files.append(str(root / args.miter))
kept = args.keep.split()

read = f"read_slang {' '.join(files)} --top {args.top}"
read += f"; prep -top {args.top}; memory_map; opt_clean"
for register in kept:
    original = "original_" + register[len("mutated_"):]
    read += f"; setundef -init -zero w:{register} w:{original} %ci1"


def sby(name, text):
    path = work / f"{name}.sby"
    path.write_text(text)
    start = time.time()

    # SymbiYosys ends itself at the timeout. The wall limit past it ends the whole process group,
    # so that no solver is left running.
    with open(work / f"{name}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "-j", "2", str(path)], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            print(f"{args.name}: {name} ran past {args.timeout} s")
            sys.exit(1)
    return time.time() - start


def status(task):
    path = work / task / "status"
    return path.read_text().split()[0] if path.exists() else "MISSING"


# SHARED REGISTERS
environment = {"SHARE_READ": read, "SHARE_KEEP": " ".join(kept), "SHARE_OUTPUT": str(work / "shared.il")}
start = time.time()
with open(work / "share.log", "w") as log:
    subprocess.run(["yosys", "-q", "-y", str(root / "scripts/share_registers.py")], cwd=work, check=True,
                   stdout=log, stderr=subprocess.STDOUT, env={**os.environ, **environment})
print(f"{args.name}: {(work / 'share.log').read_text().strip()} ({time.time() - start:.0f} s)")

# SEARCH FROM RESET
# A bad mutation must give a counterexample on the same shared model and assertions, found by a
# search from the reset. Bounded model checking and random simulation run side by side, and the
# first trace ends the search: where the dirty bits feed a victim choice in the same cycle, the
# two copies' choices are costly for the solver to prove equal at each step, and random
# simulation reaches the failing fill in seconds.
if args.expect == "counterexample":
    seconds = sby("search", f"""[options]
mode bmc
depth {args.depth}
timeout {args.timeout}

[engines]
abc bmc3
abc sim3

[script]
read_rtlil shared.il
prep -top {args.top}

[files]
shared.il
""")
    result = status("search")
    log = (work / "search" / "logfile.txt").read_text() if (work / "search" / "logfile.txt").exists() else ""
    failed = sorted({Path(place).name for place in re.findall(r"Assert failed in \S+: (\S+)", log)})
    print(f"{args.name}: search from reset to depth {args.depth}: {result} in {seconds:.0f} s")
    for line in failed:
        print(f"  failed: {line}")
    if result == "FAIL":
        print(f"{args.name}: COUNTEREXAMPLE, as required")
        sys.exit(0)
    print(f"{args.name}: no counterexample found, the bad case must give one")
    sys.exit(1)

# BASE CASE AND INDUCTION STEP
# The base case runs on the AIG, whose structural hashing makes the two copies one at the start;
# the step runs in the SMT solver.
seconds = sby("proof", f"""[tasks]
base
step

[options]
base: mode bmc
step: mode prove
depth {args.depth}
timeout {args.timeout}

[engines]
base: abc bmc3
step: smtbmc --induction yices

[script]
read_rtlil shared.il
prep -top {args.top}

[files]
shared.il
""")
base = status("proof_base")
step_log = work / "proof_step" / "logfile.txt"
step = "pass" if step_log.exists() and "returned pass for induction" in step_log.read_text() else "not proved"
print(f"{args.name}: base case {base}, induction step at depth {args.depth} {step}, {seconds:.0f} s")
if base == "PASS" and step == "pass":
    print(f"{args.name}: PROVED")
    sys.exit(0)
for task in ("proof_base", "proof_step"):
    log = work / task / "logfile.txt"
    if log.exists():
        for line in sorted({Path(place).name for place in re.findall(r"Assert failed in \S+: (\S+)", log.read_text())})[:20]:
            print(f"  {task[6:]} failed: {line}")
print(f"{args.name}: NOT PROVED")
sys.exit(1)
