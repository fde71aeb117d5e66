#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

FIGURES = ("requests", "descriptors", "retries")


def run(binary, out, queues, seed, plusargs, period_ns):
    log = out / f"busy_queues_{queues}_seed_{seed}.log"
    command = [str(binary), "+test=busy_queues", f"+queues={queues}", f"+seed={seed}", *plusargs,
               f"+period_ns={period_ns}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    figures = {}
    for name in FIGURES:
        found = re.search(rf"^FIGURE busy_{queues}_{name}_per_kcycle (\S+)$", text, re.MULTILINE)
        figures[name] = float(found.group(1)) if found else None
    lines = text.strip().splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no verdict")
    passed = status == 0 and verdict == "BENCH PASS" and None not in figures.values()
    return queues, seed, figures, verdict, passed, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--queues", default="128 256")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--period-ns", default="0.909")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    plusargs = args.plusargs.split()
    jobs = [(int(queues), int(seed)) for queues in args.queues.split() for seed in args.seeds.split()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.binary, args.out, *job, plusargs, args.period_ns), jobs))

    print(f"{'queues':>6} {'seed':>4} {'requests':>9} {'descriptors':>11} {'retries':>7}  per 1,000 cycles")
    failed = 0
    for queues, seed, figures, verdict, passed, log in results:
        shown = [f"{figures[name]:.1f}" if figures[name] is not None else "-" for name in FIGURES]
        print(f"{queues:>6} {seed:>4} {shown[0]:>9} {shown[1]:>11} {shown[2]:>7}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failed += 1
            print(f"       {verdict[:200]} ({log})")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
