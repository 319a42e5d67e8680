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



def read_route_probes(folder):
    """Per-net lengths (um) and vias that the global-route estimate prices, from the probes of route_probe.tcl."""
    folder = Path(folder)
    manifest = folder / "probes.txt"
    if not manifest.exists():
        raise SystemExit(f"FAIL {folder} holds no probes.txt")
    fields = dict(line.split(maxsplit=1) for line in manifest.read_text().splitlines() if line.strip())
    if fields.get("step") != "1 ohm 1 fF" or fields.get("layers", "").split() != LAYERS or not fields.get("vias"):
        raise SystemExit(f"FAIL {manifest} does not raise {LAYERS} and the vias by 1 ohm and 1 fF")
    missing = [kind for kind in ["base"] + LAYERS + ["vias", "wires"] if not (folder / f"{kind}.spef").exists()]
    if missing:
        raise SystemExit(f"FAIL {folder} holds no probe for {missing}")
    base = read_spef(folder / "base.spef")
    probes = {kind: read_spef(folder / f"{kind}.spef") for kind in LAYERS + ["vias", "wires"]}
    estimates = {}
    for name, (capacitance, resistance) in base.items():
        if any(name not in probe for probe in probes.values()):
            raise SystemExit(f"FAIL net {name} is missing from a probe of {folder}")
        # Each probe adds 1 fF and 1 ohm per um of the net on its layer, or 1 ohm per via
        c_lengths = [(probes[layer][name][0] - capacitance) * 1e3 for layer in LAYERS]
        r_lengths = [probes[layer][name][1] - resistance for layer in LAYERS]
        vias = probes["vias"][name][1] - resistance
        unrouted = (probes["wires"][name][0] - capacitance) * 1e3, probes["wires"][name][1] - resistance
        values = c_lengths + r_lengths + [vias, *unrouted]
        # Allow for the six digits of the SPEF
        if min(values) < -0.01:
            raise SystemExit(f"FAIL a probe of {folder} lowers net {name}, so the estimate is not linear in its values")
        estimates[name] = numpy.maximum(values, 0.0)
    if not estimates or not any(sum(values[:len(LAYERS)]) > 0 for values in estimates.values()):
        raise SystemExit(f"FAIL the probes of {folder} price no wire on {LAYERS}, so the layout has no global routes")
    return estimates, fields["vias"].split()


def route_fit(args, routes, extracted, fitted, wire_values):
    """Layer and via values that bring the global-route estimate to the extraction; report lines, values."""
    print(f"wire correlation: reading the global-route probes of {args.route_probes}", flush=True)
    estimates, vias = read_route_probes(args.route_probes)
    names = sorted(name for name in routes if name in extracted and name in estimates
                   and sum(estimates[name][:2 * len(LAYERS)]) + estimates[name][-2] > 0)
    if len(names) < MIN_NETS:
        raise SystemExit(f"FAIL only {len(names)} routed nets are in the DEF, the extraction and the probes")
    count = len(LAYERS)
    table = numpy.array([estimates[name] for name in names])
    c_lengths, r_lengths, via_count = table[:, :count], table[:, count:2 * count], table[:, 2 * count]
    unrouted_c, unrouted_r = table[:, -2], table[:, -1]
    detailed = numpy.array([[routes[name][0][layer] for layer in LAYERS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names]) * 1e3
    resistance = numpy.array([extracted[name][1] for name in names])
    classes = [routes[name][1] for name in names]

    # Take off what nets without a global route get from the single values, which stay as fitted above
    single_r = numpy.array([wire_values[kind][0] for kind in classes])
    single_c = numpy.array([wire_values[kind][1] for kind in classes])
    c_route = fit(c_lengths, capacitance - unrouted_c * single_c)
    r_route = fit(numpy.hstack([r_lengths, via_count[:, None]]), resistance - unrouted_r * single_r)
    # The estimate reads a value of 0 as unset
    if min(c_route.min(), r_route.min()) <= 0:
        raise SystemExit(f"FAIL the global-route fit gives a value of 0 or less: C {c_route}, R {r_route}")

    kit_vias = dict(re.findall(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)",
                               Path(args.rc).read_text(), re.M))
    if any(via not in kit_vias for via in vias):
        raise SystemExit(f"FAIL {args.rc} sets no resistance for every via of {vias}")
    kit_via = numpy.array([float(kit_vias[via]) * 1e3 for via in vias]).mean()
    before_c = c_lengths @ numpy.array([fitted[layer][1] for layer in LAYERS]) + unrouted_c * single_c
    before_r = (r_lengths @ numpy.array([fitted[layer][0] for layer in LAYERS]) + via_count * kit_via
                + unrouted_r * single_r)
    after_c = c_lengths @ c_route + unrouted_c * single_c
    after_r = r_lengths @ r_route[:-1] + via_count * r_route[-1] + unrouted_r * single_r

    lines = ["", f"Global-route estimate against extraction: {len(names)} nets, probes of {args.route_probes}",
             "", "By layer (per um)",
             f"{'layer':8} {'detailed mm':>12} {'route mm':>9} {'priced mm':>10} {'placement C':>12} "
             f"{'route C fF':>11} {'placement R':>12} {'route R ohm':>12}"]
    for index, layer in enumerate(LAYERS):
        lines.append(f"{layer:8} {detailed[:, index].sum() / 1e3:12.1f} {r_lengths[:, index].sum() / 1e3:9.1f} "
                     f"{c_lengths[:, index].sum() / 1e3:10.1f} {fitted[layer][1]:12.4f} {c_route[index]:11.4f} "
                     f"{fitted[layer][0]:12.4f} {r_route[index]:12.4f}")
    lines += [f"{'vias':8} {via_count.sum():12.0f} in the estimate, {kit_via:.2f} ohm in the kit, "
              f"{r_route[-1]:.2f} ohm fitted",
              f"{'unrouted':8} {unrouted_r.sum() / 1e3:12.1f} mm on the single values",
              "", "Estimate over extraction, by detailed length of the net",
              f"{'length um':>12} {'nets':>7} {'C before':>9} {'C after':>8} {'R before':>9} {'R after':>8}"]
    total = detailed.sum(axis=1)
    for low, high in ((0, 30), (30, 100), (100, 300), (300, 1000), (1000, None)):
        chosen = (total >= low) & (total < (high if high else numpy.inf))
        if not chosen.any():
            continue
        band = f"{low}-{high}" if high else f"{low} and up"
        lines.append(f"{band:>12} {int(chosen.sum()):7d} {before_c[chosen].sum() / capacitance[chosen].sum():9.3f} "
                     f"{after_c[chosen].sum() / capacitance[chosen].sum():8.3f} "
                     f"{before_r[chosen].sum() / resistance[chosen].sum():9.3f} "
                     f"{after_r[chosen].sum() / resistance[chosen].sum():8.3f}")
    lines.append(f"{'all':>12} {len(names):7d} {before_c.sum() / capacitance.sum():9.3f} "
                 f"{after_c.sum() / capacitance.sum():8.3f} {before_r.sum() / resistance.sum():9.3f} "
                 f"{after_r.sum() / resistance.sum():8.3f}")
    lines.append("Before is the placement fit with the kit's vias, after the global-route fit.")
    values = {layer: (r_route[index], c_route[index]) for index, layer in enumerate(LAYERS)}
    return lines, values, {via: r_route[-1] for via in vias}, len(names)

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
    parser.add_argument("--route-probes", help="folder of global-route estimates written by route_probe.tcl")
    parser.add_argument("--routes-tcl", help="global-route wire settings from the fit, to write")
    args = parser.parse_args()
    if args.routes_tcl and not args.route_probes:
        parser.error("--routes-tcl needs --route-probes")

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
    if args.route_probes:
        route_lines, route_values, via_values, route_nets = route_fit(args, routes, extracted, fitted, wire_values)
        lines += route_lines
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

    if args.routes_tcl:
        corners = [entry.split("=") for entry in args.corner]
        if not corners or any(len(entry) != 2 for entry in corners):
            raise SystemExit("FAIL the global-route settings need --corner CORNER=FACTOR pairs")
        tcl = ["# Global-route wire values of the deep-history derivative, from the extraction of its routed layout",
               f"# Written by scripts/wire_correlation.py --route-probes from {route_nets} nets and their global routes.",
               "# The values price the lengths and vias that estimate_parasitics -global_routing takes, which differ from",
               "# the detailed routes, so they belong with that estimate and not with the one from placement.",
               "# Resistance per um and per via is the nominal fit, and capacitance per um the nominal fit times the corner's factor."]
        for corner, factor in corners:
            tcl.append("")
            for layer, (r_value, c_value) in route_values.items():
                tcl.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_value / 1e3:.5e} "
                           f"-capacitance {c_value * float(factor) / 1e3:.5e}")
            for via, ohms in via_values.items():
                tcl.append(f"set_layer_rc -corner {corner} -via {via} -resistance {ohms / 1e3:.5e}")
        Path(args.routes_tcl).write_text("\n".join(tcl) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
