#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "xprop", "liffey_txq_xprop_tb.sv")
BENCH_TOP = "liffey_txq_xprop_tb"
CONTROL_OUTPUTS = ["db0_ready", "db1_ready", "db2_ready", "db3_ready", "cpl_ready", "req_valid", "ring_out_slot[63]"]
RESET_CORE_CYCLES = 70
RESET_RING_CYCLES = 12


class CheckError(Exception):
    pass


def design_sources(paths):
    sources = []
    for path in paths:
        with open(path) as stream:
            for source in json.load(stream)["files"]:
                if source not in sources:
                    sources.append(source)
    return sources


def simulate(work, files, timeout):
    command = os.environ.get("SIMULATE")
    if not command:
        raise CheckError("SIMULATE is not set (the simulator's command, with {files} and {top})")
    os.makedirs(work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    arguments = [word.replace("{files}", file_list).replace("{top}", BENCH_TOP) for word in shlex.split(command)]
    log = os.path.abspath(os.path.join(work, "simulation.log"))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation passed its time-out of %d s, see %s" % (timeout, log))
    lines = open(log).read().splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        raise CheckError("simulation ended with status %d, see %s" % (result.returncode, log))
    return lines, log


def main():
    parser = argparse.ArgumentParser(description="Four-state run from all-X: no control output unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", nargs="+", help="design files whose sources make the RTL")
    source.add_argument("--netlist", nargs="+", help="netlists of the top and of its partitions")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    failures = []
    try:
        sources = design_sources(arguments.design) if arguments.design else arguments.netlist
        files = arguments.models + sources + [BENCH]
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing %s" % " ".join(missing))
        print("sources: %s" % " ".join(arguments.design or arguments.netlist))
        lines, log = simulate(arguments.work, files, arguments.timeout)

        if "XPROP END" not in lines:
            raise CheckError("the bench did not reach its end, see %s" % log)
        reset = [re.match(r"XPROP reset core_cycles (\d+) ring_cycles (\d+)$", line) for line in lines]
        reset = [match for match in reset if match]
        if len(reset) != 1:
            raise CheckError("no reset line in %s" % log)
        core_cycles, ring_cycles = (int(group) for group in reset[0].groups())
        print("reset held for %d core and %d ring cycles" % (core_cycles, ring_cycles))
        if core_cycles < RESET_CORE_CYCLES or ring_cycles < RESET_RING_CYCLES:
            failures.append("reset shorter than %d core and %d ring cycles" % (RESET_CORE_CYCLES, RESET_RING_CYCLES))
        for line in lines:
            if line.startswith("XPROP ready_after"):
                print("dbH_ready high %s core cycles after release" % line.split()[-1])

        seen = set()
        for line in lines:
            if not line.startswith("XPROP output"):
                continue
            match = re.match(r"XPROP output (\S+) samples (\d+) unknown (\d+) first_unknown_ns (\S+)$", line)
            if not match:
                raise CheckError("unparsed line '%s' in %s" % (line, log))
            name, samples, unknown, first = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            seen.add(name)
            print("%-18s %6d samples %6d unknown%s" % (name, samples, unknown, ", first at %s ns" % first if unknown else ""))
            if samples == 0 or unknown > 0:
                failures.append("%s unknown in %d of %d samples" % (name, unknown, samples))
        for name in CONTROL_OUTPUTS:
            if name not in seen:
                failures.append("%s was not sampled" % name)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("XPROP_CHECK FAIL: %s" % error)
        return 1

    for failure in failures:
        print("FAIL %s" % failure)
    print("XPROP_CHECK %s: %s" % ("FAIL" if failures else "PASS", "netlist" if arguments.netlist else "RTL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
