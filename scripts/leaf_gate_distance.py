#!/usr/bin/env python3
"""Distance of each leaf clock gate from the registers that it clocks."""

import argparse
import re
import statistics
import sys
from pathlib import Path

GATE = "sg13g2_slgcp_1"
ROOT = "u_clock_gen"
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
REGISTER = re.compile(r"sg13g2_s?df")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise SystemExit(f"FAIL {path} has no units, components or nets")
    scale = float(units.group(1))
    places = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components.group(1)):
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    drives, loads = {}, {}
    for statement in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for instance, pin in terms:
            instance = instance.replace("\\", "")
            if pin in ("GCLK", "X", "Y"):
                drives[instance] = name.group(1)
            else:
                loads.setdefault(name.group(1), []).append(instance)
    return places, drives, loads


def registers_behind(gate, places, drives, loads):
    """Registers reached from a gate's output through clock buffers and inverters."""
    found, todo, seen = [], [gate], set()
    while todo:
        instance = todo.pop()
        net = drives.get(instance)
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            master = places.get(load, ("",))[0]
            if REGISTER.match(master):
                found.append(load)
            elif BUFFER.match(master):
                todo.append(load)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    print(f"leaf gate distance: reading {args.layout}", flush=True)
    places, drives, loads = read_def(args.layout)
    rows = []
    for name, (master, x, y) in sorted(places.items()):
        if master != GATE or name.startswith(ROOT + "/"):
            continue
        registers = registers_behind(name, places, drives, loads)
        if not registers:
            raise SystemExit(f"FAIL leaf gate {name} clocks no register")
        centre_x = statistics.fmean(places[r][1] for r in registers)
        centre_y = statistics.fmean(places[r][2] for r in registers)
        rows.append((name, len(registers), ((x - centre_x) ** 2 + (y - centre_y) ** 2) ** 0.5))
    if not rows:
        raise SystemExit(f"FAIL {args.layout} holds no leaf clock gate")
    distances = [distance for _, _, distance in rows]
    lines = [f"Leaf gates of {args.layout}: distance from the gate to the centre of the registers it clocks"]
    lines += [f"{name:70s} {count:4d} registers {distance:8.1f} um" for name, count, distance in rows]
    lines.append(f"{len(rows)} leaf gates, mean {statistics.fmean(distances):.1f} um, median "
                 f"{statistics.median(distances):.1f} um, largest {max(distances):.1f} um")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
