#!/usr/bin/env python3
"""Wire pieces that a metal-only change must cut, and the wires that stay."""

import argparse
import json
import re
import sys
from collections import defaultdict

ORIENTS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


def fail(message):
    sys.exit(f"FAIL {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Library geometry
def read_lefs(paths):
    widths, vias, macros, cut_layers = {}, {}, {}, set()
    for path in paths:
        layer = via = macro = pin = None
        current = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) >= 2 and via is None and macro is None:
                layer = words[1]
                continue
            if layer and key == "TYPE" and words[1].upper() == "CUT":
                cut_layers.add(layer)
            if layer and key == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            if key == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            if key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
                layer = None
                continue
            if via is not None:
                if key == "LAYER":
                    current = words[1]
                elif key == "RECT":
                    x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                    vias[via].append((current, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                continue
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0, 0), "pins": defaultdict(list)}
                continue
            if macro is not None:
                if key == "SIZE":
                    macros[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif key == "PIN":
                    pin = words[1]
                elif key == "LAYER" and pin:
                    current = words[1]
                elif key == "RECT" and pin:
                    x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                    macros[macro]["pins"][pin].append((current, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "POLYGON" and pin:
                    fail(f"pin {pin} of {macro} is a polygon, which this script does not read")
                elif key == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return widths, vias, macros, cut_layers


def transform(rect, origin, orient, size):
    """A macro's rectangle placed at origin with one of the DEF orientations."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orient} is not read by this script")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# Design
def read_def(path, wanted):
    components, vias, nets = {}, {}, {}
    section, current = None, None
    for line in open(path):
        if re.match(r"(VIAS|COMPONENTS|NETS|SPECIALNETS|PINS)\s", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "VIAS":
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", line)
            if match:
                vias[match.group(1)] = match.group(2)
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                components[unescape(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                       match.group(5))
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", line)
            if match:
                name = unescape(match.group(1))
                current = name if name in wanted else None
                if current:
                    nets[current] = match.group(2)
            elif current:
                nets[current] += " " + line.strip()
    return components, vias, nets


def generated_via(text):
    """Rectangles of a via that the DEF generates from a rule."""
    def numbers(key, count):
        match = re.search(r"\+\s+" + key + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), text)
        if not match:
            fail(f"generated via without {key}: {text}")
        return [int(v) for v in match.groups()]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2)
    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text).groups()
    if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)", text):
        fail(f"generated via with an origin, offset or pattern: {text}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half = (width // 2, height // 2)
    shapes = [(layers[0], (-half[0] - bottom_x, -half[1] - bottom_y, half[0] + bottom_x, half[1] + bottom_y)),
              (layers[2], (-half[0] - top_x, -half[1] - top_y, half[0] + top_x, half[1] + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = -half[0] + column * (cut_x + space_x)
            y = -half[1] + row * (cut_y + space_y)
            shapes.append((layers[1], (x, y, x + cut_x, y + cut_y)))
    return shapes


def elements(routing, widths, vias):
    """Each routing statement of a net as wire pieces with their shapes."""
    found = []
    if "+ ROUTED" not in routing:
        return found
    body = routing[routing.index("+ ROUTED"):]
    if re.search(r"\+\s+(FIXED|COVER|SHIELD|NONDEFAULTRULE)|\bTAPER|\bMASK\b|\bVIRTUAL\b|\bSTYLE\b", body):
        fail("a changed net has routing that this script does not rebuild: " + body[:200])
    for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        part = part.replace(";", " ").strip()
        layer, rest = part.split(None, 1)
        tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        points, via, patch = [], None, None
        for token in tokens:
            if token.startswith("RECT"):
                patch = [int(v) for v in token[token.index("(") + 1:-1].split()]
            elif token.startswith("("):
                values = token[1:-1].split()
                if len(values) != 2:
                    fail(f"point with an extension in {part}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            else:
                via = token
        width = widths[layer]
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - width // 2, min(start[1], end[1]) - width // 2,
                   max(start[0], end[0]) + width // 2, max(start[1], end[1]) + width // 2)
            found.append({"kind": "wire", "layer": layer, "points": [start, end], "shapes": [(layer, box)]})
        if patch:
            x, y = points[-1]
            found.append({"kind": "rect", "layer": layer, "points": [points[-1]], "rect": patch,
                          "shapes": [(layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3]))]})
        if via:
            x, y = points[-1]
            if via in vias["lef"]:
                shapes, generated = vias["lef"][via], False
            elif via in vias["def"]:
                shapes, generated = generated_via(vias["def"][via]), True
            else:
                fail(f"via {via} is defined nowhere")
            found.append({"kind": "via", "layer": layer, "points": [(x, y)], "via": via, "generated": generated,
                          "shapes": [(name, (x + b[0], y + b[1], x + b[2], y + b[3])) for name, b in shapes]})
    return found


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(first, second, cut_layers):
    return any(a == b and a not in cut_layers and touch(box_a, box_b)
               for a, box_a in first["shapes"] for b, box_b in second["shapes"])


def pins_of(routing):
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing.split("+", 1)[0])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the start layout")
    parser.add_argument("patch", help="connection edits of the change")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--held", nargs="+", required=True, help="layers whose shapes must not change")
    parser.add_argument("--tcl", required=True, help="wire rebuilds to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the edits and the nets they take pins from
    edits = []
    for line in open(args.patch):
        match = re.match(r"eco_connect\s+\{([^}]*)\}\s+(\S+)\s+\{([^}]*)\}", line)
        if match:
            edits.append(match.groups())
    if not edits:
        fail(f"{args.patch} holds no connection edits")
    widths, lef_vias, macros, cut_layers = read_lefs(args.lef)
    print(f"prune: {len(edits)} edits, {len(macros)} macros and {len(lef_vias)} vias in the libraries")
    moved = {(inst, pin): net for inst, pin, net in edits}
    components, def_vias, all_nets = read_def(args.def_file, Everything())
    for inst, pin, _ in edits:
        if inst not in components:
            fail(f"the edits name {inst}, which the layout lacks")
    owners = {}
    for net, routing in all_nets.items():
        for pin in pins_of(routing):
            if pin in moved:
                owners[pin] = net
    losing = defaultdict(list)
    for pin, new_net in moved.items():
        old = owners.get(pin)
        if old is not None and old != new_net:
            losing[old].append(pin)
    vias = {"lef": lef_vias, "def": def_vias}
    lines = ["# Wires of the nets that lose pins, with the pieces to those pins cut, written by scripts/eco_prune.py",
             ""]
    report = {"nets": {}}
    kept_wire = {}
    for net in sorted(losing):
        routing = all_nets[net]
        pieces = elements(routing, widths, vias)
        lost = set(losing[net])
        kept_pins = [pin for pin in pins_of(routing) if pin not in lost]

        # Place the pins' shapes
        def pin_shapes(pin):
            inst, name = pin
            if inst == "PIN":
                fail(f"net {net} has a port, which this script does not prune")
            macro, origin, orient = components[inst]
            return [(layer, transform(box, origin, orient, macros[macro]["size"]))
                    for layer, box in macros[macro]["pins"][name]]

        def touches(piece, shapes):
            return any(a == b and touch(box_a, box_b) for a, box_a in piece["shapes"] for b, box_b in shapes)

        kept_shapes = [s for pin in kept_pins for s in pin_shapes(pin)]
        lost_shapes = [s for pin in lost for s in pin_shapes(pin)]
        terminal = [touches(p, kept_shapes) for p in pieces]
        held = [any(layer in args.held for layer, _ in p["shapes"]) for p in pieces]
        links = defaultdict(set)
        for i in range(len(pieces)):
            for j in range(i + 1, len(pieces)):
                if connected(pieces[i], pieces[j], cut_layers):
                    links[i].add(j)
                    links[j].add(i)

        # Cut what lands on a lost pin, then every piece behind the cut that the kept pins do not need
        # Pieces overlap one another at joints, so a piece is dropped only where the kept pins stay joined
        # without it, working outward from the cut.
        def joined(alive):
            starts = [i for i in alive if terminal[i]]
            if not starts:
                return True
            seen, stack = {starts[0]}, [starts[0]]
            while stack:
                for other in links[stack.pop()] & alive:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
            return all(touches_any(seen, pin) for pin in kept_pins) if len(kept_pins) > 1 else True

        def touches_any(indices, pin):
            shapes = pin_shapes(pin)
            return any(touches(pieces[i], shapes) for i in indices)

        def cut(respect_held):
            alive = set(range(len(pieces)))
            queue = []
            for index, piece in enumerate(pieces):
                if touches(piece, lost_shapes):
                    if terminal[index]:
                        fail(f"a wire piece of {net} lands on a lost pin and on a kept one")
                    if held[index] and respect_held:
                        fail(f"a wire piece of {net} on a held layer lands on a lost pin")
                    alive.discard(index)
                    queue.extend(links[index])
            if not joined(alive):
                fail(f"the cut of the lost pins leaves pins of {net} apart")
            while queue:
                index = queue.pop(0)
                if index not in alive or terminal[index] or (held[index] and respect_held):
                    continue
                alive.discard(index)
                if joined(alive):
                    queue.extend(links[index] & alive)
                else:
                    alive.add(index)
            return alive

        if not joined(set(range(len(pieces)))):
            fail(f"net {net} does not join its kept pins before the cut")
        alive = cut(True)
        dangling = [i for i in alive if held[i] and not terminal[i] and len(links[i] & alive) <= 1]

        # Cut a branch that reaches a held layer from the kept wire as if no layer were held
        free = alive if not dangling else cut(False)
        stub = sorted(alive - free)

        removed = sorted(set(range(len(pieces))) - alive)
        print(f"prune: {net} loses {len(lost)} pins, {len(removed)} of {len(pieces)} wire pieces cut, "
              f"{len(dangling)} ends on held layers left")
        report["nets"][net] = {"lost_pins": [f"{i}/{p}" for i, p in sorted(lost)], "pieces": len(pieces),
                               "cut": [pieces[i]["layer"] + " " + str(pieces[i]["points"]) for i in removed],
                               "held_ends": [pieces[i]["layer"] for i in dangling]}

        # Write the kept pieces
        # A cut branch that reaches a held layer keeps its pieces up to the held layers and the pieces that touch
        # them, as an open stub of the net. The router takes an open stub off as a dead end, so the stub is held
        # as special wire while it works and goes back into the net's wire afterwards.
        write_pieces(lines, "eco_cut", net, [pieces[i] for i in sorted(free)])
        kept_wire[net] = [pieces[i] for i in sorted(free)]
        if stub:
            others = set(range(len(pieces))) - free
            kept = sorted(set(stub) | set(j for i in stub if held[i] for j in links[i] if j in others))
            print(f"prune: {net} keeps an open stub of {len(kept)} pieces up to the held layers")
            write_pieces(lines, "eco_stub", net, [pieces[i] for i in kept])
            report["nets"][net]["stub"] = len(kept)

    # Name the changed nets that keep wire on held layers
    # A net that is given a range of layers is routed anew where its wire leaves the range, so these nets get none.
    upper = []
    joined_nets = set(moved.values())
    for net, routing in sorted(all_nets.items()):
        if net in kept_wire:
            wire = kept_wire[net]
        elif net in joined_nets:
            wire = elements(routing, widths, vias)
        else:
            continue
        if any(layer in args.held for piece in wire for layer, _ in piece["shapes"]):
            upper.append(net)
    lines.append(f"eco_upper {{{' '.join('{' + net + '}' for net in upper)}}}")
    report["nets_with_held_wire"] = upper
    print(f"prune: {len(upper)} changed nets keep wire on held layers: {' '.join(upper)}")
    lines.append("")
    open(args.tcl, "w").write("\n".join(lines))
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"prune: {len(losing)} nets lose pins, wires written to {args.tcl}")


def write_pieces(lines, command, net, pieces):
    lines.append(f"{command} {{{net}}} {{")
    for piece in pieces:
        points = " ".join(f"{x} {y}" for x, y in piece["points"])
        if piece["kind"] == "wire":
            lines.append(f"  {{wire {piece['layer']} {points}}}")
        elif piece["kind"] == "rect":
            lines.append(f"  {{rect {piece['layer']} {points} {' '.join(map(str, piece['rect']))}}}")
        else:
            lines.append(f"  {{{'block_via' if piece['generated'] else 'via'} {piece['layer']} {points} "
                         f"{piece['via']}}}")
    lines.append("}")


class Everything(set):
    def __contains__(self, item):
        return True


if __name__ == "__main__":
    main()
