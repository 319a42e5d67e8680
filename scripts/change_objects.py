#!/usr/bin/env python3
"""Cells and nets of a metal-only change, for its layout picture."""

import json
import re
import sys


def main(record_path, pins_path, output):
    record = json.load(open(record_path))
    cells = [entry["instance"] for entry in record["spares"]]
    for line in open(pins_path):
        name = line.strip().rsplit("/", 1)[0]
        if name and name not in cells:
            cells.append(name)
    nets = [net for net in record["nets_changed"] if not re.match(r"spare_\d+_\d+_(low_\d+|high)$", net)]
    if not cells or not nets:
        sys.exit(f"FAIL {record_path} names no spare or no changed net")
    with open(output, "w") as out:
        out.write("cells: " + " ".join(cells) + "\n")
        out.write("nets: " + " ".join(nets) + "\n")
    print(f"{len(cells)} cells and {len(nets)} nets of the change in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: change_objects.py RECORD PINS OUTPUT")
    main(*sys.argv[1:])
