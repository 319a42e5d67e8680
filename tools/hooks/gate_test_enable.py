#!/usr/bin/env python3
"""Tie the test enable of inferred clock gates to scan_en."""

import re
import sys

GATE = "sg13g2_slgcp_1"
TIE_LOW = "sg13g2_tielo"


def main(source, target, enable):
    text = open(source).read()

    # Find the nets that tie cells hold low
    low_nets = set(re.findall(r"\b%s\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)" % TIE_LOW, text))

    # Rewire each gate whose test enable is held low
    count = 0

    def rewire(match):
        nonlocal count
        body = match.group(0)
        pin = re.search(r"\.SCE\(\s*([^)]*?)\s*\)", body)
        if pin and (pin.group(1) in low_nets or pin.group(1) == "1'b0"):
            count += 1
            return body[:pin.start(1)] + enable + body[pin.end(1):]
        return body

    text = re.sub(r"\b%s\s+\S+\s*\([^;]*;" % GATE, rewire, text)
    open(target, "w").write(text)
    print(f"{count} clock gates take their test enable from {enable}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gate_test_enable.py NETLIST OUTPUT ENABLE_PORT")
    main(*sys.argv[1:])
