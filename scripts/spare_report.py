#!/usr/bin/env python3
"""Spare cell report."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_REACH = 150.0
# A cluster stands at the centroid of its tile's free rows, up to 3.4 um off the centre, so the tiles are sized for
# 146 um to keep the 150 um reach. The compact derivative's channels leave some tiles a strip of rows far from the
# centre, so its tiles are sized for 140 um.
TILE_REACH = 146.0
FLOP_REACH = 300.0
TIE_FANOUT = 8

# Spare plans by release
# Each gives the cells by kind, the kinds of the cluster that every tile with rows holds, the kinds of a control
# cluster with the domain of each of its flops, and the flop pins that the high tie drives. Other inputs take a
# low tie. Release 1.1 gives some clusters a second flop, and release 1.3 gives a base cluster a flop where
# coverage needs one. The compact derivative keeps the cells of release 1.3 and lets a base cluster take up to
# three flops, each of another domain.
GATES_1_1 = {
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "and": "sg13g2_and2_1",
    "or": "sg13g2_or2_1",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
}
BASE_1_3 = {
    "mux": "sg13g2_mux2_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "and": "sg13g2_and2_1",
    "or": "sg13g2_or2_1",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_4",
    "buf_1": "sg13g2_buf_4",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
}
CONTROL_1_3 = {
    **{f"flop{suffix}": "sg13g2_sdfrbpq_1" for suffix in ("", "_1", "_2", "_3")},
    **{f"mux{suffix}": "sg13g2_mux2_1" for suffix in ("", "_1", "_2")},
    **{f"{gate}{suffix}": f"sg13g2_{gate}2_1" for gate in ("nand", "nor", "and", "or") for suffix in ("", "_1")},
    "xor": "sg13g2_xor2_1",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_4",
    "buf_1": "sg13g2_buf_4",
    **{f"tielo_{index}": "sg13g2_tielo" for index in range(4)},
    "tiehi": "sg13g2_tiehi",
}
PLANS = {
    "1.1": {
        "cells": {"flop": "sg13g2_sdfrbpq_1", **GATES_1_1, "tielo_0": "sg13g2_tielo", "tielo_1": "sg13g2_tielo",
                  "tiehi": "sg13g2_tiehi", "flop_1": "sg13g2_sdfrbpq_1"},
        "base": ("flop", *GATES_1_1, "tielo_0", "tielo_1", "tiehi"),
        "control": {},
        "high": {"flop": ("RESET_B",), "flop_1": ("RESET_B", "D")},
    },
    "1.3": {
        "cells": CONTROL_1_3,
        "base": tuple(BASE_1_3),
        "control": {"flop": "clk_seg", "flop_1": "clk_seg", "flop_2": "clk_q", "flop_3": "clk_q"},
        "high": {kind: ("RESET_B", "D") for kind in ("flop", "flop_1", "flop_2", "flop_3")},
        "base flops": ("flop",),
    },
    "compact": {
        "cells": CONTROL_1_3,
        "base": tuple(BASE_1_3),
        "control": {"flop": "clk_seg", "flop_1": "clk_seg", "flop_2": "clk_q", "flop_3": "clk_q"},
        "high": {kind: ("RESET_B", "D") for kind in ("flop", "flop_1", "flop_2", "flop_3")},
        "base flops": ("flop", "flop_1", "flop_2"),
        "tile reach": 140.0,
    },
}
PLAN_TITLES = {"compact": "the compact derivative"}
# A tile with this many registers of each of clk_seg and clk_q is in the register file or the trigger
CONTROL_REGISTERS = 20
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")


def plan_title(plan_name):
    return PLAN_TITLES.get(plan_name, f"release {plan_name}")


def tile_grid(width, height, reach=TILE_REACH):
    """Fewest tiles whose farthest point lies within reach of the centre, adding columns on a tie."""
    columns, rows = math.ceil(width / CELL_REACH), math.ceil(height / CELL_REACH)
    while width / columns / 2 + height / rows / 2 > reach:
        if (columns + 1) * rows <= columns * (rows + 1):
            columns += 1
        else:
            rows += 1
    return columns, rows


def base_kind(kind):
    return re.sub(r"_\d+$", "", kind)


def is_flop(kind):
    return base_kind(kind) == "flop"


def is_tie(kind):
    return kind.startswith("tie")


# Clock structure
ROOT_GATES = {
    "u_clock_gen/u_gate_fe/u_cell": "clk_fe",
    "u_clock_gen/u_gate_seg/u_cell": "clk_seg",
    "u_clock_gen/u_gate_q/u_cell": "clk_q",
    "u_clock_gen/u_gate_free/u_cell": "clk_free",
}
GATED_DOMAINS = ("clk_fe", "clk_seg", "clk_q")
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+$")
# Hold repair puts delay cells on the scan path, which pass the chain on like buffers
BUFFER_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
FLOP_CELLS = re.compile(r"sg13g2_s?df")
MACRO_CELLS = re.compile(r"RM_IHPSG13_")
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
SCAN_ENABLE = "scan_en"
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
TRACE_DEPTH = 100

# Worked example: holdoff widened from 16 to 24 bits
HOLDOFF_REGISTERS = re.compile(r"(u_regfile/cfg_holdoff|u_trigger/hold_count)\[\d+\]")
EXAMPLE_FLOPS = {"clk_q": 8, "clk_seg": 8}
EXAMPLE_MUX_FUNCTIONS = 24
EXAMPLE_XOR = 8
EXAMPLE_NAND_NOR = 16
EXAMPLE_INV = 9
EXAMPLE_AND = 1

# Spares that the HOLDOFF change of release 1.2 took, by kind and by flop domain
HOLDOFF_USE = {"mux": 24, "nand": 22, "or": 16, "and": 12, "nor": 12, "inv": 6, "xor": 2, "buf": 30}
HOLDOFF_FLOPS = {"clk_q": 8, "clk_seg": 8}
NEAR_FLOP = 150.0

# Spares that the change of release 1.4 takes beside the trigger's state register
DISARM_REGISTERS = re.compile(r"u_trigger/state")
DISARM_USE = {"and": 2, "or": 1}

LIST_LIMIT = 10

# ECO record
ROLES = ("gate", "flop", "buffer")
REGISTER_INDEX = re.compile(r"(.*)\[(\d+)\]$")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path):
    text = Path(path).read_text()
    sites = {}
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    cells = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not size:
            raise ReportError(f"{path}: macro {match.group(1)} has no SIZE")
        inputs, outputs = [], []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            if direction and direction.group(1) == "OUTPUT":
                outputs.append(pin.group(1))
            else:
                inputs.append(pin.group(1))
        cells[match.group(1)] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "physical": bool(kind) and any(word in kind.group(1).split() for word in PHYSICAL_CLASSES),
            "inputs": inputs,
            "outputs": outputs,
        }
    if not cells:
        raise ReportError(f"{path} holds no MACRO")
    return sites, cells


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ReportError(f"{path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


class Layout:
    def __init__(self, path, sites, cells):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ReportError(f"{path} has no UNITS")
        scale = float(units.group(1))

        # Read rows
        self.rows = []
        row_pattern = (r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                       r"(?:\s+STEP\s+(\d+)\s+(\d+))?")
        for match in re.finditer(row_pattern, text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            if site not in sites:
                raise ReportError(f"row site {site} is in no LEF")
            site_width, site_height = sites[site]
            left, bottom = int(x) / scale, int(y) / scale
            width = (int(count_x) - 1) * int(step_x or 0) / scale + site_width
            height = (int(count_y) - 1) * int(step_y or 0) / scale + site_height
            self.rows.append((left, bottom, left + width, bottom + height))
        if not self.rows:
            raise ReportError(f"{path} has no ROW")

        # Read placement blockages
        # A partial blockage counts as a full one, because the flow places no cluster under any blockage.
        self.blockages = []
        for statement in section(text, "BLOCKAGES", path):
            if not statement.startswith("- PLACEMENT"):
                continue
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append(tuple(int(value) / scale for value in box))

        # Read components
        self.components = {}
        self.macros = []
        for statement in section(text, "COMPONENTS", path):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise ReportError(f"unparsed component: {statement[:120]}")
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if master not in cells:
                if MACRO_CELLS.match(master):
                    self.macros.append(name)
                    continue
                raise ReportError(f"master {master} of {name} is in no LEF")
            cell = cells[master]
            centre = None
            if place:
                width, height = cell["width"], cell["height"]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                centre = (x + width / 2, y + height / 2)
            self.components[name] = {"master": master, "centre": centre, "area": cell["width"] * cell["height"],
                                     "physical": cell["physical"]}

        # Read nets
        self.terminals = {}
        self.pin_net = {}
        for statement in section(text, "NETS", path):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise ReportError(f"unparsed net: {statement[:120]}")
            net = plain(match.group(1))
            terms = [(plain(owner), plain(pin)) for owner, pin in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])]
            self.terminals[net] = terms
            for term in terms:
                self.pin_net[term] = net

        # Find drivers
        self.driver = {}
        for net, terms in self.terminals.items():
            for owner, pin in terms:
                if owner == "PIN":
                    continue
                component = self.components.get(owner)
                if component and pin in cells[component["master"]]["outputs"]:
                    self.driver[net] = (owner, pin)
        self.cells = cells
        self.trace_cache = {}

    def trace_clock(self, net):
        """Follow a clock net back to its root gate, noting any leaf gate on the way."""
        start, path, gate_steps = net, [], []
        for _ in range(TRACE_DEPTH):
            if net is None:
                domain, upstream_gated = None, False
                break
            if net in self.trace_cache:
                domain, upstream_gated = self.trace_cache[net]
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                domain, upstream_gated = None, False
                break
            owner = driver[0]
            master = self.components[owner]["master"]
            if owner in ROOT_GATES:
                domain, upstream_gated = ROOT_GATES[owner], False
                break
            if master in GATE_CELLS:
                gate_steps.append(len(path) - 1)
                net = self.pin_net.get((owner, "CLK"))
            elif PASS_CELLS.match(master):
                net = self.pin_net.get((owner, "A"))
            else:
                domain, upstream_gated = None, False
                break
        else:
            raise ReportError(f"clock path from {start} is deeper than {TRACE_DEPTH} cells")

        # Cache each net with whether a leaf gate lies above it
        for step, visited in enumerate(path):
            self.trace_cache[visited] = (domain, upstream_gated or any(gate >= step for gate in gate_steps))
        return domain, upstream_gated or bool(gate_steps)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, places):
    best, best_name = None, None
    for name, place in places:
        gap = abs(point[0] - place[0]) + abs(point[1] - place[1])
        if best is None or gap < best:
            best, best_name = gap, name
    return best, best_name


def free_length(row, left, right, blockages):
    """Length of a row between left and right that no blockage covers."""
    spans = [(left, right)]
    for box in blockages:
        if box[1] >= row[3] or box[3] <= row[1]:
            continue
        trimmed = []
        for start, end in spans:
            if box[2] <= start or box[0] >= end:
                trimmed.append((start, end))
                continue
            if box[0] > start:
                trimmed.append((start, box[0]))
            if box[2] < end:
                trimmed.append((box[2], end))
        spans = trimmed
    return sum(end - start for start, end in spans)


class Checks:
    def __init__(self, echo=True):
        self.failures = []
        self.lines = []
        self.echo = echo

    def check(self, name, problems, detail):
        self.emit("FAIL" if problems else "PASS", name, problems, detail)
        if problems:
            self.failures.append(name)

    # A figure that is listed like a check but never fails
    def note(self, name, items, detail):
        self.emit("NOTE", name, items, detail)

    def emit(self, status, name, items, detail):
        shown = [f"{status} {name}: {detail}"] + [f"    {item}" for item in items[:LIST_LIMIT]]
        if len(items) > LIST_LIMIT:
            shown.append(f"    and {len(items) - LIST_LIMIT} more")
        for line in shown:
            self.lines.append(line)
            if self.echo:
                print(line, flush=True)


def read_record(path):
    """Read the spares that an ECO took, by instance."""
    try:
        record = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"record {path} is no JSON: {error}")
    if not isinstance(record, dict) or not isinstance(record.get("spares"), list):
        raise ReportError(f"record {path} has no list of spares")
    taken = {}
    for entry in record["spares"]:
        name = entry.get("instance") if isinstance(entry, dict) else None
        if not name:
            raise ReportError(f"record {path} holds a spare without an instance: {str(entry)[:120]}")
        if name in taken:
            raise ReportError(f"record {path} lists {name} twice")
        if not isinstance(entry.get("connections"), dict):
            raise ReportError(f"record {path} gives no connections for {name}")
        taken[name] = entry
    for key in ("ties_released", "nets_changed", "reset_slots"):
        if not isinstance(record.get(key, []), list):
            raise ReportError(f"record {path} has {key} that is no list")
    return record, taken


def example_cover(taken):
    """Return what the taken spares still lack for the worked example, and how the multiplexers are built."""
    kinds = Counter()
    flops = Counter()
    for cluster in taken:
        kinds.update(base_kind(kind) for kind in cluster["kinds"].elements())
        flops.update(cluster["flop_domains"])
    missing = []
    for domain, need in EXAMPLE_FLOPS.items():
        if flops[domain] < need:
            missing.append(f"{need - flops[domain]} {domain} flops")
    muxes = min(kinds["mux"], EXAMPLE_MUX_FUNCTIONS)
    pairs = EXAMPLE_MUX_FUNCTIONS - muxes
    inverters = EXAMPLE_INV + (1 if pairs else 0)
    if kinds["and"] < pairs + EXAMPLE_AND:
        missing.append(f"{pairs + EXAMPLE_AND - kinds['and']} AND2")
    if kinds["or"] < pairs:
        missing.append(f"{pairs - kinds['or']} OR2")
    if kinds["xor"] < EXAMPLE_XOR:
        missing.append(f"{EXAMPLE_XOR - kinds['xor']} XOR2")
    if kinds["nand"] + kinds["nor"] < EXAMPLE_NAND_NOR:
        missing.append(f"{EXAMPLE_NAND_NOR - kinds['nand'] - kinds['nor']} NAND2 or NOR2")
    if kinds["inv"] < inverters:
        missing.append(f"{inverters - kinds['inv']} INV")
    build = f"{muxes} MUX2 cells" + (f" and {pairs} AND2 and OR2 pairs with a shared INV" if pairs else "")
    return missing, build


def judge(def_file, plan_name, record_path, sites, cells, checks, report, global_def=None):
    """Check one layout against its spare plan, and return its figures."""
    plan = PLANS[plan_name]
    all_cells = plan["cells"]
    base_flops = plan.get("base flops", ("flop",))
    control_only = [kind for kind in all_cells
                    if plan["control"] and kind not in plan["base"] and kind not in base_flops and kind != "tiehi"]
    figures = {"def": def_file, "plan": plan_name}

    # Read the layout
    for master in all_cells.values():
        if master not in cells:
            raise ReportError(f"spare master {master} is in no LEF")
    print(f"reading {def_file}", flush=True)
    layout = Layout(def_file, sites, cells)
    components = layout.components
    print(f"read {len(components)} cells, {len(layout.macros)} macros, {len(layout.terminals)} nets, "
          f"{len(layout.rows)} rows, {len(layout.blockages)} placement blockages", flush=True)
    report.append(f"Spare cell report on {def_file}, plan of {plan_title(plan_name)}")
    record, taken_spares = {}, {}
    if record_path:
        print(f"reading {record_path}", flush=True)
        record, taken_spares = read_record(record_path)
        print(f"the record takes {len(taken_spares)} spares", flush=True)
        report.append(f"ECO record {record_path}, {len(taken_spares)} spares taken")
    report.append("")

    # Cut the core into tiles
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    grid_columns, grid_rows = tile_grid(core[2] - core[0], core[3] - core[1], plan.get("tile reach", TILE_REACH))
    tile_width = (core[2] - core[0]) / grid_columns
    tile_height = (core[3] - core[1]) / grid_rows
    tile_rows = {}
    for column in range(grid_columns):
        for row_index in range(grid_rows):
            left = core[0] + column * tile_width
            bottom = core[1] + row_index * tile_height
            box = (left, bottom, left + tile_width, bottom + tile_height)
            area = 0.0
            for row in layout.rows:
                low, high = max(row[1], box[1]), min(row[3], box[3])
                start, end = max(row[0], box[0]), min(row[2], box[2])
                if high > low and end > start:
                    area += free_length(row, start, end, layout.blockages) * (high - low)
            if area > 0:
                tile_rows[(column, row_index)] = area
    free_row_area = sum(tile_rows.values())
    print(f"core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f}, tiles {tile_width:.2f} by "
          f"{tile_height:.2f} um, {len(tile_rows)} of {grid_columns * grid_rows} hold free rows", flush=True)
    report.append(f"Core: {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um")
    report.append(f"Tiles: {grid_columns} columns by {grid_rows} rows of {tile_width:.2f} by {tile_height:.2f} um, "
                  f"{len(tile_rows)} with free rows ({free_row_area:.0f} um2)")

    # Group the spares into clusters
    clusters = defaultdict(dict)
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in all_cells:
            misnamed.append(f"{name} ({component['master']}) names no spare kind")
            continue
        column, row_index, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        if column >= grid_columns or row_index >= grid_rows:
            misnamed.append(f"{name} names a tile outside the {grid_columns} by {grid_rows} grid")
            continue
        if component["master"] != all_cells[kind]:
            misnamed.append(f"{name} is a {component['master']}, not a {all_cells[kind]}")
            continue
        if component["centre"] is None:
            misnamed.append(f"{name} is not placed")
            continue
        clusters[(column, row_index)][kind] = name
    spares = {name for members in clusters.values() for name in members.values()}
    if not spares:
        raise ReportError(f"{def_file} holds no spare cells")
    print(f"found {len(spares)} spares in {len(clusters)} clusters", flush=True)
    checks.check("spare names", misnamed, f"{len(spares)} spares named spare_<column>_<row>_<kind> with their masters")

    # Find every register's domain
    print("tracing register clocks", flush=True)
    registers = defaultdict(list)
    rootless = []
    for name, component in components.items():
        if (name in spares and name not in taken_spares) or not FLOP_CELLS.match(component["master"]):
            continue
        domain, gated = layout.trace_clock(layout.pin_net.get((name, "CLK")))
        if domain is None:
            rootless.append(f"{name} CLK reaches no root gate")
        else:
            registers[domain].append(name)
    checks.check("register clocks", rootless, f"{sum(len(names) for names in registers.values())} registers on "
                 + ", ".join(f"{domain} ({len(registers[domain])})" for domain in GATED_DOMAINS + ("clk_free",)))

    # Count the control registers by tile
    # The flow chooses control tiles after global placement, so where that layout is given the registers are counted
    # where it put them.
    register_places = components
    if global_def:
        print(f"reading {global_def} for the registers' places after global placement", flush=True)
        register_places = Layout(global_def, sites, cells).components
        report.append(f"Control tiles counted on {global_def}")
    tile_registers = Counter()
    for domain in ("clk_seg", "clk_q"):
        for name in registers[domain]:
            if name not in register_places or not register_places[name]["centre"]:
                raise ReportError(f"register {name} is not placed in {global_def}")
            centre = register_places[name]["centre"]
            tile = (int((centre[0] - core[0]) // tile_width), int((centre[1] - core[1]) // tile_height))
            tile_registers[tile, domain] += 1
    control_tiles = set()
    if plan["control"]:
        control_tiles = {tile for tile in tile_rows
                         if min(tile_registers[tile, "clk_seg"], tile_registers[tile, "clk_q"]) >= CONTROL_REGISTERS}

    # Check a complete cluster in every tile with rows, and a control cluster in every control tile
    # A cluster that holds any kind of the control set is held to all of it. The flops that a base cluster may
    # take are numbered from flop on, without a gap.
    incomplete = []
    control_clusters = set()
    for tile in sorted(tile_rows):
        members = clusters.get(tile, {})
        control = tile in control_tiles or any(kind in members for kind in control_only)
        expected = list(all_cells) if control else list(plan["base"])
        lacking = [kind for kind in expected if kind not in members]
        if control:
            control_clusters.add(tile)
        label = (f"control cluster {tile[0]}_{tile[1]} ({tile_registers[tile, 'clk_seg']} clk_seg and "
                 f"{tile_registers[tile, 'clk_q']} clk_q registers)" if control else f"cluster {tile[0]}_{tile[1]}")
        if len(lacking) == len(expected):
            incomplete.append(f"tile {tile[0]}_{tile[1]} has free rows ({tile_rows[tile]:.0f} um2) but no cluster")
        elif lacking:
            incomplete.append(f"{label} lacks {', '.join(lacking)}")
        if not control:
            held = [kind for kind in base_flops if kind in members]
            if held != list(base_flops[:len(held)]):
                incomplete.append(f"{label} holds {', '.join(held)}, not the first {len(held)} of "
                                  f"{', '.join(base_flops)}")
    extra = sorted(tile for tile in clusters if tile not in tile_rows)
    # Taken cells stay in place, so a cluster with taken cells is still whole
    used_tiles = {tile for tile, members in clusters.items() if any(name in taken_spares for name in members.values())}
    checks.check("cluster per tile", incomplete,
                 f"{len(tile_rows) - len(incomplete)} of {len(tile_rows)} tiles with rows hold a complete cluster"
                 + (f", {len(control_clusters)} of them control clusters" if plan["control"] else "")
                 + (f", {len(used_tiles)} of them with cells taken by the ECO" if record_path else "")
                 + (f", {len(extra)} clusters in tiles without rows" if extra else ""))
    figures["clusters"] = len(clusters)
    figures["control clusters"] = len(control_clusters)

    # Place each cluster at the centre of its cells' bounding box
    places = {}
    outside = []
    for tile, members in sorted(clusters.items()):
        centres = [components[name]["centre"] for name in members.values()]
        xs = [centre[0] for centre in centres]
        ys = [centre[1] for centre in centres]
        place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        places[f"{tile[0]}_{tile[1]}"] = place
        column = int((place[0] - core[0]) // tile_width)
        row_index = int((place[1] - core[1]) // tile_height)
        if (column, row_index) != tile:
            outside.append(f"{tile[0]}_{tile[1]}")
    if outside:
        note = f"Note: {len(outside)} clusters lie outside their named tile: {' '.join(outside)}"
        report.append(note)
        print(note, flush=True)

    # Count spares by kind, domain and area
    print("tracing spare flop clocks", flush=True)
    kind_counts = Counter()
    flop_domains = {}
    spare_area = 0.0
    for tile, members in clusters.items():
        for kind, name in members.items():
            kind_counts[kind] += 1
            spare_area += components[name]["area"]
            if is_flop(kind):
                flop_domains[name] = layout.trace_clock(layout.pin_net.get((name, "CLK")))
    cell_area = sum(component["area"] for component in components.values() if not component["physical"])
    domain_counts = Counter(domain for domain, gated in flop_domains.values())
    gated_counts = Counter(domain for domain, gated in flop_domains.values() if gated)
    report.append("")
    report.append("Spares by kind")
    report.append(f"  {'kind':<10} {'cell':<18} {'count':>6}")
    for kind, master in all_cells.items():
        report.append(f"  {kind:<10} {master:<18} {kind_counts[kind]:>6}")
    report.append(f"  {'total':<10} {'':<18} {len(spares):>6}")
    report.append("")
    report.append("Spare flops by domain")
    report.append(f"  {'domain':<10} {'flops':>6} {'gated':>6}")
    for domain in GATED_DOMAINS + ("clk_free", None):
        if domain in GATED_DOMAINS or domain_counts[domain]:
            report.append(f"  {domain or 'no root':<10} {domain_counts[domain]:>6} {gated_counts[domain]:>6}")
    share = 100.0 * spare_area / cell_area
    row_share = 100.0 * spare_area / free_row_area
    report.append("")
    report.append(f"Spare area: {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells ({share:.2f}%), "
                  f"{row_share:.2f}% of the free rows")
    print(f"spares {len(spares)}, area {spare_area:.1f} um2, {share:.2f}% of cells", flush=True)
    figures["spares"] = len(spares)
    figures["area"] = spare_area
    figures["cell area"] = cell_area
    figures["share"] = share
    figures["masters"] = Counter(components[name]["master"] for name in spares)
    figures["flops"] = domain_counts

    # Check the spare flops' clocks
    bad_clocks = []
    for name, (domain, gated) in sorted(flop_domains.items()):
        if domain not in GATED_DOMAINS:
            bad_clocks.append(f"{name} CLK reaches {domain or 'no root gate'}")
        elif gated:
            bad_clocks.append(f"{name} CLK passes a leaf gate below the {domain} root gate")
    for tile in sorted(control_clusters):
        for kind, wanted in plan["control"].items():
            name = clusters.get(tile, {}).get(kind)
            if name and flop_domains[name][0] != wanted:
                bad_clocks.append(f"{name} CLK reaches {flop_domains[name][0]}, but {kind} of a control cluster is a "
                                  f"{wanted} flop")
    for tile, members in sorted(clusters.items()):
        if tile in control_clusters:
            continue
        first_of = {}
        for kind in base_flops:
            name = members.get(kind)
            if not name:
                continue
            domain = flop_domains[name][0]
            if domain in first_of:
                bad_clocks.append(f"{name} CLK reaches {domain}, as does {first_of[domain]} of base cluster "
                                  f"{tile[0]}_{tile[1]}")
            first_of.setdefault(domain, name)
    checks.check("spare flop clocks", bad_clocks, f"{len(flop_domains) - len(bad_clocks)} of {len(flop_domains)} "
                 "spare flops on an ungated branch of "
                 f"{', '.join(f'{domain} ({domain_counts[domain]})' for domain in GATED_DOMAINS)}"
                 + (", each base cluster's flops of different domains" if len(base_flops) > 1 else ""))

    # Check the spare inputs
    print("checking spare connections", flush=True)
    # Follow scan_en through buffers and inverters, which repair inserts in pairs
    scan_tree = {}
    pending = [(net, False) for net, terms in layout.terminals.items() if ("PIN", SCAN_ENABLE) in terms]
    if not pending:
        raise ReportError(f"no net reaches the {SCAN_ENABLE} port")
    while pending:
        net, inverted = pending.pop()
        if net in scan_tree:
            continue
        scan_tree[net] = inverted
        for owner, pin in layout.terminals[net]:
            component = components.get(owner)
            if component and PASS_CELLS.match(component["master"]) and pin == "A":
                flip = component["master"].startswith("sg13g2_inv")
                for output in cells[component["master"]]["outputs"]:
                    if (owner, output) in layout.pin_net:
                        pending.append((layout.pin_net[(owner, output)], inverted != flip))

    # Note every departure from the free rules by spare, and hold the taken spares to the record instead
    departures = defaultdict(list)

    def flag(listing, name, problem):
        departures[name].append(problem)
        if name not in taken_spares:
            listing.append(problem)

    untied = []
    for tile, members in sorted(clusters.items()):
        low_ties = {name for kind, name in members.items() if kind.startswith("tielo")}
        high_tie = members.get("tiehi")
        for kind, name in members.items():
            if is_tie(kind):
                continue
            for pin in cells[all_cells[kind]]["inputs"]:
                net = layout.pin_net.get((name, pin))
                driver = layout.driver.get(net, (None, None))[0] if net else None
                if net is None:
                    flag(untied, name, f"{name} {pin} is unconnected")
                elif pin in plan["high"].get(kind, ()):
                    if driver != high_tie:
                        flag(untied, name, f"{name} {pin} is on {net}, not on its cluster's tiehi")
                elif is_flop(kind) and pin == "SCE":
                    if net not in scan_tree:
                        flag(untied, name, f"{name} {pin} is on {net}, outside the {SCAN_ENABLE} tree")
                    elif scan_tree[net]:
                        flag(untied, name, f"{name} {pin} is on {net}, which carries {SCAN_ENABLE} inverted")
                elif is_flop(kind) and pin in ("SCD", "CLK"):
                    if driver is None and not any(owner == "PIN" for owner, _ in layout.terminals[net]):
                        flag(untied, name, f"{name} {pin} is on {net}, which nothing drives")
                elif driver not in low_ties:
                    flag(untied, name, f"{name} {pin} is on {net}, not on its cluster's tielo")
    high_pins = "flop D and RESET_B" if all("D" in pins for pins in plan["high"].values()) else "RESET_B"
    low_pins = "gate inputs" if high_pins.startswith("flop D") else "gate inputs and flop D"
    checks.check("spare inputs", untied, ("free spares: " if record_path else "") + f"{low_pins} on the cluster's "
                 f"tielo, {high_pins} on its tiehi, SCE on the {SCAN_ENABLE} tree, SCD and CLK connected")

    # Check the tie fanout
    overloaded = []
    most = 0
    for tile, members in sorted(clusters.items()):
        for kind, name in members.items():
            if not is_tie(kind):
                continue
            net = layout.pin_net.get((name, cells[all_cells[kind]]["outputs"][0]))
            loads = len(layout.terminals[net]) - 1 if net else 0
            most = max(most, loads)
            if loads > TIE_FANOUT:
                overloaded.append(f"{name} drives {loads} pins on {net}")
    checks.check("tie fanout", overloaded, f"the spare ties drive at most {most} pins, limit {TIE_FANOUT}")

    # Check the spare outputs
    def chain_only(net, seen):
        for owner, pin in layout.terminals.get(net, []):
            if owner == "PIN":
                if not SCAN_OUT.match(pin):
                    return f"port {pin}"
                continue
            component = components[owner]
            if (owner, pin) in seen or pin in cells[component["master"]]["outputs"]:
                continue
            if pin == "SCD" and FLOP_CELLS.match(component["master"]):
                continue
            if BUFFER_CELLS.match(component["master"]) and pin == "A":
                seen.add((owner, pin))
                output = layout.pin_net.get((owner, cells[component["master"]]["outputs"][0]))
                problem = chain_only(output, seen)
                if problem:
                    return problem
                continue
            return f"{owner} {pin}"
        return None

    loaded = []
    for tile, members in sorted(clusters.items()):
        for kind, name in members.items():
            if is_tie(kind):
                continue
            for pin in cells[all_cells[kind]]["outputs"]:
                net = layout.pin_net.get((name, pin))
                if net is None:
                    continue
                if is_flop(kind):
                    problem = chain_only(net, set())
                    if problem:
                        flag(loaded, name, f"{name} {pin} loads {problem}")
                else:
                    loads = [f"{owner} {load}" for owner, load in layout.terminals[net] if (owner, load) != (name, pin)]
                    if loads:
                        flag(loaded, name, f"{name} {pin} loads {', '.join(loads[:3])}")
    checks.check("spare outputs", loaded, ("free spares: " if record_path else "")
                 + "no gate output is loaded, and flop Q reaches only SCD or scan_out")

    # Hold the taken spares to the record
    if record_path:
        print("checking the taken spares against the record", flush=True)
        kind_of = {name: kind for members in clusters.values() for kind, name in members.items()}
        mismatched = []
        for name in sorted(departures):
            if name not in taken_spares:
                mismatched.append(f"{name} is used but missing from the record: {departures[name][0]}")
        for name, entry in sorted(taken_spares.items()):
            if name not in kind_of:
                mismatched.append(f"{name} is in the record but is no spare of the layout")
                continue
            kind = kind_of[name]
            master = components[name]["master"]
            match = SPARE_NAME.match(name)
            expected = {"kind": kind, "cluster": f"{match.group(1)}_{match.group(2)}", "master": master}
            for key, value in expected.items():
                if entry.get(key) != value:
                    mismatched.append(f"{name} is recorded with {key} {entry.get(key)}, not {value}")
            if entry.get("role") not in ROLES:
                mismatched.append(f"{name} is recorded with role {entry.get('role')}, not one of {', '.join(ROLES)}")
            if is_flop(kind):
                domain = flop_domains[name][0]
                if entry.get("domain") != domain:
                    mismatched.append(f"{name} is recorded in {entry.get('domain')}, but its clock reaches {domain}")
                if not entry.get("register"):
                    mismatched.append(f"{name} is recorded without its register")
            if is_tie(kind):
                mismatched.append(f"{name} is a tie cell, which no ECO takes")
                continue
            if not departures[name]:
                mismatched.append(f"{name} is in the record but still tied as a free spare")
                continue

            # Compare every pin with its recorded net
            recorded = {pin: plain(str(net)) for pin, net in entry["connections"].items()}
            pins = cells[master]["inputs"] + cells[master]["outputs"]
            for pin in pins:
                net = layout.pin_net.get((name, pin))
                if pin not in recorded:
                    mismatched.append(f"{name} {pin} is on {net}, and the record gives no net for it")
                elif net != recorded[pin]:
                    mismatched.append(f"{name} {pin} is on {net or 'no net'}, but the record puts it on {recorded[pin]}")
            for pin in sorted(set(recorded) - set(pins)):
                mismatched.append(f"the record connects {name} {pin}, which {master} does not have")

        # Released ties drive nothing
        for net in record.get("ties_released", []):
            net = plain(str(net))
            if net not in layout.terminals:
                mismatched.append(f"released tie net {net} is not in the layout")
                continue
            loads = [f"{owner} {pin}" for owner, pin in layout.terminals[net] if layout.driver.get(net) != (owner, pin)]
            if loads:
                mismatched.append(f"released tie net {net} still drives {', '.join(loads[:3])}")
        checks.check("taken spares", mismatched, f"{len(taken_spares)} spares in the record connected as it lists "
                     f"them, {len(spares) - len(taken_spares)} others free")

    # Measure the reach from logic cells to clusters
    # After an ECO the taken spares are logic cells, and a cluster counts while it keeps a free gate or flop.
    reach_places = places
    if record_path:
        reach_places = {f"{tile[0]}_{tile[1]}": places[f"{tile[0]}_{tile[1]}"] for tile, members in clusters.items()
                        if any(not is_tie(kind) and name not in taken_spares for kind, name in members.items())}
    print(f"measuring the reach of {len(reach_places)} clusters", flush=True)
    worst_cell, worst_cell_gap, far_cells = None, 0.0, []
    unplaced = []
    gaps = []
    for name, component in components.items():
        if (name in spares and name not in taken_spares) or component["physical"]:
            continue
        if component["centre"] is None:
            unplaced.append(name)
            continue
        gap, cluster = nearest(component["centre"], reach_places.items())
        gaps.append(gap)
        if gap > worst_cell_gap:
            worst_cell, worst_cell_gap = (name, cluster), gap
        if gap > CELL_REACH:
            far_cells.append((gap, name, cluster))
    if unplaced:
        raise ReportError(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    far_cells.sort(reverse=True)
    report.append("")
    report.append("Reach (x plus y between cell centres, a cluster at the centre of its cells' bounding box)")
    free_text = " with free cells" if record_path else ""
    mean_gap = sum(gaps) / len(gaps)
    report.append(f"  logic cell to nearest cluster{free_text}: {worst_cell_gap:.1f} um, {worst_cell[0]} to cluster "
                  f"{worst_cell[1]} (limit {CELL_REACH:g} um), {mean_gap:.1f} um on average")
    figures["cell reach"] = worst_cell_gap
    figures["cell reach mean"] = mean_gap
    # An ECO uses up clusters, so with a record the reach is a figure of the free set
    measure = checks.note if record_path else checks.check
    measure("cell reach", [f"{name} is {gap:.1f} um from cluster {cluster}" for gap, name, cluster in far_cells],
            f"the farthest logic cell is {worst_cell_gap:.1f} um from a cluster{free_text} ({worst_cell[0]}), "
            f"limit {CELL_REACH:g} um" + (f", {len(far_cells)} cells beyond it" if record_path else ""))

    # Measure the reach from registers to spare flops of their domain
    far_registers = []
    report.append(f"  clk_free registers: {len(registers['clk_free'])}, excluded because a change there "
                  "alters the clocking")
    for domain in GATED_DOMAINS:
        flops = [(name, components[name]["centre"]) for name, (flop_domain, _) in flop_domains.items()
                 if flop_domain == domain and name not in taken_spares]
        if not registers[domain]:
            report.append(f"  {domain} register to spare flop: no registers")
            continue
        if not flops:
            far_registers.append(f"{domain} has {len(registers[domain])} registers and no spare flop")
            report.append(f"  {domain} register to spare flop: no spare flop")
            continue
        worst, worst_gap = None, -1.0
        beyond = Counter()
        for name in registers[domain]:
            gap, flop = nearest(components[name]["centre"], flops)
            if gap > worst_gap:
                worst, worst_gap = (name, flop), gap
            beyond[NEAR_FLOP] += gap > NEAR_FLOP
            beyond[FLOP_REACH] += gap > FLOP_REACH
            if gap > FLOP_REACH:
                far_registers.append(f"{name} ({domain}) is {gap:.1f} um from {flop}")
        figures[domain] = (worst_gap, beyond[NEAR_FLOP], beyond[FLOP_REACH])
        report.append(f"  {domain} register to {'free ' if record_path else ''}spare flop: {worst_gap:.1f} um, "
                      f"{worst[0]} to {worst[1]} ({len(registers[domain])} registers, {len(flops)} "
                      f"{'free ' if record_path else ''}spare flops, limit {FLOP_REACH:g} um)")
        print(f"{domain}: {len(registers[domain])} registers within {worst_gap:.1f} um of a "
              f"{'free ' if record_path else ''}spare flop "
              f"({worst[0]})", flush=True)
    if record_path:
        checks.note("flop reach", far_registers, f"{len(far_registers)} clk_fe, clk_seg and clk_q registers are "
                    f"more than {FLOP_REACH:g} um from a free spare flop of their domain")
    else:
        checks.check("flop reach", far_registers, f"every clk_fe, clk_seg and clk_q register within {FLOP_REACH:g} um "
                     "of a spare flop of its domain")

    # Take clusters for the worked example
    print("taking clusters for the worked example", flush=True)
    holdoff = [components[name]["centre"] for name, component in components.items()
               if HOLDOFF_REGISTERS.match(name) and FLOP_CELLS.match(component["master"])]
    if not holdoff:
        raise ReportError("no holdoff registers (cfg_holdoff, hold_count) found")
    order = []
    for tile, members in clusters.items():
        place = places[f"{tile[0]}_{tile[1]}"]
        gap = min(distance(place, register) for register in holdoff)
        domains = [flop_domains[name][0] for kind, name in members.items() if is_flop(kind)]
        order.append({"name": f"{tile[0]}_{tile[1]}", "gap": gap, "kinds": Counter(members.keys()),
                      "flop_domains": domains})
    order.sort(key=lambda cluster: (cluster["gap"], cluster["name"]))

    # Serve the HOLDOFF change's use from the nearest clusters
    held = Counter()
    served = None
    for count, cluster in enumerate(order, 1):
        held.update(base_kind(kind) for kind in cluster["kinds"].elements())
        held.update(cluster["flop_domains"])
        if all(held[kind] >= need for kind, need in {**HOLDOFF_USE, **HOLDOFF_FLOPS}.items()):
            served = (count, cluster["gap"])
            break
    use_text = ", ".join(f"{need} {kind}" for kind, need in {**HOLDOFF_FLOPS, **HOLDOFF_USE}.items())
    lacking = [f"{need - held[kind]} {kind}" for kind, need in {**HOLDOFF_FLOPS, **HOLDOFF_USE}.items()
               if held[kind] < need]
    figures["holdoff"] = served
    if not record_path:
        report.append("")
        report.append(f"HOLDOFF change of release 1.2: {use_text}")
        if served:
            report.append(f"  served by the {served[0]} clusters nearest the holdoff registers, the farthest "
                          f"{served[1]:.1f} um away")
        else:
            report.append(f"  all {len(order)} clusters lack {', '.join(lacking)}")
        print(f"the HOLDOFF change's use takes " + (f"{served[0]} clusters within {served[1]:.1f} um" if served
                                                   else "more than the set holds"), flush=True)
        if plan_name != "1.1":
            checks.check("holdoff use", [f"the spares lack {', '.join(lacking)}"] if not served else [],
                         f"{served[0]} clusters within {served[1]:.1f} um serve it" if served
                         else "the spares cannot serve it")

    # Serve the change of release 1.4 from the clusters nearest the trigger's state register
    state = [components[name]["centre"] for name, component in components.items()
             if DISARM_REGISTERS.match(name) and FLOP_CELLS.match(component["master"])]
    if not state:
        raise ReportError("no state register of the trigger (u_trigger/state) found")
    nearby = []
    for tile, members in clusters.items():
        name = f"{tile[0]}_{tile[1]}"
        nearby.append((min(distance(places[name], register) for register in state), name, members))
    nearby.sort(key=lambda cluster: cluster[:2])
    held = Counter()
    disarm = []
    for gap, name, members in nearby:
        held.update(base_kind(kind) for kind in members)
        disarm.append((name, gap))
        if all(held[kind] >= need for kind, need in DISARM_USE.items()):
            break
    disarm_served = all(held[kind] >= need for kind, need in DISARM_USE.items())
    figures["disarm"] = (len(disarm), disarm[-1][1]) if disarm_served else None
    disarm_text = ", ".join(f"{name} at {gap:.1f} um" for name, gap in disarm)
    if not record_path and plan_name != "1.1":
        report.append("")
        report.append(f"Change of release 1.4: {', '.join(f'{need} {kind}' for kind, need in DISARM_USE.items())} "
                      f"beside the trigger's state register ({len(state)} flops)")
        if disarm_served:
            report.append(f"  served by the clusters nearest the state register: {disarm_text}")
        else:
            lacking = [f"{need - held[kind]} {kind}" for kind, need in DISARM_USE.items() if held[kind] < need]
            report.append(f"  all {len(clusters)} clusters lack {', '.join(lacking)}")
        print("the release 1.4 change's use takes " + (f"clusters {disarm_text}" if disarm_served
                                                       else "more than the set holds"), flush=True)
    taken = []
    missing = ["no clusters"]
    for cluster in order:
        taken.append(cluster)
        missing, build = example_cover(taken)
        if not missing:
            break
    if not record_path and plan_name == "1.1":
        report.append("")
        report.append(f"Worked example: holdoff widened to 24 bits, {len(holdoff)} holdoff registers")
        report.append(f"  needs {EXAMPLE_FLOPS['clk_q']} clk_q and {EXAMPLE_FLOPS['clk_seg']} clk_seg flops, "
                      f"{EXAMPLE_MUX_FUNCTIONS} multiplexers, {EXAMPLE_XOR} XOR2, {EXAMPLE_NAND_NOR} NAND2 or NOR2, "
                      f"{EXAMPLE_INV} INV, {EXAMPLE_AND} AND2")
        if missing:
            report.append(f"  all {len(order)} clusters lack {', '.join(missing)}")
        else:
            report.append(f"  {len(taken)} clusters taken, farthest {taken[-1]['gap']:.1f} um from a holdoff register")
            report.append(f"  multiplexers from {build}")
            report.append(f"  {'cluster':<8} {'distance':>9} {'flop':<8}")
            for cluster in taken:
                report.append(f"  {cluster['name']:<8} {cluster['gap']:>9.1f} {' '.join(cluster['flop_domains']) or '-':<8}")
            print(f"worked example takes {len(taken)} clusters within {taken[-1]['gap']:.1f} um: "
                  f"{' '.join(cluster['name'] for cluster in taken)}", flush=True)
        checks.check("worked example", [f"the spares lack {', '.join(missing)}"] if missing else [],
                     f"{len(taken)} clusters cover the holdoff change" if not missing else "the spares cannot cover it")
    elif record_path:
        # List what the ECO took, by cluster
        print("listing the spares that the ECO took", flush=True)
        kind_of = {name: kind for members in clusters.values() for kind, name in members.items()}
        tile_of = {name: f"{tile[0]}_{tile[1]}" for tile, members in clusters.items() for name in members.values()}
        cluster_gap = {cluster["name"]: cluster["gap"] for cluster in order}
        by_cluster = defaultdict(list)
        for name in sorted(taken_spares):
            if name in kind_of:
                by_cluster[tile_of[name]].append(name)
        report.append("")
        report.append(f"ECO spares: {len(taken_spares)} taken from {len(by_cluster)} clusters")
        report.append(f"  {'cluster':<8} {'holdoff gap':>11}  kinds taken")
        for cluster in sorted(by_cluster, key=lambda key: (cluster_gap[key], key)):
            kinds_text = " ".join(kind_of[name] for name in by_cluster[cluster])
            report.append(f"  {cluster:<8} {cluster_gap[cluster]:>11.1f}  {kinds_text}")

        # Measure each taken spare's new wires and a taken flop's distance from its register's other bits
        def hop(name, pin):
            net = layout.pin_net.get((name, pin))
            others = [components[owner]["centre"] for owner, other in layout.terminals.get(net, [])
                      if owner != name and owner in components and components[owner]["centre"]]
            return min(distance(components[name]["centre"], centre) for centre in others) if others else None

        report.append("")
        report.append(f"  {'spare':<20} {'role':<7} {'domain':<8} {'register':<28} {'sibling':>8} {'hop':>7}")
        report.append(f"  {'':<20} {'':<7} {'':<8} {'':<28} {'(um)':>8} {'(um)':>7}")
        sibling_gaps = []
        for name in sorted(taken_spares, key=lambda key: (tile_of.get(key, ""), key)):
            if name not in kind_of:
                continue
            entry = taken_spares[name]
            master = components[name]["master"]
            hops = [gap for gap in (hop(name, pin) for pin in cells[master]["inputs"] + cells[master]["outputs"])
                    if gap is not None]
            sibling = "-"
            register = entry.get("register") or "-"
            match = REGISTER_INDEX.match(register)
            if is_flop(kind_of[name]) and match:
                pattern = re.compile(re.escape(match.group(1)) + r"\[\d+\](\$|$)")
                bits = [component["centre"] for other, component in components.items()
                        if other not in spares and pattern.match(other) and FLOP_CELLS.match(component["master"])]
                if bits:
                    gap = min(distance(components[name]["centre"], centre) for centre in bits)
                    sibling_gaps.append(gap)
                    sibling = f"{gap:.1f}"
            report.append(f"  {name:<20} {str(entry.get('role')):<7} {str(entry.get('domain') or '-'):<8} "
                          f"{register:<28} {sibling:>8} {max(hops) if hops else 0.0:>7.1f}")
        report.append("  Sibling is the distance from a taken flop to the nearest other bit of its register, and hop")
        report.append("  the longest distance from a taken spare to the nearest other pin of one of its nets.")

        # Count what is left
        taken_kinds = Counter(kind_of[name] for name in taken_spares if name in kind_of)
        report.append("")
        report.append("Left after the ECO")
        report.append(f"  {'kind':<10} {'spares':>7} {'taken':>6} {'free':>6}")
        for kind in all_cells:
            if is_tie(kind):
                continue
            report.append(f"  {kind:<10} {kind_counts[kind]:>7} {taken_kinds[kind]:>6} "
                          f"{kind_counts[kind] - taken_kinds[kind]:>6}")
        taken_domains = Counter(flop_domains[name][0] for name in taken_spares if name in flop_domains)
        report.append(f"  {'domain':<10} {'flops':>7} {'taken':>6} {'free':>6}")
        for domain in GATED_DOMAINS:
            report.append(f"  {domain:<10} {domain_counts[domain]:>7} {taken_domains[domain]:>6} "
                          f"{domain_counts[domain] - taken_domains[domain]:>6}")

        # Set the ECO beside the worked example's plan
        planned_muxes = min(sum(cluster["kinds"]["mux"] for cluster in taken), EXAMPLE_MUX_FUNCTIONS)
        pairs = EXAMPLE_MUX_FUNCTIONS - planned_muxes
        farthest = max((cluster_gap[cluster] for cluster in by_cluster), default=0.0)
        plan_rows = [
            ("clusters", f"{len(taken)}" if not missing else "-", f"{len(by_cluster)}"),
            ("farthest cluster from a holdoff register (um)", f"{taken[-1]['gap']:.1f}" if not missing else "-",
             f"{farthest:.1f}"),
            ("farthest flop from its register (um)", "-", f"{max(sibling_gaps):.1f}" if sibling_gaps else "-"),
            ("clk_q flops", f"{EXAMPLE_FLOPS['clk_q']}", f"{taken_domains['clk_q']}"),
            ("clk_seg flops", f"{EXAMPLE_FLOPS['clk_seg']}", f"{taken_domains['clk_seg']}"),
            ("clk_fe flops", "0", f"{taken_domains['clk_fe']}"),
            ("MUX2", f"{planned_muxes}", f"{taken_kinds['mux']}"),
            ("AND2", f"{pairs + EXAMPLE_AND}", f"{taken_kinds['and']}"),
            ("OR2", f"{pairs}", f"{taken_kinds['or']}"),
            ("XOR2", f"{EXAMPLE_XOR}", f"{taken_kinds['xor']}"),
            ("NAND2 and NOR2", f"{EXAMPLE_NAND_NOR}", f"{taken_kinds['nand'] + taken_kinds['nor']}"),
            ("INV", f"{EXAMPLE_INV + (1 if pairs else 0)}", f"{taken_kinds['inv']}"),
            ("BUF", "0", f"{taken_kinds['buf']}"),
        ]
        report.append("")
        report.append(f"Against the worked example ({EXAMPLE_MUX_FUNCTIONS} multiplexer functions planned as "
                      f"{build if not missing else 'no cover'})")
        report.append(f"  {'item':<47} {'plan':>6} {'ECO':>6}")
        for item, planned, used in plan_rows:
            report.append(f"  {item:<47} {planned:>6} {used:>6}")
        checks.note("worked example", [], f"the ECO takes {len(taken_spares)} spares from {len(by_cluster)} clusters "
                    f"within {farthest:.1f} um of a holdoff register, the plan "
                    + (f"{len(taken)} clusters within {taken[-1]['gap']:.1f} um" if not missing else "finds no cover"))

    return figures


def comparison(figures, other):
    """Set the figures of two layouts side by side."""
    def served(entry):
        return (f"{entry[0]} within {entry[1]:.1f}" if entry else "not served")

    rows = [
        ("clusters", figures["clusters"], other["clusters"]),
        ("control clusters", figures["control clusters"], other["control clusters"]),
        ("spare cells", figures["spares"], other["spares"]),
        ("spare area (um2)", f"{figures['area']:.0f}", f"{other['area']:.0f}"),
        ("share of the cell area (%)", f"{figures['share']:.2f}", f"{other['share']:.2f}"),
        ("largest cell to cluster (um)", f"{figures['cell reach']:.1f}", f"{other['cell reach']:.1f}"),
        ("mean cell to cluster (um)", f"{figures['cell reach mean']:.1f}", f"{other['cell reach mean']:.1f}"),
    ]
    for domain in GATED_DOMAINS:
        rows.append((f"{domain} spare flops", figures["flops"][domain], other["flops"][domain]))
        mine, theirs = figures.get(domain, (0.0, 0, 0)), other.get(domain, (0.0, 0, 0))
        rows.append((f"{domain} largest register to flop (um)", f"{mine[0]:.1f}", f"{theirs[0]:.1f}"))
        rows.append((f"{domain} registers beyond {NEAR_FLOP:g} um", mine[1], theirs[1]))
        rows.append((f"{domain} registers beyond {FLOP_REACH:g} um", mine[2], theirs[2]))
    for master in sorted(set(figures["masters"]) | set(other["masters"])):
        rows.append((master, figures["masters"][master], other["masters"][master]))
    rows.append(("HOLDOFF use: clusters within (um)", served(figures["holdoff"]), served(other["holdoff"])))
    rows.append(("release 1.4 use: clusters within (um)", served(figures["disarm"]), served(other["disarm"])))

    mine, theirs = f"plan {figures['plan']}", f"plan {other['plan']}"
    lines = [f"Against the spares of {plan_title(other['plan'])} ({other['def']})",
             f"  {'figure':<40} {mine:>18} {theirs:>18}"]
    lines.extend(f"  {item:<40} {str(value):>18} {str(base):>18}" for item, value, base in rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare cell report")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", choices=sorted(PLANS), default="1.1", help="spare plan of the layout")
    parser.add_argument("--record", help="ECO record of the spares taken")
    parser.add_argument("--global-def", help="the layout after global placement, where control tiles are chosen")
    parser.add_argument("--compare", help="layout to measure beside this one, before any ECO")
    parser.add_argument("--compare-plan", choices=sorted(PLANS), default="1.1", help="spare plan of that layout")
    args = parser.parse_args()
    checks = Checks()
    report = []

    # Read the kit and the layout
    print(f"reading cells from {args.lef}", flush=True)
    sites, cells = read_lef(args.lef)
    figures = judge(args.def_file, args.plan, args.record, sites, cells, checks, report, args.global_def)

    # Measure the other layout and set the two side by side
    if args.compare:
        print(f"measuring {args.compare} for comparison", flush=True)
        other_checks = Checks(echo=False)
        other = judge(args.compare, args.compare_plan, None, sites, cells, other_checks, [])
        verdict = f"fails {', '.join(other_checks.failures)}" if other_checks.failures else "passes"
        print(f"{args.compare} {verdict} the checks of its own plan", flush=True)
        report.append("")
        report.extend(comparison(figures, other))
        report.append(f"  The layout of {plan_title(args.compare_plan)} {verdict} the checks of its own plan.")

    # Write the report
    report.append("")
    report.append("Checks")
    report.extend(f"  {line}" for line in checks.lines)
    verdict = f"FAIL spare report: {', '.join(checks.failures)}" if checks.failures else "spare report passed"
    report.append("")
    report.append(verdict)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"report: {args.report}", flush=True)
    print(verdict, flush=True)
    return 1 if checks.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"FAIL spare report: {error}", flush=True)
        sys.exit(1)
