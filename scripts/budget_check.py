#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITIONS = {"txq_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "txq_sched": ["u_sched"]}
MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]

# Port groups, by the interface that the partitions' constraints set them with
INTERFACES = [
    (r"core_rst_n", "reset"),
    (r"db_", "doorbell"),
    (r"cpl_", "completion"),
    (r"dq_", "decision"),
    (r"oc_", "outcome"),
    (r"act_", "activation"),
    (r"rq_", "request"),
    (r"credit_return|profile_hold", "request credit and hold"),
    (r"cfg_", "configuration"),
    (r"scan_|test_mode", "scan"),
]

# Commands of a written SDC that set nothing on a partition port's budget
NEUTRAL = {"current_design", "set_propagated_clock", "set_driving_cell", "set_load", "set_timing_derate"}


class InputError(Exception):
    pass


def interface(port):
    base = port.split("[")[0]
    for pattern, name in INTERFACES:
        if re.match(pattern, base):
            return name
    return base


def ports_of(text):
    match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", text)
    if not match:
        raise InputError("no port list in: %s" % text)
    return match.group(1).split()


def read_sdc(path):
    """Clock period, uncertainty, port delays and constants from an SDC written by the timer."""
    if not os.path.exists(path):
        raise InputError("missing constraints %s" % path)
    budget = {"period": None, "setup": None, "hold": None, "ports": {}, "constants": set(), "file": path}
    # A command that the timer wrote over several lines is joined first.
    lines = []
    for number, line in enumerate(open(path), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line.strip())
        else:
            lines.append((number, line.strip()))
    for number, line in lines:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command in NEUTRAL:
            continue
        if command == "create_clock":
            match = re.search(r"-name (\S+) -period ([\d.]+)", line)
            if not match:
                raise InputError("%s:%d: unparsed clock: %s" % (path, number, line))
            if match.group(1) == "core_clk":
                budget["period"] = float(match.group(2))
        elif command == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", line)
            if not match:
                raise InputError("%s:%d: unparsed uncertainty: %s" % (path, number, line))
            budget[match.group(1)] = float(match.group(2))
        elif command == "set_case_analysis":
            budget["constants"].update(ports_of(line))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{core_clk\}\]"
                             r"( -min| -max)?( -add_delay)?( -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports", line)
            if not match:
                raise InputError("%s:%d: unparsed port delay: %s" % (path, number, line))
            direction, value, side, _, _, reference = match.groups()
            sides = [side.strip()[1:]] if side else ["min", "max"]
            for port in ports_of(line):
                entry = budget["ports"].setdefault(port, {"direction": direction})
                for item in sides:
                    entry[item] = float(value)
                entry["reference"] = reference
        else:
            raise InputError("%s:%d: a command the budget check does not read: %s" % (path, number, line))
    for key in ("period", "setup", "hold"):
        if budget[key] is None:
            raise InputError("%s has no core_clk %s" % (path, key))
    if not budget["ports"]:
        raise InputError("%s has no port delays" % path)
    return budget


def read_clock_arrivals(path):
    if not os.path.exists(path):
        raise InputError("missing clock arrivals %s" % path)
    arrivals = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise InputError("%s: unparsed line: %s" % (path, line.strip()))
        arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    return arrivals


def read_ports(path):
    if not os.path.exists(path):
        raise InputError("missing port report %s" % path)
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "# end":
        raise InputError("%s is cut short (no end line)" % path)
    period = None
    columns = None
    rows = {}
    for line in lines[:-1]:
        if line.startswith("# period_ps "):
            period = float(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        if len(fields) not in (8, len(columns)) or row["check"] not in ("max", "min"):
            raise InputError("%s: unparsed line: %s" % (path, line))
        rows[(row["pin"], row["check"])] = row
    if period is None or columns is None:
        raise InputError("%s has no period or no column line" % path)
    return period, rows


def number(row, key):
    value = row[key]
    if value == "none":
        raise InputError("%s has no %s on its %s path" % (row["pin"], key, row["check"]))
    return float(value)


def measure(budget, port, entry, row_max, row_min, arrivals, instance):
    """Setup segments and hold margins of one port; None where the port has no path."""
    reference = entry.get("reference")
    if reference is None:
        raise InputError("%s has no reference pin in %s" % (port, budget["file"]))
    name = "%s/%s" % (instance, reference)
    if name not in arrivals:
        raise InputError("reference %s has no clock arrival in flat timing" % name)
    early, late = arrivals[name]
    period = budget["period"]
    rest = period - budget["setup"] - entry["max"]
    result = {"budget": entry["max"], "rest": rest, "hold_budget": entry["min"]}

    # Each segment pairs the reference's arrival with the clock edge on the same side of the
    # analysis (late with a late launch, early with an early capture), as a timer's credit for the
    # common clock path would. The two segments of a path can then add up to more than its flat
    # slack allows, by the reference's early to late spread; flat timing checks the whole path.
    pin = number(row_max, "pin_arrival_ps")
    arrival = number(row_max, "end_arrival_ps")
    required = number(row_max, "end_required_ps")
    if entry["direction"] == "input":
        top = pin - late
        partition = arrival - pin + early + period - budget["setup"] - required
    else:
        partition = pin - late
        top = period - budget["setup"] + early - (required - (arrival - pin))
    result.update(top=top, top_margin=entry["max"] - top, partition=partition, partition_margin=rest - partition)

    pin = number(row_min, "pin_arrival_ps")
    arrival = number(row_min, "end_arrival_ps")
    required = number(row_min, "end_required_ps")
    if entry["direction"] == "input":
        result["top_hold_margin"] = pin - early - entry["min"]
        result["partition_hold_margin"] = late + entry["min"] + (arrival - pin) - required
    else:
        result["top_hold_margin"] = late + budget["hold"] - entry["min"] - (required - (arrival - pin))
        result["partition_hold_margin"] = pin - early - budget["hold"] + entry["min"]
    result["paths"] = (row_max["startpoint"], row_max["endpoint"])
    return result


def unused(row):
    """Why a pin has nothing to time, or None."""
    if row["direction"] == "input" and row["partition_pins"] == "0":
        return "no load in the partition"
    if row["direction"] == "output" and row["top_pins"] == "0":
        return "no load in the top"
    if row["driver"].startswith("TIE"):
        return "driven by %s" % row["driver"]
    return None


def check_corner(budgets, period, rows, arrivals):
    measured = []
    notes = []
    failures = []
    for master, instances in PARTITIONS.items():
        budget = budgets[master]
        if abs(budget["period"] - period) > 0.001:
            failures.append("%s constraints have period %.1f ps, flat timing %.1f ps" % (master, budget["period"], period))
            continue
        for instance in instances:
            seen = {pin[len(instance) + 1:] for pin, _ in rows if pin.startswith(instance + "/")}
            if not seen:
                failures.append("%s has no pins in the port report" % instance)
                continue
            for port in sorted(seen - set(budget["ports"]) - {"core_clk"}):
                failures.append("%s/%s has no budget in %s" % (instance, port, budget["file"]))
            for port, entry in sorted(budget["ports"].items()):
                pin = "%s/%s" % (instance, port)
                if port in budget["constants"]:
                    notes.append("%s is constant in this mode (case analysis)" % pin)
                    continue
                if (pin, "max") not in rows or (pin, "min") not in rows:
                    failures.append("%s is not found in flat timing" % pin)
                    continue
                row_max, row_min = rows[(pin, "max")], rows[(pin, "min")]
                if row_max["direction"] != entry["direction"]:
                    failures.append("%s is an %s in flat timing and an %s in its constraints"
                                    % (pin, row_max["direction"], entry["direction"]))
                    continue
                if "max" not in entry or "min" not in entry:
                    failures.append("%s lacks a min or max delay in %s" % (pin, budget["file"]))
                    continue
                reason = unused(row_max)
                if reason and row_max["slack_ps"] == "none":
                    notes.append("%s has nothing to time: %s" % (pin, reason))
                    continue
                if row_max["slack_ps"] == "none" or row_min["slack_ps"] == "none":
                    failures.append("%s has no %s path in flat timing" % (pin, "setup" if row_max["slack_ps"] == "none" else "hold"))
                    continue
                try:
                    result = measure(budget, port, entry, row_max, row_min, arrivals, instance)
                except InputError as error:
                    failures.append(str(error))
                    continue
                result.update(instance=instance, port=port, group=interface(port), direction=entry["direction"])
                measured.append(result)
    return measured, notes, failures


def worst_by_group(measured):
    groups = {}
    for item in measured:
        key = (item["instance"], item["group"], item["direction"])
        groups.setdefault(key, []).append(item)
    table = []
    for key in sorted(groups, key=lambda k: (k[0], k[2], k[1])):
        items = groups[key]
        worst = {"instance": key[0], "group": key[1], "direction": key[2], "ports": len(items)}
        for field in ("top_margin", "partition_margin", "top_hold_margin", "partition_hold_margin"):
            item = min(items, key=lambda entry: entry[field])
            worst[field] = item
        table.append(worst)
    return table


def write_report(path, mode, corner, budgets, table, notes, failures, overruns):
    with open(path, "w") as stream:
        stream.write("mode %s corner %s\n" % (mode, corner))
        for master, budget in budgets.items():
            references = sorted({entry.get("reference") for entry in budget["ports"].values()})
            stream.write("constraints %s period %.1f setup_uncertainty %.1f hold_uncertainty %.1f reference %s\n"
                         % (master, budget["period"], budget["setup"], budget["hold"], " ".join(map(str, references))))
        stream.write("\n%-8s %-24s %-4s %5s %8s %8s %8s %-28s %8s %8s %8s %9s %9s\n"
                     % ("instance", "group", "dir", "ports", "budget", "top", "margin", "worst port", "rest",
                        "part", "margin", "top_hold", "part_hold"))
        for row in table:
            top = row["top_margin"]
            partition = row["partition_margin"]
            stream.write("%-8s %-24s %-4s %5d %8.1f %8.1f %8.1f %-28s %8.1f %8.1f %8.1f %9.1f %9.1f\n"
                         % (row["instance"], row["group"], row["direction"][:3], row["ports"], top["budget"], top["top"],
                            top["top_margin"], top["port"], partition["rest"], partition["partition"],
                            partition["partition_margin"], row["top_hold_margin"]["top_hold_margin"],
                            row["partition_hold_margin"]["partition_hold_margin"]))
        stream.write("\nWorst top segment of each group, path:\n")
        for row in table:
            top = row["top_margin"]
            stream.write("  %s %s %s: %s -> %s\n" % (row["instance"], row["group"], row["direction"], top["paths"][0],
                                                     top["paths"][1]))
        for note in notes:
            stream.write("note %s\n" % note)
        for overrun in overruns:
            stream.write("OVERRUN %s\n" % overrun)
        for failure in failures:
            stream.write("FAIL %s\n" % failure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing folder, with MODE_CORNER subfolders")
    parser.add_argument("--sdc", required=True, help="folder with LEVEL/sdc/LEVEL_MODE.sdc")
    parser.add_argument("--output", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    summary = []
    failed = []
    for mode in args.modes:
        try:
            budgets = {master: read_sdc(os.path.join(args.sdc, master, "sdc", "%s_%s.sdc" % (master, mode)))
                       for master in PARTITIONS}
        except InputError as error:
            failed.append("%s: %s" % (mode, error))
            continue
        for corner in args.corners:
            folder = os.path.join(args.flat, "%s_%s" % (mode, corner))
            try:
                period, rows = read_ports(os.path.join(folder, "ports.tsv"))
                arrivals = read_clock_arrivals(os.path.join(folder, "clock_arrival.tsv"))
            except InputError as error:
                failed.append("%s %s: %s" % (mode, corner, error))
                continue
            measured, notes, failures = check_corner(budgets, period, rows, arrivals)
            table = worst_by_group(measured)
            overruns = []
            for item in measured:
                for field, label in (("top_margin", "top setup segment"), ("partition_margin", "partition setup segment"),
                                     ("top_hold_margin", "top hold"), ("partition_hold_margin", "partition hold")):
                    if item[field] < 0:
                        overruns.append("%s/%s %s by %.1f ps" % (item["instance"], item["port"], label, -item[field]))
            report = os.path.join(args.output, "budgets_%s_%s.txt" % (mode, corner))
            write_report(report, mode, corner, budgets, table, notes, failures, overruns)
            print(open(report).read(), end="")
            for row in table:
                top = row["top_margin"]
                summary.append("\t".join([mode, corner, row["instance"], row["group"], row["direction"], str(row["ports"]),
                                          "%.1f" % top["budget"], "%.1f" % top["top"], "%.1f" % top["top_margin"],
                                          top["port"], "%.1f" % row["partition_margin"]["partition"],
                                          "%.1f" % row["partition_margin"]["partition_margin"],
                                          "%.1f" % row["top_hold_margin"]["top_hold_margin"],
                                          "%.1f" % row["partition_hold_margin"]["partition_hold_margin"]]))
            if failures or overruns or not table:
                failed.append("%s %s: %d overruns, %d ports or sections missing or not timed%s"
                              % (mode, corner, len(overruns), len(failures), "" if table else ", nothing measured"))

    with open(os.path.join(args.output, "budgets.tsv"), "w") as stream:
        stream.write("\t".join(["mode", "corner", "instance", "group", "direction", "ports", "budget_ps", "top_ps",
                                "top_margin_ps", "top_port", "partition_ps", "partition_margin_ps",
                                "top_hold_margin_ps", "partition_hold_margin_ps"]) + "\n")
        for line in summary:
            stream.write(line + "\n")
        stream.write("# end\n")
    if failed:
        for line in failed:
            print("FAIL %s" % line)
        print("BUDGET CHECK: FAIL")
        sys.exit(1)
    print("BUDGET CHECK: PASS, every partition port within its budget in %s at %s"
          % (" and ".join(args.modes), " and ".join(args.corners)))


if __name__ == "__main__":
    main()
