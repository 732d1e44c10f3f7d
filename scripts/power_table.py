#!/usr/bin/env python3
"""Power by group, the largest instances and the registers by unit, from
sign-off's power results.

  power_table.py [--top N] NAME=RUN_FOLDER...

Each RUN_FOLDER is a sign-off output folder holding report.json (its power
figures) and power/instances.tsv (each instance's internal, switching and
leakage power in watts). The groups are sign-off's: the macros' view power
(their instances in instances.tsv), the specification's active power of the
macros (the rest of macro_power_mw), the clock network, sequential and
combinational cells. Leakage is part of each group and is also given alone.
A folder without power figures, or with an unparsed line, stops the script.
"""

import json
import os
import re
import sys

GROUPS = [
    ("macro view power", "macro_view"),
    ("specification's macro power", "macro_spec"),
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("total", "power_mw"),
    ("of which leakage", "leakage_power_mw"),
]
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
MACRO = re.compile(r"^fakeram")


def load(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    for _, key in GROUPS:
        if key.endswith("_mw") and key not in figures:
            sys.exit(f"{report_path}: no figure {key}")
    if "macro_power_mw" not in figures:
        sys.exit(f"{report_path}: no figure macro_power_mw")
    instances = []
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{table_path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{table_path}:{number}: unparsed line")
            try:
                total = float(fields[5]) * 1e3
            except ValueError:
                sys.exit(f"{table_path}:{number}: unparsed power '{fields[5]}'")
            instances.append((fields[0], fields[1], total))
    if not instances:
        sys.exit(f"{table_path}: no instances")
    view = sum(power for _, cell, power in instances if MACRO.match(cell))
    groups = dict(figures)
    groups["macro_view"] = view
    groups["macro_spec"] = figures["macro_power_mw"] - view
    return groups, instances


def unit_of(name):
    name = name.lstrip("\\").split("$")[0]
    parts = name.split(".")
    if len(parts) >= 3 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def main(argv):
    top = 10
    if len(argv) > 2 and argv[1] == "--top":
        top, argv = int(argv[2]), argv[:1] + argv[3:]
    runs = []
    for argument in argv[1:]:
        if "=" not in argument:
            sys.exit(__doc__)
        name, folder = argument.split("=", 1)
        runs.append((name, *load(folder)))
    if not runs:
        sys.exit(__doc__)

    print("Power by group (mW)")
    print(f"  {'group':<30}" + "".join(f"{name:>14}" for name, _, _ in runs))
    for label, key in GROUPS:
        print(f"  {label:<30}" + "".join(f"{groups[key]:>14.2f}" for _, groups, _ in runs))

    for name, _, instances in runs:
        print()
        print(f"{name}: the {top} largest instances (mW)")
        for instance, cell, power in sorted(instances, key=lambda row: -row[2])[:top]:
            print(f"  {power:8.3f}  {cell:<22} {instance}")

    for name, _, instances in runs:
        units = {}
        for instance, cell, power in instances:
            if REGISTER.match(cell):
                count, total = units.get(unit_of(instance), (0, 0.0))
                units[unit_of(instance)] = (count + 1, total + power)
        print()
        print(f"{name}: registers and clock gates by unit (mW)")
        for unit, (count, total) in sorted(units.items(), key=lambda row: -row[1][1])[:top]:
            print(f"  {total:8.3f}  {count:5d}  {unit}")


if __name__ == "__main__":
    main(sys.argv)
