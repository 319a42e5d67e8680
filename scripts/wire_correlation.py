#!/usr/bin/env python3
"""Wire model against extraction, by layer and by class of net."""

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_NETS = 200


def read_kit_rc(path):
    """Per-layer resistance and capacitance per um from the kit's wire settings."""
    layers, wires = {}, {}
    for line in Path(path).read_text().splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        # Convert kohm and pF per um to ohm and fF per um
        if layer:
            layers[layer.group(1)] = (float(layer.group(2)) * 1e3, float(layer.group(3)) * 1e3)
        elif wire:
            wires[wire.group(1)] = (float(wire.group(2)) * 1e3, float(wire.group(3)) * 1e3)
    missing = [layer for layer in LAYERS if layer not in layers] + [k for k in ("signal", "clock") if k not in wires]
    if missing:
        raise SystemExit(f"FAIL {path} sets no wire values for {missing}")
    return layers, wires


def read_routes(path):
    """Routed length per layer (um) and net class for every routed net of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        raise SystemExit(f"FAIL {path} has no units or no NETS section")
    scale = float(units.group(1))
    routes = {}
    for statement in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or "ROUTED" not in statement:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        # Each segment runs from ROUTED or NEW to the next NEW. A via name or a RECT patch ends its points.
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)((?:\s+(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)"
                                        r"|(?!NEW\b)\w+))*)", statement):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and layer in lengths:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        routes[name.group(1).replace("\\", "")] = (lengths, "clock" if use and use.group(1) == "CLOCK" else "signal")
    if not routes:
        raise SystemExit(f"FAIL {path} has no routed nets")
    return routes


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net of a SPEF."""
    text = Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    c_unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not c_unit or c_unit.group(2) != "PF" or not r_unit or r_unit.group(2) != "OHM":
        raise SystemExit(f"FAIL {path} is not in PF and OHM")
    nets = {}
    for block in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        header, _, body = block.partition("\n")
        name, total = header.split()[:2]
        resistance = 0.0
        section = re.search(r"^\*RES\s*$(.*?)^\*END", body, re.S | re.M)
        if section:
            for line in section.group(1).strip().splitlines():
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"FAIL {path}: cannot read resistor line '{line}'")
                resistance += float(fields[3])
        nets[names.get(name, name).replace("\\", "")] = (float(total) * float(c_unit.group(1)),
                                                      resistance * float(r_unit.group(1)))
    if not nets:
        raise SystemExit(f"FAIL {path} holds no nets")
    return nets


def fit(matrix, values):
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    if rank < matrix.shape[1]:
        raise SystemExit("FAIL the nets do not separate the layers, so no per-layer fit exists")
    return solution


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="nominal extraction of that DEF")
    parser.add_argument("--rc", required=True, help="the kit's wire settings")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--tcl", help="wire settings from the fit, to write")
    parser.add_argument("--corner", action="append", default=[],
                        help="CORNER=FACTOR: the extraction's capacitance factor of a corner, as the timing views scale it")
    parser.add_argument("--via", action="append", default=[],
                        help="VIA=OHMS: a via layer's resistance, as the technology LEF gives it")
    args = parser.parse_args()

    kit_layers, kit_wires = read_kit_rc(args.rc)
    print(f"wire correlation: reading {args.def_file}", flush=True)
    routes = read_routes(args.def_file)
    print(f"wire correlation: reading {args.spef}", flush=True)
    extracted = read_spef(args.spef)
    names = sorted(name for name in routes if name in extracted and sum(routes[name][0].values()) > 0)
    if len(names) < MIN_NETS:
        raise SystemExit(f"FAIL only {len(names)} routed nets are in both files")
    lengths = numpy.array([[routes[name][0][layer] for layer in LAYERS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names]) * 1e3
    resistance = numpy.array([extracted[name][1] for name in names])
    classes = numpy.array([routes[name][1] for name in names])

    # Fit capacitance (fF per um) and resistance (ohm per um) by layer, with a constant per net for pins and vias
    ones = numpy.ones((len(names), 1))
    c_fit = fit(numpy.hstack([lengths, ones]), capacitance)
    r_fit = fit(numpy.hstack([lengths, ones]), resistance)

    lines = [f"Wire model against extraction: {len(names)} routed nets of {args.def_file}, nominal extraction "
             f"{args.spef}", "", "By layer (per um)",
             f"{'layer':8} {'kit C fF':>10} {'fit C fF':>10} {'ratio':>7} {'kit R ohm':>10} {'fit R ohm':>10} "
             f"{'ratio':>7} {'length mm':>10}"]
    fitted = {}
    for index, layer in enumerate(LAYERS):
        kit_r, kit_c = kit_layers[layer]
        fitted[layer] = (r_fit[index], c_fit[index])
        lines.append(f"{layer:8} {kit_c:10.4f} {c_fit[index]:10.4f} {c_fit[index] / kit_c:7.3f} {kit_r:10.4f} "
                     f"{r_fit[index]:10.4f} {r_fit[index] / kit_r:7.3f} {lengths[:, index].sum() / 1e3:10.1f}")
    lines.append(f"{'per net':8} {'':10} {c_fit[-1]:10.4f} {'':7} {'':10} {r_fit[-1]:10.4f}")

    # Compare each class of net with the kit's single-layer values and the per-layer values
    lines += ["", "By class of net (sums over the class)",
              f"{'class':8} {'nets':>7} {'extracted C pF':>15} {'kit wire C':>11} {'kit layers C':>13} "
              f"{'fitted C':>9} {'extracted R kohm':>17} {'kit wire R':>11} {'kit layers R':>13} {'fitted R':>9}"]
    wire_values = {}
    for kind in ("signal", "clock"):
        chosen = classes == kind
        if not chosen.any():
            raise SystemExit(f"FAIL no {kind} net was found")
        length = lengths[chosen].sum(axis=1)
        kit_wire_r, kit_wire_c = kit_wires[kind]
        sums = {
            "C": capacitance[chosen].sum() / 1e3,
            "C wire": (length * kit_wire_c).sum() / 1e3,
            "C layers": (lengths[chosen] @ numpy.array([kit_layers[layer][1] for layer in LAYERS])).sum() / 1e3,
            "C fit": (lengths[chosen] @ c_fit[:-1] + c_fit[-1]).sum() / 1e3,
            "R": resistance[chosen].sum() / 1e3,
            "R wire": (length * kit_wire_r).sum() / 1e3,
            "R layers": (lengths[chosen] @ numpy.array([kit_layers[layer][0] for layer in LAYERS])).sum() / 1e3,
            "R fit": (lengths[chosen] @ r_fit[:-1] + r_fit[-1]).sum() / 1e3,
        }
        lines.append(f"{kind:8} {int(chosen.sum()):7d} {sums['C']:15.2f} {sums['C wire']:11.2f} {sums['C layers']:13.2f} "
                     f"{sums['C fit']:9.2f} {sums['R']:17.1f} {sums['R wire']:11.1f} {sums['R layers']:13.1f} "
                     f"{sums['R fit']:9.1f}")
        # A single value per class that gives the extracted totals on the class's own routed length
        wire_values[kind] = (resistance[chosen].sum() / length.sum(), capacitance[chosen].sum() / length.sum())
    lines += ["", "Single values per class from the extraction (per um)"]
    for kind, (r_value, c_value) in wire_values.items():
        kit_r, kit_c = kit_wires[kind]
        lines.append(f"{kind:8} R {r_value:.4f} ohm ({r_value / kit_r:.3f} of the kit's), "
                     f"C {c_value:.4f} fF ({c_value / kit_c:.3f} of the kit's)")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    print(report, end="")

    if args.tcl:
        corners = [entry.split("=") for entry in args.corner]
        vias = [entry.split("=") for entry in args.via]
        if not corners or any(len(entry) != 2 for entry in corners + vias):
            raise SystemExit("FAIL the wire settings need --corner CORNER=FACTOR, and --via VIA=OHMS pairs")
        tcl = [f"# Wire values of the deep-history derivative, from the extraction of its routed layout",
               f"# Written by scripts/wire_correlation.py from {len(names)} nets; run make deep-wire-correlation to see the fit.",
               "# Resistance per um is the nominal fit, and capacitance per um the nominal fit times the corner's factor."]
        for corner, factor in corners:
            tcl.append("")
            for layer, (r_value, c_value) in fitted.items():
                tcl.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_value / 1e3:.5e} "
                           f"-capacitance {c_value * float(factor) / 1e3:.5e}")
            for kind, (r_value, c_value) in wire_values.items():
                tcl.append(f"set_wire_rc -corner {corner} -{kind} -resistance {r_value / 1e3:.5e} "
                           f"-capacitance {c_value * float(factor) / 1e3:.5e}")
            for via, ohms in vias:
                tcl.append(f"set_layer_rc -corner {corner} -via {via} -resistance {float(ohms) / 1e3:.5e}")
        Path(args.tcl).write_text("\n".join(tcl) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
