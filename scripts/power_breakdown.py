#!/usr/bin/env python3
"""Power by group, kind, unit and clock domain"""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock_tree", "clock_gate", "register", "spare", "logic", "sram"]
GROUP_NAMES = {
    "clock_tree": "Clock tree buffers",
    "clock_gate": "Clock gates",
    "register": "Registers",
    "spare": "Spare cells",
    "logic": "Logic",
    "sram": "SRAMs",
    "physical": "Fill and taps",
}
DOMAINS = ["root", "clk_fe", "clk_seg", "clk_q", "clk_free"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the instance power header: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"line {number} of {path} has {len(row)} fields, not 6")
            try:
                values = [float(value) * 1000.0 for value in row[2:]]
            except ValueError:
                fail(f"line {number} of {path} holds a value that is not a number: {row}")
            power[row[0]] = (row[1], values)
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_map(path):
    cells = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = ["instance", "master", "group", "unit", "domain", "level", "gate", "wire_um"]
        if reader.fieldnames != wanted:
            fail(f"{path} does not start with the power map header: {reader.fieldnames}")
        for row in reader:
            cells[row["instance"]] = row
    if not cells:
        fail(f"{path} holds no instance")
    return cells


def join(power, cells, label):
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{label}: {len(missing)} instances of the power file are not in the map, such as {missing[0]}")
    unpowered = [name for name, row in cells.items() if name not in power and row["group"] != "physical"]
    if unpowered:
        fail(f"{label}: {len(unpowered)} cells of the map have no power, such as {unpowered[0]}")
    return [(cells[name], values) for name, (cell, values) in power.items()]


def add(table, key, values):
    entry = table[key]
    for index in range(4):
        entry[index] += values[index]
    entry[4] += 1


def summarise(rows):
    by_group = defaultdict(lambda: [0.0] * 5)
    by_unit = defaultdict(lambda: [0.0] * 5)
    by_domain = defaultdict(lambda: [0.0] * 5)
    tree = defaultdict(lambda: {"buffers": 0, "gates": 0, "levels": 0, "wire": 0.0, "sinks": 0, "spares": 0,
                                "power": 0.0, "sink_power": 0.0, "masters": defaultdict(int)})
    for cell, values in rows:
        group = cell["group"]
        add(by_group, group, values)
        add(by_unit, "clock tree" if group == "clock_tree" else cell["unit"], values)
        domain = cell["domain"]
        if domain:
            add(by_domain, (domain, group), values)
            entry = tree[domain]
            if group in ("clock_tree", "clock_gate"):
                entry["buffers" if group == "clock_tree" else "gates"] += 1
                entry["wire"] += float(cell["wire_um"] or 0.0)
                entry["power"] += values[3]
                entry["masters"][cell["master"]] += 1
                if cell["level"]:
                    entry["levels"] = max(entry["levels"], int(cell["level"]))
            else:
                entry["sinks"] += 1
                entry["spares"] += group == "spare"
                entry["sink_power"] += values[3]
    return by_group, by_unit, by_domain, tree


def print_table(title, header, lines):
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    print("  ".join(str(text).ljust(widths[index]) if index == 0 else str(text).rjust(widths[index])
                    for index, text in enumerate(header)))
    for row in lines:
        print("  ".join(str(text).ljust(widths[index]) if index == 0 else str(text).rjust(widths[index])
                        for index, text in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", nargs=3, metavar=("LABEL", "POWER", "MAP"), required=True,
                        help="label, instance power file and power map of a layout")
    parser.add_argument("--units", type=int, default=14, help="units listed, largest first")
    args = parser.parse_args()

    summaries = []
    for label, power_path, map_path in args.layout:
        for path in (power_path, map_path):
            if not Path(path).is_file():
                fail(f"{path} does not exist")
        print(f"reading {label}: {power_path} with {map_path}")
        rows = join(read_power(power_path), read_map(map_path), label)
        summaries.append((label, summarise(rows)))
    labels = [label for label, _ in summaries]
    print()

    # Group by kind
    lines = []
    for group in GROUPS + ["physical"]:
        row = [GROUP_NAMES[group]]
        for _, (by_group, _, _, _) in summaries:
            entry = by_group.get(group, [0.0] * 5)
            row += [f"{entry[4]}", f"{entry[0]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.4f}", f"{entry[3]:.3f}"]
        if group == "physical" and all(float(value) == 0 for value in row[5::5]):
            continue
        lines.append(row)
    totals = ["Total"]
    for _, (by_group, _, _, _) in summaries:
        entry = [sum(values[index] for values in by_group.values()) for index in range(5)]
        totals += [f"{entry[4]:.0f}", f"{entry[0]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.4f}", f"{entry[3]:.3f}"]
    lines.append(totals)
    header = ["Group (mW)"]
    for label in labels:
        header += [f"{label} cells", "internal", "switching", "leakage", "total"]
    print_table("Power by group and kind", header, lines)

    # Clock domains
    lines = []
    for domain in DOMAINS:
        row = [domain]
        for _, (_, _, _, tree) in summaries:
            entry = tree.get(domain)
            if entry is None:
                row += ["0", "0", "0", "0", "0.0", "0.000", "0.000"]
                continue
            row += [str(entry["buffers"]), str(entry["gates"]), str(entry["levels"]), str(entry["sinks"]),
                    f"{entry['wire'] / 1000.0:.1f}", f"{entry['power']:.3f}", f"{entry['sink_power']:.3f}"]
        lines.append(row)
    header = ["Domain"]
    for label in labels:
        header += [f"{label} buffers", "gates", "levels", "sinks", "wire (mm)", "tree mW", "sinks mW"]
    print_table("Clock tree by domain (root: the port, the test clock mux and the cells before the root gates)",
                header, lines)
    for label, (_, _, _, tree) in summaries:
        masters = defaultdict(int)
        spares = 0
        for entry in tree.values():
            spares += entry["spares"]
            for master, count in entry["masters"].items():
                masters[master] += count
        listing = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        print(f"{label}: clock cells {listing}; {spares} spare flops on the live trees")
    print()

    # Registers by domain
    lines = []
    for domain in DOMAINS[1:]:
        row = [domain]
        for _, (_, _, by_domain, _) in summaries:
            entry = by_domain.get((domain, "register"), [0.0] * 5)
            spare = by_domain.get((domain, "spare"), [0.0] * 5)
            row += [f"{entry[4]}", f"{entry[3]:.3f}", f"{spare[4]}", f"{spare[3]:.3f}"]
        lines.append(row)
    header = ["Domain"]
    for label in labels:
        header += [f"{label} registers", "mW", "spare flops", "mW"]
    print_table("Registers by clock domain", header, lines)

    # Units
    first_units = summaries[0][1][1]
    order = sorted(first_units, key=lambda unit: -first_units[unit][3])
    for _, (_, by_unit, _, _) in summaries[1:]:
        order += [unit for unit in by_unit if unit not in order]
    lines = []
    for unit in order[:args.units]:
        row = [unit]
        for _, (_, by_unit, _, _) in summaries:
            entry = by_unit.get(unit, [0.0] * 5)
            row += [f"{entry[4]}", f"{entry[3]:.3f}"]
        lines.append(row)
    rest = ["other units"]
    for _, (_, by_unit, _, _) in summaries:
        entry = [sum(by_unit[unit][index] for unit in order[args.units:] if unit in by_unit) for index in range(5)]
        rest += [f"{entry[4]:.0f}", f"{entry[3]:.3f}"]
    lines.append(rest)
    header = ["Unit"]
    for label in labels:
        header += [f"{label} cells", "mW"]
    print_table("Power by unit: cells by the unit that they serve, clock buffers apart",
                header, lines)


if __name__ == "__main__":
    main()
