#!/usr/bin/env python3
"""Writer of the spare report's bad input, a layout without one cluster."""

import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Remove one spare cluster from a DEF")
    parser.add_argument("source", help="placed DEF with spares")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--prefix", required=True, help="instance name prefix of the cluster, such as spare_3_7_")
    args = parser.parse_args()
    text = Path(args.source).read_text()

    # Drop the cluster's components
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"FAIL {args.source} has no COMPONENTS section")
    kept, removed = [], set()
    for statement in re.split(r"(?<=;)\n", components.group(2)):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name and plain(name.group(1)).startswith(args.prefix):
            removed.add(name.group(1))
        elif statement.strip():
            kept.append(statement)
    if not removed:
        sys.exit(f"FAIL no component of {args.source} starts with {args.prefix}")
    print(f"removing {len(removed)} components named {args.prefix}*", flush=True)
    text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n"
            + text[components.end(2):])

    # Drop their pins from the nets, and nets left without pins
    nets = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"FAIL {args.source} has no NETS section")
    pin = re.compile(r"\s*\(\s*(\S+)\s+\S+\s*\)")
    kept, pins, emptied = [], 0, 0
    for statement in re.split(r"(?<=;)\n", nets.group(2)):
        if not statement.strip():
            continue
        head, plus, tail = statement.partition(" +")
        terms = pin.findall(head)
        if not any(owner in removed for owner in terms):
            kept.append(statement)
            continue
        pins += sum(owner in removed for owner in terms)
        head = pin.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
        if not pin.search(head):
            emptied += 1
            continue
        kept.append(head + plus + tail)
    print(f"removing {pins} pins and {emptied} nets left without pins", flush=True)
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[nets.end(2):]

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"wrote {args.target}", flush=True)


if __name__ == "__main__":
    main()
