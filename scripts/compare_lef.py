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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of this layout")
    parser.add_argument("reference", help="abstract of the layout that it must equal")
    parser.add_argument("--macro", default="ztu")
    args = parser.parse_args()

    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        failed += 0 if ok else 1

    try:
        print(f"comparing {args.lef} with {args.reference}", flush=True)
        ours = read_macro(args.lef, args.macro)
        theirs = read_macro(args.reference, args.macro)
    except (OSError, LefError) as error:
        print(f"FAIL input: {error}")
        return 1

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
