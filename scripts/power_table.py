#!/usr/bin/env python3
"""Sign-off's power of one build, summed by kind of cell, by unit and by clock tree level.

Reads sign-off's report (its power figures) and its power/instances.tsv (each instance's power), and the
classification of every instance of the final database written by scripts/classify_cells.tcl. Every instance of
instances.tsv must be classified, and the sum of its rows must agree with sign-off's power_mw within 0.5%; a
missing file, an unknown column or an instance without a class fails.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = [
    ("bank", "the eight fakeram_256x64 banks"),
    ("clock_buffer", "clock tree buffers (trunk, tree, taps, feeds, delay buffers)"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("hold_cell", "hold cells"),
    ("repair_buffer", "other buffers and inverters (repair, port, synthesis)"),
    ("other_logic", "other logic"),
    ("physical", "tap and fill cells"),
]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]


def fail(message):
    print(f"power_table: {message}")
    sys.exit(1)


def find_column(header, names):
    for name in names:
        for index, column in enumerate(header):
            if column.strip().lower() == name:
                return index
    return None


def read_instances(path):
    with open(path) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    header = rows[0]
    name = find_column(header, ["instance", "name", "inst"])
    total = find_column(header, ["total_w", "total", "total_mw", "power_mw", "total_power_mw", "power"])
    leakage = find_column(header, ["leakage_w", "leakage", "leakage_mw", "leakage_power_mw"])
    if name is None or total is None:
        fail(f"{path}: no instance or total column in {header}")
    if header[total].lower().endswith("_w"):
        scale = 1e3
    elif header[total].lower().endswith("_mw"):
        scale = 1.0
    else:
        fail(f"{path}: the unit of column {header[total]} is not given")
    instances = {}
    for row in rows[1:]:
        if not row or row[0].startswith("#"):
            continue
        try:
            instances[row[name]] = (float(row[total]) * scale,
                                    float(row[leakage]) * scale if leakage is not None else 0.0)
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line {row}")
    return header, instances


def read_classes(path):
    classes = {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        for row in reader:
            # The database escapes brackets in names, sign-off's power report does not
            row = {key: value.replace("\\", "") for key, value in row.items()}
            classes[row["instance"]] = row
    if not classes:
        fail(f"{path} is empty")
    return classes


def read_activity(path):
    """{pin with '.' separators and no escapes: (toggles per second, share of time high)}"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            # The file is a Tcl script: its activity lines, then the commands that apply them
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def gate_report(classes, instances, path):
    """Share of register clock pins behind a gate, and each gate's enable duty on the workload, by RTL gate."""
    activity = read_activity(path)
    registers = [row for row in classes.values() if row["kind"] == "register"]
    behind = [row for row in registers if row["gated"] == "1"]
    print()
    print(f"registers: {len(registers):,}, of which {len(behind):,} ({100.0 * len(behind) / len(registers):.1f}%) "
          f"behind a clock gate")
    power = defaultdict(float)
    count = defaultdict(int)
    for row in behind:
        group = re.sub(r"/(gate_clone_\d+_buffer|gate)$", "", row["gate"])
        power[group] += instances.get(row["instance"], (0.0, 0.0))[0]
        count[group] += 1
    free_power = sum(instances.get(row["instance"], (0.0, 0.0))[0] for row in registers if row["gated"] != "1")
    print(f"register power: {sum(power.values()):.2f} mW behind gates, {free_power:.2f} mW free")
    duty = {}
    missing = []
    for row in classes.values():
        if row["kind"] != "clock_gate":
            continue
        group = re.sub(r"/(gate_clone_\d+_buffer|gate)$", "", row["instance"])
        key = row["instance"].replace("/", ".") + ".ENA"
        if key not in activity:
            missing.append(key)
            continue
        duty[group] = activity[key][1]
    if missing:
        fail(f"{len(missing)} gate enables have no activity, such as {missing[:2]}")
    groups = defaultdict(list)
    for group in duty:
        kind = re.sub(r"\[\d+\]", "[*]", group)
        groups[kind].append(group)
    print(f"{'clock gates (RTL gate, [*] for each index)':58} {'gates':>6} {'registers':>10} {'enable duty':>16} "
          f"{'register mW':>12}")
    for kind in sorted(groups):
        members = groups[kind]
        duties = [duty[member] for member in members]
        print(f"{kind:58} {len(members):6} {sum(count[m] for m in members):10,} "
              f"{min(duties):7.3f} to {max(duties):5.3f} {sum(power[m] for m in members):12.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--classes", required=True, help="scripts/classify_cells.tcl's output")
    parser.add_argument("--label", required=True, help="the run's name, for the tables")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for the clock gates' enable duty")
    parser.add_argument("--json", help="write the sums here too")
    arguments = parser.parse_args()

    with open(arguments.report) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        fail(f"sign-off's report has no {', '.join(missing)}")
    header, instances = read_instances(arguments.instances)
    classes = read_classes(arguments.classes)

    unknown = [name for name in instances if name.replace("\\", "") not in classes]
    if unknown:
        fail(f"{len(unknown)} instances of sign-off's power have no class, such as {unknown[:3]}")

    by_kind = defaultdict(lambda: [0.0, 0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_level = defaultdict(lambda: defaultdict(lambda: [0.0, 0]))
    leakage = 0.0
    total = 0.0
    for name, (power, leak) in instances.items():
        row = classes[name.replace("\\", "")]
        kind = row["kind"]
        by_kind[kind][0] += power
        by_kind[kind][1] += 1
        by_unit[row["unit"]][kind] += power
        if kind in ("clock_buffer", "clock_gate"):
            by_level[row["level"]][row["master"]][0] += power
            by_level[row["level"]][row["master"]][1] += 1
        leakage += leak
        total += power
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"the instances sum to {total:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")

    print(f"Power of run {arguments.label}, TT, on the workload (sign-off's power check)")
    print()
    print("sign-off's figures: " + ", ".join(f"{figure} {figures[figure]:.2f}" for figure in FIGURES))
    print()
    print(f"{'part':62} {'mW':>7} {'instances':>10}")
    for kind, label in KINDS:
        power, count = by_kind.get(kind, [0.0, 0])
        print(f"{label:62} {power:7.2f} {count:10,}")
    print(f"{'leakage of all cells (included above)':62} {leakage:7.2f}")
    print(f"{'sum of the instances':62} {total:7.2f} {len(instances):10,}")
    print()
    units = sorted(by_unit)
    kinds = [kind for kind, _ in KINDS]
    print(f"{'unit':16}" + "".join(f"{kind[:12]:>13}" for kind in kinds) + f"{'total':>9}")
    for unit in units:
        print(f"{unit:16}" + "".join(f"{by_unit[unit].get(kind, 0.0):13.3f}" for kind in kinds)
              + f"{sum(by_unit[unit].values()):9.3f}")
    print()
    print("clock buffers and gates by level (cells between the clock pin and the cell's output) and cell")
    for level in sorted(by_level, key=lambda value: int(value) if value.isdigit() else -1):
        for master, (power, count) in sorted(by_level[level].items()):
            print(f"  level {level:>3} {master:28} {count:6,} {power:8.3f} mW")
    if arguments.activity:
        gate_report(classes, instances, arguments.activity)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"label": arguments.label, "figures": {figure: figures[figure] for figure in FIGURES},
                       "kinds": {kind: by_kind.get(kind, [0.0, 0]) for kind in kinds},
                       "units": by_unit, "leakage": leakage, "total": total}, output, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
