#!/usr/bin/env python3
"""Pin table of a block abstract."""

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            raise ValueError(f"pin {name} has no shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = ("west" if x0 <= 0.01 else "east" if x1 >= width - 0.01 else "south" if y0 <= 0.01
                else "north" if y1 >= height - 0.01 else None)
        if edge is None:
            raise ValueError(f"pin {name} lies on no edge")
        pins.append((name, edge, layer, x, y))
    return width, height, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("table", help="CSV file to write")
    args = parser.parse_args()
    try:
        width, height, pins = read_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    pins.sort(key=lambda pin: (order[pin[1]], pin[4] if pin[1] in ("west", "east") else pin[3]))
    with open(args.table, "w") as output:
        output.write(f"# Pins of a {width:.2f} x {height:.2f} um block, centre of each pin shape in um, "
                     f"written by scripts/pin_table.py from {Path(args.lef).name}\n")
        output.write("pin,edge,layer,x,y\n")
        for name, edge, layer, x, y in pins:
            output.write(f"{name},{edge},{layer},{x:.3f},{y:.3f}\n")
    for edge in order:
        members = [pin for pin in pins if pin[1] == edge]
        along = [pin[4] if edge in ("west", "east") else pin[3] for pin in members]
        print(f"{edge}: {len(members)} pins on {', '.join(sorted({pin[2] for pin in members}))}, "
              f"{'y' if edge in ('west', 'east') else 'x'} {min(along):.2f} to {max(along):.2f}")
    print(f"wrote {len(pins)} pins to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
