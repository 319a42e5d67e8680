#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import os
import re
import sys
from pathlib import Path

TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MIN_HALO = 40.0
CHAIN_COUNT = 8
ROW_HEIGHT = 3.78
GCELL_SIZE = 7.2
TOP_SIGNAL_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Macro column from north to south: master, DEF orientation, name pattern
def column(bank):
    return [
        ("RM_IHPSG13_1P_256x48_c2_bm_bist", "N", None),
        (bank, "FS", "bank0"),
        (bank, "N", "bank1"),
        (bank, "FS", "bank2"),
        (bank, "N", "bank3"),
        ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", None),
    ]

# Port edges by name
PIN_EDGES = [
    (r"smp_data\[\d+\]|clk_smp", "west"),
    (r"seg_.*|trig_.*", "east"),
    (r"reg_.*|ts_.*|rb_.*", "north"),
    (r"scan_.*|test_mode|rst_.*", "south"),
]

SYNC_PATTERN = "u_reset_sync"


class Plan:
    def __init__(self, name, die, core, channels, east_gcells, column_start, aspect=TARGET_ASPECT,
                 bank="RM_IHPSG13_2P_512x32_c2_bm_bist", added=None):
        self.name = name
        self.die = die
        self.core = core
        self.channels = channels
        self.east_gcells = east_gcells
        self.column_start = column_start
        self.aspect = aspect
        self.column = column(bank)
        self.added = added or {}
        self.derivative = name != "release"


# Outlines by layout plan
# The compact column stands two gcells west of the core edge to leave a routing corridor, and the snap to the
# gcell grid can add a third. Its channels need only hold ten rows between the halos. The deep-history
# derivative's column is set the same way in a core of its own aspect, with 1024-word banks, and its one new pin
# must stand beside the pin named with it.
PLANS = {
    "release": Plan("release", (1352.16, 2018.52), (10.08, 11.34, 1342.08, 2007.18), (200.0, 320.0), 1, 0.35),
    "compact": Plan("compact", (1208.64, 1803.06), (10.08, 11.34, 1198.56, 1791.72),
                    (2 * MIN_HALO + 10 * ROW_HEIGHT, 320.0), 3, 0.3),
    "deep": Plan("deep", (1164.48, 2343.60), (10.08, 11.34, 1154.40, 2332.26),
                 (2 * MIN_HALO + 10 * ROW_HEIGHT, 320.0), 3, 0.25, aspect=2.0282,
                 bank="RM_IHPSG13_2P_1024x32_c2_bm_bist", added={"rb_req_addr[9]": "rb_req_addr[8]"}),
}


class CheckFailed(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CheckFailed(f"{path} has no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = [int(v) / self.scale for v in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = [int(v) for v in match.groups()]
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale,
                              y / self.scale + ROW_HEIGHT))
        if not self.rows:
            raise CheckFailed(f"{path} has no rows")
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[3] for r in self.rows))

        self.components = {}
        for stmt in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", stmt, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if master not in sizes:
                raise CheckFailed(f"{path}: master {master} is in no LEF")
            width, height, block = sizes[master]
            entry = {"master": master, "block": block, "width": width, "height": height}
            if place:
                x, y = int(place.group(2)) / self.scale, int(place.group(3)) / self.scale
                orient = place.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry.update(orient=orient, box=(x, y, x + width, y + height))
            self.components[plain(name)] = entry

        self.pins = {}
        for stmt in statements(section(text, "PINS")):
            match = re.match(r"-\s+(\S+)", stmt)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", stmt)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", stmt)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stmt)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", stmt)
            self.pins[plain(match.group(1))] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else None,
                "at": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
            }

        self.nets = {}
        for stmt in statements(section(text, "NETS")):
            match = re.match(r"-\s+(\S+)(.*)", stmt, re.S)
            if not match:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            self.nets[plain(match.group(1))] = [(plain(a), plain(b)) for a, b in terms]

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section(text, "NETS")))

        self.blockages = []
        self.partial_blockages = []
        for stmt in statements(section(text, "BLOCKAGES")):
            if stmt.startswith("- PLACEMENT"):
                box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stmt)
                if box:
                    self.blockages.append([int(v) / self.scale for v in box.groups()])
                partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", stmt)
                if box and partial:
                    self.partial_blockages.append([int(v) / self.scale for v in box.groups()]
                                                  + [float(partial.group(1))])


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def check_settings(report, flow, plan):
    setup = (flow / "setup.tcl").read_text()
    floorplan = (flow / "floorplan.tcl").read_text()
    place = (flow / "place.tcl").read_text()
    pdn = (flow / "pdn.tcl").read_text()

    def value(text, name):
        match = re.search(rf"^\s*set\s+{name}\s+([\d.]+)", text, re.M)
        if not match:
            raise CheckFailed(f"the flow sets no {name}")
        return float(match.group(1))

    def plan_value(text, name):
        """Take a setting from the branch of the layout plan, or from the whole script where it has none."""
        chains = r'if\s*\{\$::layout_plan\s+eq\s+"\w+"\}\s*\{[^{}]*\}(?:\s*elseif\s*\{\$::layout_plan\s+eq\s+"\w+"\}\s*\{[^{}]*\})*\s*else\s*\{[^{}]*\}'
        for chain in re.finditer(chains, text):
            if not re.search(rf"^\s*set\s+{name}\s", chain.group(0), re.M):
                continue
            bodies = dict(re.findall(r'eq\s+"(\w+)"\}\s*\{([^{}]*)\}', chain.group(0)))
            other = re.search(r'else\s*\{([^{}]*)\}\s*$', chain.group(0)).group(1)
            return value(bodies.get(plan.name, other), name)
        if plan.name != "release":
            raise CheckFailed(f"the flow sets no {name} for the {plan.name} plan")
        return value(text, name)

    core_box = plan.core
    sites, rows = plan_value(floorplan, "core_sites"), plan_value(floorplan, "core_rows")
    report.check("settings core", abs(sites * 0.48 - (core_box[2] - core_box[0])) < 0.005
                 and abs(rows * ROW_HEIGHT - (core_box[3] - core_box[1])) < 0.005,
                 f"floorplan sets a core of {sites:g} sites by {rows:g} rows")
    halo = value(floorplan, "macro_halo")
    report.check("settings halo", halo >= MIN_HALO, f"macro halo {halo:g} um")
    chains = re.search(r"stitch_scan_chains\s+(\d+)", place)
    report.check("settings chains", bool(chains) and int(chains.group(1)) == CHAIN_COUNT,
                 f"placement stitches {chains.group(1) if chains else 'no'} chains")

    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    ranges = re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", " ".join(re.findall(r"set_routing_layers.*", setup)))
    bad = [f"{kind} {low}-{high}" for kind, low, high in ranges if LAYER_ORDER.index(high) > limit]
    report.check("settings routing layers", bool(ranges) and not bad,
                 "signal and clock routing end at Metal5" if ranges and not bad else f"out of range: {bad or 'none set'}")
    pin_layers = re.findall(r"-(?:hor|ver)_layers\s+(\w+)", floorplan)
    report.check("settings pin layers", bool(pin_layers) and all(LAYER_ORDER.index(l) <= limit for l in pin_layers),
                 f"pins on {', '.join(pin_layers) or 'no layer'}")
    report.check("settings grid layers", "TopMetal2" not in re.sub(r"#.*", "", pdn), "the power grid leaves TopMetal2 empty"
                 if "TopMetal2" not in re.sub(r"#.*", "", pdn) else "the power grid names TopMetal2")


def check_floorplan(report, layout, label, plan):
    die_size = plan.die
    core_box = plan.core
    core = layout.core
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(c["width"] * c["height"] for c in layout.components.values())
    utilization = 100 * area / (width * height)
    report.check(f"{label} die", all(abs(a - b) < 0.005 for a, b in zip(layout.die, (0.0, 0.0) + die_size)),
                 f"{layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um "
                 f"(frozen {die_size[0]} x {die_size[1]})")
    report.check(f"{label} core", all(abs(a - b) < 0.005 for a, b in zip(core, core_box)),
                 f"({core[0]:.2f} {core[1]:.2f}) to ({core[2]:.2f} {core[3]:.2f}) um "
                 f"(frozen ({core_box[0]} {core_box[1]}) to ({core_box[2]} {core_box[3]}))")
    print(f"INFO {label} utilization {utilization:.2f} % of a {width:.2f} x {height:.2f} um core")
    if plan.derivative:
        cells = sum(c["width"] * c["height"] for c in layout.components.values() if not c["block"])
        rows = sum((row[2] - row[0]) * (row[3] - row[1]) for row in layout.rows)
        print(f"INFO {label} local density {100 * cells / rows:.2f} % of {rows:.0f} um2 of rows outside the macros "
              "and halos")
    aspect = height / width
    report.check(f"{label} aspect", abs(aspect - plan.aspect) <= ASPECT_TOLERANCE, f"height / width = {aspect:.4f}")

    # Macro column
    macros = sorted(((name, c) for name, c in layout.components.items() if c["block"]),
                    key=lambda item: -item[1]["box"][1] if "box" in item[1] else 0)
    unplaced = [name for name, c in macros if "box" not in c]
    report.check(f"{label} macros placed", not unplaced and len(macros) == len(plan.column),
                 f"{len(macros)} macros, unplaced: {unplaced or 'none'}")
    if unplaced or len(macros) != len(plan.column):
        return
    for (name, macro), (master, orient, pattern) in zip(macros, plan.column):
        box = macro["box"]
        faults = []
        if macro["master"] != master or (pattern and pattern not in name):
            faults.append(f"expected {master}{' ' + pattern if pattern else ''} here")
        if macro["orient"] != orient:
            faults.append(f"orientation {macro['orient']}, planned {orient}")
        if core[2] - box[2] > plan.east_gcells * GCELL_SIZE or box[2] > core[2] + 1e-6:
            reach = "a gcell" if plan.east_gcells == 1 else f"{plan.east_gcells} gcells"
            faults.append(f"east edge {box[2]:.2f} more than {reach} from the core edge at {core[2]:.2f}")
        if box[0] - core[0] < plan.column_start * width:
            faults.append(f"west edge {box[0]:.2f} is west of the column")
        report.check(f"{label} macro {name}", not faults,
                     "; ".join(faults) or f"{macro['orient']} at {box[0]:.2f} {box[1]:.2f}")
    boxes = [c["box"] for _, c in macros]
    report.check(f"{label} queue on the north edge", core[3] - boxes[0][3] <= 3.79,
                 f"{core[3] - boxes[0][3]:.2f} um below the core edge")
    report.check(f"{label} template on the south edge", boxes[-1][1] - core[1] <= 0.01,
                 f"{boxes[-1][1] - core[1]:.2f} um above the core edge")
    channels = [(boxes[i + 1][3], boxes[i][1]) for i in (0, 2, 4)]
    for index, (low, high) in enumerate(channels):
        report.check(f"{label} pin channel {index}", plan.channels[0] <= high - low <= plan.channels[1],
                     f"{high - low:.1f} um tall")

    # Halos: no rows and no cells within the halo
    for name, macro in macros:
        box = macro["box"]
        rows = min((gap(box, row) for row in layout.rows), default=1e9)
        cells = min((gap(box, c["box"]) for c in layout.components.values()
                     if not c["block"] and "box" in c), default=1e9)
        halo = min(rows, cells)
        report.check(f"{label} halo {name}", halo >= MIN_HALO - 1e-6, f"nearest row or cell {halo:.2f} um away")

    # Keep-outs at the pin channels' mouths
    for index, (low, high) in enumerate(channels):
        west = min(boxes[2 * index][0], boxes[2 * index + 1][0])
        found = [b for b in layout.blockages if low - MIN_HALO - 1e-6 <= b[1] <= low + MIN_HALO + 1e-6
                 and high - MIN_HALO - 1e-6 <= b[3] <= high + MIN_HALO + 1e-6 and b[2] <= west + 1e-6
                 and b[2] >= west - 2 * MIN_HALO]
        report.check(f"{label} keep-out channel {index}", bool(found),
                     f"{len(found)} placement blockage(s) at the mouth" if found else "no blockage at the mouth")

    # Keep-out bands beside the derivatives' bank pairs
    if plan.derivative:
        for pair in (1, 3):
            upper, lower = boxes[pair], boxes[pair + 1]
            east = min(upper[0], lower[0]) - MIN_HALO
            found = [b for b in layout.blockages if abs(b[1] - (lower[1] + MIN_HALO)) < 0.01
                     and abs(b[3] - (upper[3] - MIN_HALO)) < 0.01 and abs(b[2] - east) < 0.01 and b[0] < b[2]]
            report.check(f"{label} keep-out band banks {pair - 1} and {pair}", bool(found),
                         f"{found[0][2] - found[0][0]:.1f} um deep from {found[0][1]:.2f} to {found[0][3]:.2f} um"
                         if found else "no placement blockage beside the pair")

    # Pin edges
    die = layout.die
    wrong, unknown, layers = [], [], []
    edges = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] == "TopMetal2":
                layers.append(name)
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        rule = next((e for pattern, e in PIN_EDGES if re.fullmatch(pattern, name)), None)
        if rule is None:
            unknown.append(name)
        elif rule != edge:
            wrong.append(f"{name} on {edge}, planned {rule}")
        edges.setdefault(rule, []).append((name, x, y))
        if pin["layer"] not in LAYER_ORDER[1:LAYER_ORDER.index(TOP_SIGNAL_LAYER) + 1]:
            layers.append(name)
    report.check(f"{label} pin edges", not wrong and not unknown,
                 f"{sum(len(v) for v in edges.values())} signal pins on their edges" if not wrong and not unknown
                 else "; ".join(wrong[:8] + [f"{n} has no planned edge" for n in unknown[:4]]))
    report.check(f"{label} pin layers", not layers, "signal pins on Metal2 to Metal5, no TopMetal2"
                 if not layers else f"on other layers: {layers[:8]}")
    stray = []
    for name, x, y in edges.get("east", []):
        if not channels[1][0] <= y <= channels[1][1]:
            stray.append(f"{name} outside the middle channel")
    for name, x, y in edges.get("north", []):
        if x >= boxes[0][0]:
            stray.append(f"{name} not west of the queue")
    for name, x, y in edges.get("south", []):
        if x >= boxes[-1][0]:
            stray.append(f"{name} not west of the template")
    mean = []
    for channel in range(4):
        ys = [y for name, x, y in edges.get("west", [])
              if name.startswith("smp_data[") and int(name[9:-1]) // 160 == channel]
        mean.append(sum(ys) / len(ys) if ys else 0)
    if mean != sorted(mean, reverse=True):
        stray.append("sample channels not in order from north to south")
    report.check(f"{label} pin positions", not stray, "; ".join(stray[:8]) or
                 "east pins at the middle channel, north and south pins west of the column, channel 0 at the north")
    report.check(f"{label} TopMetal2 empty", "TopMetal2" not in layout.special_layers | layout.net_layers,
                 "no wire on TopMetal2" if "TopMetal2" not in layout.special_layers | layout.net_layers
                 else "wires on TopMetal2")


def compare_floorplans(report, layout, reference, label):
    """Hold a floorplan to another one: die, rows, pins, macros and keep-outs."""
    report.check(f"{label} die", layout.die == reference.die, f"{layout.die} against {reference.die}")
    report.check(f"{label} rows", sorted(layout.rows) == sorted(reference.rows),
                 f"{len(layout.rows)} rows against {len(reference.rows)}, core {layout.core} against {reference.core}")
    moved = [name for name in sorted(set(layout.pins) | set(reference.pins))
             if layout.pins.get(name) != reference.pins.get(name)]
    report.check(f"{label} pins", not moved, f"{len(layout.pins)} pins in the same places, on the same layers"
                 if not moved else f"{len(moved)} pins differ: {', '.join(moved[:8])}")

    def macros(d):
        return {name: (c["master"], c.get("orient"), c.get("box")) for name, c in d.components.items() if c["block"]}
    ours, theirs = macros(layout), macros(reference)
    differ = [name for name in sorted(set(ours) | set(theirs)) if ours.get(name) != theirs.get(name)]
    report.check(f"{label} macros", bool(ours) and not differ, f"{len(ours)} macros with the same masters, places and "
                 "orientations" if ours and not differ else f"differ: {', '.join(differ) or 'no macros'}")
    report.check(f"{label} keep-outs", sorted(layout.blockages) == sorted(reference.blockages),
                 f"{len(layout.blockages)} placement blockages against {len(reference.blockages)}")


def compare_pin_order(report, layout, reference, label, added=None):
    """Hold each edge's signal pins to the set and order of another floorplan, wherever the pins stand.

    A pin that the reference lacks may be added, each beside the pin that it is named with."""
    added = added or {}
    def by_edge(d):
        edges = {}
        die = d.die
        for name, pin in d.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["at"] is None:
                edges.setdefault("unplaced", []).append((0.0, name))
                continue
            x, y = pin["at"]
            edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                    "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
            edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
        return {edge: sorted(pins) for edge, pins in edges.items()}

    def shared(pins):
        return [f"{a} and {b}" for (at_a, a), (at_b, b) in zip(pins, pins[1:]) if abs(at_a - at_b) < 0.001]

    ours, theirs = by_edge(layout), by_edge(reference)
    for name, neighbour in added.items():
        edge = next((e for e, pins in ours.items() if name in [n for _, n in pins]), None)
        names = [n for _, n in ours.get(edge, [])]
        beside = edge is not None and neighbour in names and abs(names.index(name) - names.index(neighbour)) == 1
        report.check(f"{label} added pin {name}", beside and edge not in ("inside", "unplaced"),
                     f"on the {edge} edge beside {neighbour}" if beside else
                     f"not beside {neighbour}" if edge else "missing")
        if edge is not None:
            ours[edge] = [pin for pin in ours[edge] if pin[1] != name]
    order = ["west", "east", "north", "south", "inside", "unplaced"]
    for edge in [e for e in order if e in ours or e in theirs]:
        names = [name for _, name in ours.get(edge, [])]
        reference_names = [name for _, name in theirs.get(edge, [])]
        missing = sorted(set(reference_names) - set(names))
        extra = sorted(set(names) - set(reference_names))
        ties = shared(ours.get(edge, [])) + shared(theirs.get(edge, []))
        moved = [(name, expected) for name, expected in zip(names, reference_names) if name != expected]
        direction = "south to north" if edge in ("west", "east") else "west to east"
        if edge in ("inside", "unplaced"):
            detail = f"{len(names)} pins {edge}: {', '.join(names[:8]) or 'none'}"
        elif missing or extra:
            detail = f"missing {missing[:8] or 'none'}, extra {extra[:8] or 'none'}"
        elif ties:
            detail = f"pins share a position, so their order is undefined: {'; '.join(ties[:4])}"
        elif moved:
            detail = (f"{len(moved)} pins out of order, first {moved[0][0]} where the reference has {moved[0][1]}: "
                      f"{', '.join(name for name, _ in moved[:8])}")
        else:
            detail = f"{len(names)} pins in the reference order from {direction}"
        ok = edge not in ("inside", "unplaced") and not missing and not extra and not ties and not moved
        report.check(f"{label} pin order {edge}", ok, detail)


def compare_grids(report, grid, reference, label):
    """Hold a power grid to another one, wire for wire."""
    ours = re.sub(r"\s+", " ", section(Path(grid).read_text(), "SPECIALNETS")).strip()
    theirs = re.sub(r"\s+", " ", section(Path(reference).read_text(), "SPECIALNETS")).strip()
    report.check(f"{label} power grid", bool(ours) and ours == theirs,
                 f"{ours.count(' NEW ') + ours.count(' ROUTED ')} grid shapes equal {grid} and {reference}"
                 if ours and ours == theirs else f"the special nets of {grid} differ from {reference}")


def check_chains(report, layout):
    flops = {n: c for n, c in layout.components.items() if re.match(r"sg13g2_s?df", c["master"])}
    plain_flops = [n for n, c in flops.items() if not c["master"].startswith("sg13g2_sdf")]
    report.check("every flop scanned", not plain_flops,
                 f"{len(flops)} scan flops" if not plain_flops else f"{len(plain_flops)} flops without scan")

    # Index loads and drivers by net
    loads = {}
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def next_stage(net):
        """Follow a net through buffers and inverter pairs to scan data pins or a scan output."""
        found, seen, todo = [], set(), [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads.get(current, []):
                master = layout.components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin) if not inverted else ("INVERTED", pin))
                elif pin == "SCD":
                    found.append((inst, pin) if not inverted else ("INVERTED", inst))
                elif pin == "A" and re.match(r"sg13g2_buf", master):
                    out = net_of.get((inst, "X"))
                    if out:
                        todo.append((out, inverted))
                elif pin == "A" and re.match(r"sg13g2_inv", master):
                    # Repair puts inverter pairs on long nets, so a chain may pass through them
                    out = net_of.get((inst, "Y"))
                    if out:
                        todo.append((out, 1 - inverted))
        return found

    def first_sync_stage(flop):
        q_net = net_of.get((flop, "Q"))
        if not q_net or (SYNC_PATTERN not in flop and SYNC_PATTERN not in q_net):
            return False
        return any(pin == "D" and inst in flops for inst, pin in loads.get(q_net, []))

    lengths, ends, faults, chained = [], [], [], set()
    for chain in range(CHAIN_COUNT):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] missing")
            continue
        net, length, last = start, 0, None
        while True:
            targets = next_stage(net)
            if len(targets) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops")
                break
            inst, pin = targets[0]
            if inst == "INVERTED":
                faults.append(f"chain {chain} reaches {pin} inverted after {length} flops")
                break
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if inst in chained or inst not in flops:
                faults.append(f"chain {chain} loops or enters {inst}")
                break
            chained.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "Q"))
            if net is None:
                faults.append(f"{inst} has no Q net")
                break
        lengths.append(length)
        if last and first_sync_stage(last):
            ends.append(f"chain {chain} ends on synchronizer first stage {last}")
    report.check("chain count", len(lengths) == CHAIN_COUNT and not faults,
                 f"{len(lengths)} chains traced from scan_in to scan_out" if not faults else "; ".join(faults[:8]))
    report.check("chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    missing = len(flops) - len(chained)
    report.check("chain coverage", missing == 0, f"{len(chained)} of {len(flops)} flops in chains")
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", help="DEF written by the placement stage, with stitched chains")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"),
                        help="folder of the flow scripts")
    parser.add_argument("--reference", help="floorplan DEF of another layout that this one must equal")
    parser.add_argument("--plan", choices=sorted(PLANS), default="release", help="layout plan of the outline")
    parser.add_argument("--pin-order", help="floorplan DEF whose pins each edge must keep in the same order")
    parser.add_argument("--grid", help="DEF written by the power grid stage")
    parser.add_argument("--reference-grid", help="power grid DEF of the other layout")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [Path(flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + \
        [sram / f"{master}.lef" for master in sorted({m for plan in PLANS.values() for m, _, _ in plan.column})]

    plan = PLANS[args.plan]
    report = Report()
    try:
        if plan.name != "release":
            print(f"checking the {plan.name} plan", flush=True)
        print("checking the flow settings", flush=True)
        check_settings(report, Path(args.flow), plan)
        sizes = read_lef_sizes(lefs)
        print(f"checking {args.floorplan}", flush=True)
        floorplan = Def(args.floorplan, sizes)
        check_floorplan(report, floorplan, "floorplan", plan)
        pin_reference = None
        if args.pin_order:
            print(f"comparing the pin order with {args.pin_order}", flush=True)
            pin_reference = Def(args.pin_order, sizes)
            compare_pin_order(report, floorplan, pin_reference, "floorplan", plan.added)
        if args.reference:
            print(f"comparing with {args.reference}", flush=True)
            compare_floorplans(report, floorplan, Def(args.reference, sizes), "same floorplan")
        if args.grid or args.reference_grid:
            if not (args.grid and args.reference_grid):
                raise CheckFailed("--grid and --reference-grid go together")
            compare_grids(report, args.grid, args.reference_grid, "same")
        if args.placed:
            print(f"checking {args.placed}", flush=True)
            placed = Def(args.placed, sizes)
            check_floorplan(report, placed, "placed", plan)
            if pin_reference:
                compare_pin_order(report, placed, pin_reference, "placed", plan.added)
            check_chains(report, placed)
    except (OSError, CheckFailed, ValueError, IndexError, UnicodeDecodeError) as error:
        report.check("input", False, str(error))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
