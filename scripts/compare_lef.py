#!/usr/bin/env python3
"""Outline and pins of two block abstracts."""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def read_macro(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise LefError(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError(f"{path}: macro {name} has no SIZE")
    macro = {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {},
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise LefError(f"{path}: pin {pin_name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(v), 4) for v in words[1:5])))
        if not shapes:
            raise LefError(f"{path}: pin {pin_name} has no shape")
        macro["pins"][pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not macro["pins"]:
        raise LefError(f"{path}: macro {name} has no pins")
    return macro


def pin_edges(macro):
    """Sort the signal pins onto the outline's edges, each edge in order along it."""
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x0 = min(box[0] for _, box in pin["shapes"])
        y0 = min(box[1] for _, box in pin["shapes"])
        x1 = max(box[2] for _, box in pin["shapes"])
        y1 = max(box[3] for _, box in pin["shapes"])
        reach = {"west": x0 - left, "east": left + width - x1, "south": y0 - bottom, "north": bottom + height - y1}
        edge = min(reach, key=reach.get)
        if abs(reach[edge]) > 0.01:
            edge = "off the outline"
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((along, name))
    return {edge: sorted(pins) for edge, pins in edges.items()}


def shape_sizes(pin):
    return sorted((layer, round(box[2] - box[0], 4), round(box[3] - box[1], 4)) for layer, box in pin["shapes"])


def compare_order(ours, theirs, check, added=None):
    """Hold pins to their edges and their order along them, with the same layers and shape sizes.

    A pin that the reference lacks may be added, each beside the pin that it is named with, with that pin's layers
    and shape sizes."""
    edges, reference_edges = pin_edges(ours), pin_edges(theirs)
    for name, neighbour in (added or {}).items():
        edge = next((e for e, pins in edges.items() if name in [n for _, n in pins]), None)
        names = [n for _, n in edges.get(edge, [])]
        beside = edge not in (None, "off the outline") and neighbour in names and \
            abs(names.index(name) - names.index(neighbour)) == 1
        like = name in ours["pins"] and neighbour in ours["pins"] and \
            shape_sizes(ours["pins"][name]) == shape_sizes(ours["pins"][neighbour])
        check(f"added pin {name}", beside and like, f"on the {edge} edge beside {neighbour}, with its layers and sizes"
              if beside and like else f"not beside {neighbour} or unlike it" if edge else "missing")
        if edge is not None:
            edges[edge] = [pin for pin in edges[edge] if pin[1] != name]
    order = ("west", "east", "north", "south", "off the outline")
    for edge in [e for e in order if e in edges or e in reference_edges]:
        names = [name for _, name in edges.get(edge, [])]
        reference_names = [name for _, name in reference_edges.get(edge, [])]
        missing = sorted(set(reference_names) - set(names))
        extra = sorted(set(names) - set(reference_names))
        ties = [f"{a} and {b}" for pins in (edges.get(edge, []), reference_edges.get(edge, []))
                for (at_a, a), (at_b, b) in zip(pins, pins[1:]) if abs(at_a - at_b) < 0.001]
        moved = [(name, expected) for name, expected in zip(names, reference_names) if name != expected]
        direction = "south to north" if edge in ("west", "east") else "west to east"
        if edge == "off the outline":
            detail = f"{len(names)} pins inside or across the outline: {', '.join(names[:8]) or 'none'}"
        elif missing or extra:
            detail = f"missing {missing[:8] or 'none'}, extra {extra[:8] or 'none'}"
        elif ties:
            detail = f"pins share a position, so their order is undefined: {'; '.join(ties[:4])}"
        elif moved:
            detail = (f"{len(moved)} pins out of order, first {moved[0][0]} where the reference has {moved[0][1]}: "
                      f"{', '.join(name for name, _ in moved[:8])}")
        else:
            detail = f"{len(names)} pins in the same order from {direction}"
        ok = edge != "off the outline" and not missing and not extra and not ties and not moved
        check(f"pin order {edge}", ok, detail)

    def kind(pin):
        return pin["direction"], pin["use"], shape_sizes(pin)

    common = sorted(set(ours["pins"]) & set(theirs["pins"]))
    differ = [name for name in common if kind(ours["pins"][name]) != kind(theirs["pins"][name])]
    signal = [name for name in common if ours["pins"][name]["use"] not in ("POWER", "GROUND")]
    supply = [name for name in common if name not in signal]
    differ_signal = [name for name in differ if name in signal]
    check("pin layers and sizes", not differ_signal, f"{len(signal)} signal pins with the same layers, shape sizes, "
          "directions and uses" if not differ_signal else f"{len(differ_signal)} pins differ, first {differ_signal[0]}: "
          f"{kind(ours['pins'][differ_signal[0]])} against {kind(theirs['pins'][differ_signal[0]])}")

    # Supply stripes follow the outline, so only their layers and uses are held
    def layers(pin):
        return pin["direction"], pin["use"], sorted({layer for layer, _ in pin["shapes"]})
    differ_supply = [name for name in supply if layers(ours["pins"][name]) != layers(theirs["pins"][name])]
    check("supply pins", bool(supply) and not differ_supply, f"{', '.join(supply)} on the same layers"
          if supply and not differ_supply else f"differ: {differ_supply or 'no supply pins'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of this layout")
    parser.add_argument("reference", help="abstract of the layout that it must equal")
    parser.add_argument("--macro", default="ztu")
    parser.add_argument("--order-only", action="store_true",
                        help="hold pins to their edges and order, and let the outline and positions differ")
    parser.add_argument("--added", action="append", default=[],
                        help="PIN:NEIGHBOUR, a pin that the reference lacks, which must stand beside NEIGHBOUR")
    args = parser.parse_args()

    failed = 0
    passed = 0

    def check(name, ok, detail):
        nonlocal failed, passed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        failed += 0 if ok else 1
        passed += 1 if ok else 0

    try:
        print(f"comparing {args.lef} with {args.reference}", flush=True)
        ours = read_macro(args.lef, args.macro)
        theirs = read_macro(args.reference, args.macro)
    except (OSError, LefError) as error:
        print(f"FAIL input: {error}")
        return 1

    if args.order_only:
        print(f"INFO outline {ours['size'][0]} x {ours['size'][1]} um at {ours['origin']} against "
              f"{theirs['size'][0]} x {theirs['size'][1]} um at {theirs['origin']}")
        added = dict(entry.split(":", 1) for entry in args.added)
        missing = sorted(set(theirs["pins"]) - set(ours["pins"]))
        extra = sorted(set(ours["pins"]) - set(theirs["pins"]) - set(added))
        check("pin names", not missing and not extra, f"{len(ours['pins'])} pins, {len(added)} of them added"
              if not missing and not extra else f"missing {missing[:8]}, extra {extra[:8]}")
        compare_order(ours, theirs, check, added)
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    check("outline", ours["size"] == theirs["size"] and ours["origin"] == theirs["origin"],
          f"{ours['size'][0]} x {ours['size'][1]} um at {ours['origin']} against "
          f"{theirs['size'][0]} x {theirs['size'][1]} um at {theirs['origin']}")
    missing = sorted(set(theirs["pins"]) - set(ours["pins"]))
    extra = sorted(set(ours["pins"]) - set(theirs["pins"]))
    check("pin names", not missing and not extra, f"{len(ours['pins'])} pins in both" if not missing and not extra
          else f"missing {missing[:8]}, extra {extra[:8]}")
    differ = [name for name in sorted(set(ours["pins"]) & set(theirs["pins"]))
              if ours["pins"][name] != theirs["pins"][name]]
    shapes = sum(len(pin["shapes"]) for pin in ours["pins"].values())
    check("pin shapes", not differ, f"{shapes} shapes with the same layers, places, directions and uses"
          if not differ else f"{len(differ)} pins differ, first {differ[0]}: {ours['pins'][differ[0]]} against "
          f"{theirs['pins'][differ[0]]}")
    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
