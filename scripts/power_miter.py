#!/usr/bin/env python3
"""Equivalence miter of a module against its reference copy"""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(signed\s+)?(\[[^\]]+\]\s+)?(\w+)\s*,?\s*(//.*)?$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {path}")
    ports = []
    for line in match.group(2).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = PORT.match(line)
        if not port:
            fail(f"cannot read the port line '{line.strip()}' of {module}")
        ports.append((port.group(1), (port.group(3) or "").strip(), port.group(4)))
    if not ports:
        fail(f"{module} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="module compared")
    parser.add_argument("--file", required=True, help="source that declares it")
    parser.add_argument("--reference-file", required=True, help="source of the reference copy")
    parser.add_argument("--reference-prefix", default="reference_", help="prefix of the reference copy's modules")
    parser.add_argument("--reset", required=True, help="active-low reset, held low until the first clock edge")
    parser.add_argument("--clock", required=True, help="clock whose first edge ends the reset")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="parameter of both copies, as the top sets it")
    parser.add_argument("--out", required=True, help="miter source to write")
    args = parser.parse_args()

    ports = read_ports(args.file, args.module)
    names = [name for _, _, name in ports]
    for port in (args.reset, args.clock):
        if port not in names:
            fail(f"{args.module} has no port {port}")
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    if not outputs:
        fail(f"{args.module} has no outputs to compare")

    # The reference may lack inputs that the patch adds, such as a clock gate's test enable, but must have the
    # same outputs
    reference = read_ports(args.reference_file, args.reference_prefix + args.module)
    reference_inputs = {name for direction, _, name in reference if direction == "input"}
    reference_outputs = [(width, name) for direction, width, name in reference if direction == "output"]
    if reference_outputs != outputs:
        fail(f"the outputs of {args.module} differ from those of its reference copy")
    added = [name for _, name in inputs if name not in reference_inputs]
    missing = sorted(reference_inputs - {name for _, name in inputs})
    if missing:
        fail(f"the reference copy has inputs that {args.module} lacks: {', '.join(missing)}")

    # Hold both copies in reset until the first clock edge, then flag any output that differs
    lines = ["// Equivalence miter of " + args.module, "", "module power_miter ("]
    header_parameters = [entry.partition("=") for entry in args.parameter]
    if header_parameters:
        lines[-1] = "module power_miter #(" + ", ".join(f"parameter int {name} = {value}" for name, _, value in
                                                     header_parameters) + ") ("
    lines += [f"  input  logic {width + ' ' if width else ''}{name}," for width, name in inputs]
    lines += ["  output logic mismatch", ");", ""]
    parameters = []
    for entry in args.parameter:
        name, _, value = entry.partition("=")
        if not name or not value:
            fail(f"cannot read the parameter '{entry}'")
        parameters.append((name, value))
    if parameters:
        lines.append("")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}reference_{name};")
        lines.append(f"  logic {width + ' ' if width else ''}patched_{name};")
    lines.append("  logic started;")
    lines.append("  logic reset_held_n;")
    lines.append("")
    lines.append("  // Start in reset")
    lines.append("  initial started = 1'b0;")
    lines.append("")
    lines.append(f"  always_ff @(posedge {args.clock}) begin")
    lines.append("    started <= 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append(f"  assign reset_held_n = {args.reset} && started;")
    lines.append("")
    for prefix, instance in ((args.reference_prefix, "u_reference"), ("", "u_patched")):
        label = "reference_" if instance == "u_reference" else "patched_"
        setting = ", ".join(f".{name}({name})" for name, _ in parameters)
        lines.append(f"  {prefix}{args.module} {'#(' + setting + ') ' if setting else ''}{instance} (")
        connections = [f"    .{name} ({'reset_held_n' if name == args.reset else name})" for _, name in inputs
                       if instance == "u_patched" or name in reference_inputs]
        connections += [f"    .{name} ({label}{name})" for _, name in outputs]
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  // Compare every output")
    terms = [f"(reference_{name} != patched_{name})" for _, name in outputs]
    lines.append("  assign mismatch = " + "\n      || ".join(terms) + ";")
    lines.append("")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"miter of {args.module}: {len(inputs)} inputs ({len(added)} added by the patch"
          f"{': ' + ', '.join(added) if added else ''}), {len(outputs)} outputs compared, written to {args.out}")


if __name__ == "__main__":
    main()
