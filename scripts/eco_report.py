#!/usr/bin/env python3
"""Cost of a metal-only change: spares taken, nets rerouted, layers changed."""

import argparse
import json
import re
import sys
from collections import defaultdict


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Placed cells and the routed shapes of each net."""
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            if current is not None:
                nets[current] = " ".join(text)
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(.*);", line)
            if match:
                cells[unescape(match.group(1))] = (match.group(2), match.group(3).strip())
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                if current is not None:
                    nets[current] = " ".join(text)
                current = unescape(match.group(1))
                text = [line[match.end():].strip()]
            else:
                text.append(line.strip())
    if not cells or not nets:
        sys.exit(f"FAIL {path} has no components or no nets")
    return cells, nets


def shapes(routing):
    """Wire segments and vias by layer, from a net's routing statements."""
    found = defaultdict(set)
    if "+ ROUTED" not in routing and "+ FIXED" not in routing:
        return found
    body = routing[routing.index("+ "):]
    for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", body)[1:]:
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        vias = [via for via in re.findall(r"\)\s+([A-Za-z]\w*)", rest) if via not in ("RECT", "MASK", "VIRTUAL")]
        patches = re.findall(r"RECT\s*\(([^)]*)\)", rest)
        if patches:
            found[layer].add("patch " + str(patches))
        found[layer].add(str(points))
        for via in vias:
            found[via].add(f"{via} {points[-1] if points else ''}")
    return found


def pieces(routing):
    """Wire segments, and vias and patches at their points, of a net's routing."""
    segments, points = [], []
    if "+ ROUTED" not in routing and "+ FIXED" not in routing:
        return segments, points
    body = routing[routing.index("+ "):]
    for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", body)[1:]:
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer, rest = tokens[0], " ".join(tokens[1:])
        found, previous = [], None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            found.append((x, y))
            previous = (x, y)
        for start, end in zip(found, found[1:]):
            segments.append((layer, min(start, end), max(start, end)))
        if re.search(r"\)\s+(RECT|[A-Za-z]\w*)", rest) and found:
            points.append((layer, found[-1]))
    return segments, points


def covered(segment, segments):
    """Whether the union of segments on the same layer and line covers a segment."""
    layer, start, end = segment
    axis = 1 if start[0] == end[0] else 0
    other = 1 - axis
    spans = sorted((min(s[1][axis], s[2][axis]), max(s[1][axis], s[2][axis])) for s in segments
                   if s[0] == layer and s[1][other] == s[2][other] == start[other])
    reach = start[axis]
    for low, high in spans:
        if low <= reach:
            reach = max(reach, high)
    return reach >= end[axis]


def wire_length(routing):
    total = 0.0
    body = routing[routing.index("+ "):] if "+ " in routing else ""
    for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", body)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", "", part)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total / 1000.0


def via_layers(lef_paths):
    """Cut layer of each via, from the LEFs."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*VIA\s+(\S+)", line, flags=re.I)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name and match and re.match(r"(Via|TopVia|Cont)", match.group(1)):
                layers.setdefault(name, match.group(1))
            if name and re.match(r"\s*END\s+" + re.escape(name), line):
                name = None
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF of the base")
    parser.add_argument("changed", help="routed DEF after the change")
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs that define the vias")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prune", help="pieces that the change cut from the wires of nets that lose pins")
    args = parser.parse_args()

    print(f"change report: reading {args.base} and {args.changed}")
    base_cells, base_nets = read_def(args.base)
    cells, nets = read_def(args.changed)
    record = json.load(open(args.record))
    cuts = via_layers(args.lef)
    lines = []
    failed = []

    # Compare the cells
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    moved = sorted(name for name in set(cells) & set(base_cells) if cells[name] != base_cells[name])
    lines.append(f"Cells: {len(cells)}, added {len(added)}, removed {len(removed)}, changed in master or place "
                 f"{len(moved)}")
    if added or removed or moved:
        failed.append(f"cells differ from the base: added {added[:5]}, removed {removed[:5]}, moved {moved[:5]}")

    # Spares taken
    by_cluster = defaultdict(list)
    kinds = defaultdict(int)
    for spare in record["spares"]:
        by_cluster[spare["cluster"]].append(spare["kind"])
        kinds[spare["kind"]] += 1
    lines.append("")
    lines.append(f"Spares taken: {len(record['spares'])} in {len(by_cluster)} clusters")
    lines.append("  " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for cluster in sorted(by_cluster, key=lambda c: tuple(int(v) for v in c.split("_"))):
        lines.append(f"  cluster {cluster:6} {' '.join(sorted(by_cluster[cluster]))}")

    # Nets whose routing changed, the taken flops' outputs under their new names
    renamed = {spare["q_net_before"]: spare["connections"]["Q"] for spare in record["spares"] if spare["role"] == "flop"}
    base_nets = {renamed.get(name, name): routing for name, routing in base_nets.items()}
    rerouted = []
    layers = defaultdict(int)
    for name in sorted(set(nets) | set(base_nets)):
        old = shapes(base_nets.get(name, ""))
        new = shapes(nets.get(name, ""))
        if old == new:
            continue
        rerouted.append(name)
        for layer in set(old) | set(new):
            difference = len(old.get(layer, set()) ^ new.get(layer, set()))
            if difference:
                layers[cuts.get(layer, layer)] += difference
    recorded = set(record["nets_changed"])
    others = [name for name in rerouted if name not in recorded]
    lines.append("")
    lines.append(f"Nets rerouted: {len(rerouted)}, of which {len(others)} have pins that the change left alone")
    lines.append("  " + " ".join(others[:40]) + (" ..." if len(others) > 40 else ""))
    lines.append("")
    lines.append("Layers whose shapes changed (the masks that the change costs), with changed shapes:")
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
             "TopVia2", "TopMetal2"]
    for layer in sorted(layers, key=lambda name: order.index(name) if name in order else 99):
        lines.append(f"  {layer:10} {layers[layer]}")
    unknown = [name for name in layers if name not in order]
    if unknown:
        failed.append(f"shapes on unknown layers or vias: {unknown}")

    # Old wire of the changed nets: kept, cut to lost pins, or moved by the router
    if args.prune:
        cut = set()
        for net, entry in json.load(open(args.prune))["nets"].items():
            for text in entry["cut"]:
                layer, points = text.split(" ", 1)
                points = [tuple(int(v) for v in pair) for pair in re.findall(r"\((-?\d+), (-?\d+)\)", points)]
                cut.add((net, layer, tuple(sorted(points))))
        counts = defaultdict(int)
        moved_by_net = defaultdict(int)
        for name in rerouted:
            if name not in base_nets or name not in nets:
                continue
            old_segments, old_points = pieces(base_nets[name])
            new_segments, new_points = pieces(nets[name])
            for segment in old_segments:
                if covered(segment, new_segments):
                    counts["kept"] += 1
                elif (name, segment[0], tuple(sorted([segment[1], segment[2]]))) in cut:
                    counts["cut"] += 1
                else:
                    counts["moved"] += 1
                    moved_by_net[name] += 1
            for point in old_points:
                if point in new_points:
                    counts["kept"] += 1
                elif (name, point[0], (point[1],)) in cut:
                    counts["cut"] += 1
                else:
                    counts["moved"] += 1
                    moved_by_net[name] += 1
        lines.append("")
        lines.append(f"Old wire of the changed nets: {sum(counts.values())} pieces, {counts['kept']} kept, "
                     f"{counts['cut']} cut to lost pins, {counts['moved']} moved by the router")
        for name, count in sorted(moved_by_net.items()):
            lines.append(f"  {name}: {count} pieces moved")

    # Longest new net, and the wire that the change adds to nets of the base
    new_nets = [name for name in nets if name not in base_nets]
    lengths = sorted(((wire_length(nets[name]), name) for name in new_nets), reverse=True)
    lines.append("")
    if lengths:
        lines.append(f"New nets: {len(new_nets)}, {sum(length for length, _ in lengths):.0f} um of wire; longest "
                     f"{lengths[0][1]}, {lengths[0][0]:.0f} um")
    else:
        failed.append("the change has no new routed net")
    growth = sorted(((wire_length(nets[name]) - wire_length(base_nets[name]), name) for name in recorded
                     if name in nets and name in base_nets), reverse=True)
    if growth:
        lines.append(f"Nets of the base with changed pins: {len(growth)}, wire {sum(g for g, _ in growth):+.0f} um; "
                     f"most added to {growth[0][1]}, {growth[0][0]:+.0f} um")

    for message in failed:
        lines.append(f"FAIL {message}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)
    print("change report passed")


if __name__ == "__main__":
    main()
