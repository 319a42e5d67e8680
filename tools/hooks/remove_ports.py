#!/usr/bin/env python3
"""Turn output ports of a netlist's top into wires."""

import re
import sys


def main(source, target, top, names):
    text = open(source).read()
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    head = text.index(";", start.end())
    ports = text[start.end():head]
    body = text[head:end]

    # Drop the names from the port list
    kept = [port.strip() for port in ports.rstrip().rstrip(")").split(",")]
    kept = [port for port in kept if port and port.lstrip("\\").split("[")[0].strip() not in names]
    ports = "\n    " + ",\n    ".join(kept) + ")"

    # Declare them as wires
    removed = 0
    for name in names:
        pattern = r"\boutput\s+((?:\[[^\]]+\]\s*)?)\\?%s\b" % re.escape(name)
        body, count = re.subn(pattern, r"wire \1%s" % name, body)
        removed += count
    if removed != len(names):
        sys.exit(f"found {removed} of the ports {' '.join(names)} in {top}")

    open(target, "w").write(text[:start.end()] + ports + body + text[end:])
    print(f"ports {' '.join(names)} taken off {top}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
