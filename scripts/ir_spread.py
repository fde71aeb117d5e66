#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

SUPPLY_V = 0.7
NETS = ["VDD", "VSS"]
PARTITIONS = {"txq_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "txq_sched": ["u_sched"]}


def write_power_file(instances_tsv, reports, path):
    count = 0
    with open(instances_tsv) as source, open(path, "w") as sink:
        for row in csv.DictReader(source, delimiter="\t"):
            watts = float(row["total_w"])
            if watts > 0.0:
                sink.write("%s\t%.6e\n" % (row["instance"], watts))
                count += 1
        if reports:
            for master, instances in PARTITIONS.items():
                report = os.path.join(reports, master, "report.json")
                with open(report) as stream:
                    figure = json.load(stream).get("figures", {}).get("power_mw")
                if not isinstance(figure, (int, float)):
                    raise ValueError("%s has no figure power_mw" % report)
                for name in instances:
                    sink.write("%s\t%.6e\n" % (name, figure * 1e-3))
                    count += 1
    return count


def write_sources(folder, output):
    """The bumps at the typical supply, which the sign-off power is taken at."""
    for net in NETS:
        with open(os.path.join(folder, "bumps_%s.vsrc" % net)) as source, \
                open(os.path.join(output, "bumps_%s.vsrc" % net), "w") as sink:
            points = 0
            for line in source:
                fields = [field.strip() for field in line.split(",")]
                if len(fields) != 4:
                    raise ValueError("%s: unreadable source line %r" % (source.name, line))
                sink.write("%s, %s, %s, %s\n" % (fields[0], fields[1], fields[2], SUPPLY_V if net == "VDD" else 0.0))
                points += 1
            if points == 0:
                raise ValueError("%s has no sources" % source.name)


def parse_log(path):
    """Worst drop of each net from the analysis log, in volts."""
    drops = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"worst_drop_v (\S+) (\S+)$", line.strip())
            if match:
                drops[match.group(1)] = float(match.group(2))
    return drops


def worst_pins(voltage_csv, net, partition_names):
    """Worst drop at partition pins and at the top's own cells."""
    worst = {"partition": (0.0, ""), "cells": (0.0, "")}
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            kind = "partition" if row["Instance"] in partition_names else "cells"
            if drop > worst[kind][0]:
                worst[kind] = (drop, "%s (%s, %s)" % (row["Instance"], row["X location"], row["Y location"]))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static drop with each partition's current spread over its supply pins.")
    parser.add_argument("--db", help="routed database")
    parser.add_argument("--power", help="per-instance power of the sign-off workload (instances.tsv)")
    parser.add_argument("--partitions", help="sign-off reports of the partitions, for their power")
    parser.add_argument("--sources", help="folder of bumps_NET.vsrc; without it each net is fed at its ports")
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="worst drop of either rail, percent of the supply")
    parser.add_argument("--log", help="judge this analysis log and its voltage files only")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    log = arguments.log
    if log is None:
        if not (arguments.db and arguments.power):
            parser.error("--db and --power are needed unless --log is given")
        power_file = os.path.join(arguments.output, "power.tsv")
        try:
            count = write_power_file(arguments.power, arguments.partitions, power_file)
        except (OSError, KeyError, ValueError) as error:
            print("FAIL cannot write the power file: %s" % error)
            print("IR_SPREAD FAIL")
            return 1
        print("instances with power: %d" % count)
        log = os.path.join(arguments.output, "analysis.log")
        environment = dict(os.environ, IR_DB=os.path.abspath(arguments.db), IR_POWER_FILE=os.path.abspath(power_file),
                           IR_OUTPUT=os.path.abspath(arguments.output), IR_SUPPLY=str(SUPPLY_V))
        environment.setdefault("PNR_THREADS", "4")
        if arguments.sources:
            write_sources(arguments.sources, arguments.output)
            environment["IR_SOURCES"] = os.path.abspath(arguments.output)
        command = shlex.split(os.environ["PNR"]) + [os.path.join(os.environ["FLOW_DIR"], "liffey_txq", "ir_spread.tcl")]
        with open(log, "w") as stream:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
        if status != 0:
            print("FAIL the analysis ended with status %d, see %s" % (status, log))
            print("IR_SPREAD FAIL")
            return 1

    failures = []
    drops = parse_log(log)
    partition_names = {name for names in PARTITIONS.values() for name in names}
    folder = os.path.dirname(os.path.abspath(log))
    for net in NETS:
        if net not in drops:
            failures.append("no drop for %s in %s" % (net, log))
            continue
        percent = 100.0 * drops[net] / SUPPLY_V
        print("%-4s worst %6.2f mV %6.3f%%" % (net, drops[net] * 1e3, percent))
        voltages = os.path.join(folder, "%s.voltage.csv" % net)
        try:
            worst = worst_pins(voltages, net, partition_names)
        except (OSError, KeyError, ValueError) as error:
            failures.append("cannot read %s: %s" % (voltages, error))
        else:
            for kind in ["partition", "cells"]:
                drop, place = worst[kind]
                print("     %-9s %6.2f mV %6.3f%%  %s" % (kind, drop * 1e3, 100.0 * drop / SUPPLY_V, place))
        if percent > arguments.limit:
            failures.append("%s drops %.3f%%, above %.1f%%" % (net, percent, arguments.limit))

    for failure in failures:
        print("FAIL %s" % failure)
    print("IR_SPREAD %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
