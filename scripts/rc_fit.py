#!/usr/bin/env python3
"""Per-layer R and C fitted to extraction, and the estimate from global routes against extraction"""

import argparse
import os
import re
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 8)]
VIAS = [f"V{index}" for index in range(1, 8)]
UNITS = {"F": 1e15, "PF": 1e3, "NF": 1e6, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# A net's D_NET total may differ from the sum of its lines by rounding only.
TOTAL_SLACK_FF = 1e-3
TOTAL_SLACK_SHARE = 1e-3


class Failure(Exception):
    pass


# Extraction, run inside OpenROAD's Python

def extract(args):
    import odb
    from openroad import Design, Tech

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    print(f"rc_fit: {len(block.getNets())} nets in {args.def_file}")

    # write each net's routed length on every layer and its vias by cut layer
    routed = 0
    with open(out / "wires.tsv", "w") as table:
        table.write("net\t" + "\t".join(LAYERS + VIAS) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            lengths = dict.fromkeys(LAYERS + VIAS, 0.0)
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                previous = path.point
                while paths.getNextShape(shape):
                    point = shape.point
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia() or shape.shape.getVia()
                        cut = via.getTopLayer().getLowerLayer() if via else None
                        if cut is not None and cut.getName() in lengths:
                            lengths[cut.getName()] += 1
                    else:
                        layer = shape.layer.getName()
                        if layer in lengths:
                            step = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                            lengths[layer] += step / block.getDbUnitsPerMicron()
                    previous = point
            routed += 1
            name = net.getName().replace("\\", "")
            table.write(name + "\t" + "\t".join(f"{lengths[key]:.4f}" if key in LAYERS else f"{lengths[key]:.0f}"
                                                 for key in LAYERS + VIAS) + "\n")
    print(f"rc_fit: {routed} routed nets written to {out / 'wires.tsv'}")
    if routed == 0:
        raise Failure(f"{args.def_file} has no routed nets")

    # extract with the platform's rules
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {args.rules}")
    design.evalTclString(f"write_spef {out / 'extracted.spef'}")
    print(f"rc_fit: extracted parasitics written to {out / 'extracted.spef'}")


# Global routes as a table of lengths and vias

def routes(args):
    """Per-layer length and vias of each net from the router's global route segments."""
    microns = args.dbu_per_micron
    table = {}
    name, segments = None, None
    with open(args.segments) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None or segments is not None:
                    raise Failure(f"{args.segments}:{number}: '(' without a net")
                segments = dict.fromkeys(LAYERS + VIAS, 0.0)
            elif words == [")"]:
                if segments is None:
                    raise Failure(f"{args.segments}:{number}: ')' without '('")
                table[name] = segments
                name, segments = None, None
            elif len(words) == 1 and segments is None:
                name = words[0].replace("\\", "")
            elif len(words) == 6 and segments is not None:
                x1, y1, x2, y2 = (int(words[index]) for index in (0, 1, 3, 4))
                bottom, top = sorted((words[2], words[5]), key=lambda layer: int(layer[1:]))
                if bottom == top:
                    if bottom in segments:
                        segments[bottom] += (abs(x2 - x1) + abs(y2 - y1)) / microns
                else:
                    for level in range(int(bottom[1:]), int(top[1:])):
                        if f"V{level}" in segments:
                            segments[f"V{level}"] += 1
            else:
                raise Failure(f"{args.segments}:{number}: unparsed line")
    if segments is not None:
        raise Failure(f"{args.segments}: the last net has no ')'")
    if not table:
        raise Failure(f"{args.segments}: no global routes")
    with open(args.out, "w") as out:
        out.write("net\t" + "\t".join(LAYERS + VIAS) + "\n")
        for name, segments in table.items():
            out.write(name + "\t" + "\t".join(f"{segments[key]:.4f}" if key in LAYERS else f"{segments[key]:.0f}"
                                               for key in LAYERS + VIAS) + "\n")
    print(f"rc_fit: global routes of {len(table)} nets written to {args.out}")
    return 0


# Fit and comparison

def read_spef(path):
    """Capacitance in fF (ground and coupling lines of the net's own section) and summed resistance in ohms."""
    text = Path(path).read_text()
    unit = {}
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key}\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
        if not match or match.group(2).upper() not in UNITS:
            raise Failure(f"{path}: no *{key}")
        unit[key] = float(match.group(1)) * UNITS[match.group(2).upper()]
    names = {}
    section = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET|DEFINE)", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
    nets = {}
    for block in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        header = block.split("\n", 1)[0].split()
        if len(header) < 2:
            raise Failure(f"{path}: unparsed *D_NET line")
        name = names.get(header[0], header[0]).replace("\\", "")
        total = float(header[1]) * unit["C_UNIT"]
        ground, coupling = 0.0, 0.0
        section = re.search(r"^\*CAP\s*$(.*?)^\*(?:RES|INDUC|END)", block, re.M | re.S)
        for line in (section.group(1).splitlines() if section else []):
            words = line.split()
            if len(words) == 3:
                ground += float(words[2]) * unit["C_UNIT"]
            elif len(words) == 4:
                coupling += float(words[3]) * unit["C_UNIT"]
            elif words:
                raise Failure(f"{path}: unparsed *CAP line of {name}: {line.strip()}")
        if abs(ground + coupling - total) > max(TOTAL_SLACK_FF, TOTAL_SLACK_SHARE * total):
            raise Failure(f"{path}: {name} has a D_NET total of {total:.4f} fF, but its ground and coupling "
                          f"capacitance add up to {ground + coupling:.4f} fF")
        resistance = 0.0
        section = re.search(r"^\*RES\s*$(.*?)^\*END", block, re.M | re.S)
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) >= 4:
                    resistance += float(words[3])
        nets[name] = (ground + coupling, resistance * unit["R_UNIT"], coupling)
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def read_wires(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    header = lines[0].split("\t")
    if header != ["net"] + LAYERS + VIAS:
        raise Failure(f"{path}: unexpected header")
    wires = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: unparsed line")
        wires[fields[0]] = [float(value) for value in fields[1:]]
    return wires


def read_flow_rc(path):
    """Resistance (kohm/um, kohm a via) and capacitance (fF/um, fF a via) of the set_layer_rc lines; later lines win."""
    values = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip().startswith("set_layer_rc"):
            continue
        words = line.split()
        options = dict(zip(words[1::2], words[2::2]))
        name = options.get("-layer") or options.get("-via")
        capacitance = options.get("-capacitance", "nan" if "-layer" in options else "0")
        values[name] = (float(options.get("-resistance", "nan")), float(capacitance))
    return values


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at zero or above, by dropping the most negative one."""
    import numpy

    active = list(range(matrix.shape[1]))
    while True:
        coefficients = numpy.zeros(matrix.shape[1])
        if active:
            solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
            coefficients[active] = solution
        negative = [index for index in active if coefficients[index] < 0]
        if not negative:
            return coefficients
        active.remove(min(negative, key=lambda index: coefficients[index]))


def spread(ratios):
    import numpy

    if not len(ratios):
        return "no nets"
    low, median, high = numpy.percentile(ratios, [10, 50, 90])
    return f"median {median:.3f}, 10th and 90th percentile {low:.3f} and {high:.3f}"


def compare(lines, label, long_nets, extracted, estimate, tolerance):
    """Share of the long nets whose estimate lies within the tolerance of extraction."""
    within, outside, absent, ratios = 0, [], [], []
    for name in long_nets:
        if name not in extracted or name not in estimate:
            absent.append(name)
            continue
        truth, guess = extracted[name], estimate[name]
        error = (guess - truth) / truth if truth > 0 else float("inf")
        ratios.append(guess / truth if truth > 0 else float("inf"))
        if abs(error) <= tolerance:
            within += 1
        else:
            outside.append((abs(error), error, name, guess, truth))
    share = within / len(long_nets) if long_nets else 0.0
    lines += [f"{label}: {within} of {len(long_nets)} within {100 * tolerance:g}% of extraction ({100 * share:.2f}%), "
              f"outside: {len(outside)}, missing from a file: {len(absent)}",
              f"  estimate over extraction: {spread(ratios)}"]
    return share, outside, absent


def fit(args):
    import numpy

    wires = read_wires(args.wires)
    routes_table = read_wires(args.routes)
    extracted = read_spef(args.extracted)
    flow = read_flow_rc(args.flow_rc)
    print(f"rc_fit: {len(wires)} routed nets, {len(routes_table)} globally routed nets, {len(extracted)} extracted nets")
    count = len(LAYERS)
    long_nets = [name for name in wires if sum(wires[name][:count]) > args.long]
    lines = [f"extraction     {args.extracted}", f"routed wires   {args.wires}", f"global routes  {args.routes}", ""]

    # compare the global routes with the routed wires, net by net
    common = [name for name in long_nets if name in routes_table]
    routed_sum = numpy.array([wires[name] for name in common]).sum(axis=0) if common else numpy.zeros(2 * count)
    global_sum = numpy.array([routes_table[name] for name in common]).sum(axis=0) if common else numpy.zeros(2 * count)
    lines += [f"global routes against routed wires, {len(common)} of {len(long_nets)} nets over {args.long:g} um",
              "layer  routed_um  global_um  ratio    cut  routed_vias  global_vias  ratio"]
    for index, (layer, via) in enumerate(zip(LAYERS, VIAS)):
        routed_length, global_length = routed_sum[index], global_sum[index]
        routed_vias, global_vias = routed_sum[count + index], global_sum[count + index]
        lines.append(f"{layer:5}  {routed_length:9.0f}  {global_length:9.0f}  "
                     f"{global_length / routed_length if routed_length else float('nan'):5.3f}    {via:3}  "
                     f"{routed_vias:11.0f}  {global_vias:11.0f}  {global_vias / routed_vias if routed_vias else float('nan'):5.3f}")
    stretch = sorted(((sum(routes_table[name][:count]) / sum(wires[name][:count]), name) for name in common), reverse=True)
    detours = [item for item in stretch if item[0] > args.detour]
    lines += [f"global over routed length: {spread([item[0] for item in stretch])}",
              f"nets whose global route is over {args.detour:g} times the routed wire: {len(detours)}"]
    for ratio, name in detours[:10]:
        lines.append(f"  {name}: global {sum(routes_table[name][:count]):.1f} um, routed {sum(wires[name][:count]):.1f} um")

    # Fit capacitance to the global routes, which is what an estimate sees. Fit
    # resistance to the routed wires: extraction gives each layer a fixed
    # resistance per micron, and a fit to the global routes would fold their
    # length and layer errors into the metal and skew the router's layer choice.
    names = [name for name in routes_table if name in extracted and sum(routes_table[name][:count]) > args.min_length]
    if len(names) < 10 * count:
        raise Failure(f"only {len(names)} globally routed nets longer than {args.min_length} um are in the extraction")
    matrix = numpy.array([routes_table[name] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    fitted_c = nonnegative_fit(matrix, capacitance)
    routed_names = [name for name in wires if name in extracted and sum(wires[name][:count]) > args.min_length]
    routed_matrix = numpy.array([wires[name] for name in routed_names])
    resistance = numpy.array([extracted[name][1] for name in routed_names])
    fitted_r = nonnegative_fit(routed_matrix, resistance)

    def quality(model, target):
        residual = target - model
        return 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())

    lines += ["", f"capacitance fit on the global routes of {len(names)} nets longer than {args.min_length:g} um, "
              f"resistance fit on the routed wires of {len(routed_names)}",
              f"fit R^2  capacitance {quality(matrix @ fitted_c, capacitance):.4f}, "
              f"resistance {quality(routed_matrix @ fitted_r, resistance):.4f}",
              "layer  global_um  r_flow_ohm_um  r_fit_ohm_um  c_flow_ff_um  c_fit_ff_um  c_ratio"]
    tcl = [f"# Per-layer C fitted to extraction on the global routes and R on the routed wires, "
           f"generated by scripts/rc_fit.py from {args.source or args.extracted}"]
    for index, layer in enumerate(LAYERS):
        flow_r, flow_c = flow.get(layer, (float("nan"), float("nan")))
        used = matrix[:, index].sum()
        r_fit, c_fit = fitted_r[index], fitted_c[index]
        lines.append(f"{layer:5}  {used:9.0f}  {1000 * flow_r:13.2f}  {r_fit:12.2f}  {flow_c:12.4f}  {c_fit:11.4f}  "
                     f"{c_fit / flow_c if flow_c > 1e-6 else float('nan'):7.3f}")
        if used > 0:
            tcl.append(f"set_layer_rc -layer {layer} -resistance {r_fit / 1000:.5e} -capacitance {c_fit:.5e}")
        else:
            tcl.append(f"# {layer} carries no global route, so it keeps the kit's values")
    lines.append("cut    global_vias  r_flow_ohm  r_fit_ohm  c_flow_ff  c_fit_ff")
    for index, via in enumerate(VIAS):
        used = matrix[:, count + index].sum()
        flow_r, flow_c = flow.get(via, (float("nan"), 0.0))
        r_fit, c_fit = fitted_r[count + index], fitted_c[count + index]
        lines.append(f"{via:5}  {used:11.0f}  {1000 * flow_r:10.2f}  {r_fit:9.2f}  {flow_c:9.4f}  {c_fit:8.4f}")
        if used > 0:
            tcl.append(f"set_layer_rc -via {via} -resistance {r_fit / 1000:.5e} -capacitance {c_fit:.5e}")
    Path(args.layer_rc).write_text("\n".join(tcl) + "\n")

    # the flow's per-layer values on the global routes, and the fitted ones on the layout they came from
    truth = {name: value[0] for name, value in extracted.items()}
    used_layers = [key for index, key in enumerate(LAYERS + VIAS) if global_sum[index] > 0]
    missing = [key for key in used_layers if key in LAYERS and not numpy.isfinite(flow.get(key, (0.0, float("nan")))[1])]
    if missing:
        raise Failure(f"{args.flow_rc}: no capacitance for {', '.join(missing)}, which the global routes use")
    flow_values = numpy.array([flow.get(key, (0.0, 0.0))[1] for key in LAYERS + VIAS])
    per_layer = {name: float(numpy.array(values) @ flow_values) for name, values in routes_table.items()}
    fitted = {name: float(numpy.array(values) @ fitted_c) for name, values in routes_table.items()}
    lines += ["", f"per-layer values      {args.flow_rc}"]
    compare(lines, "per-layer estimate", long_nets, truth, per_layer, args.tolerance)
    compare(lines, "fitted values on this layout", long_nets, truth, fitted, args.tolerance)

    # judge the estimate from the global routes of the routed layout
    estimate = {name: value[0] for name, value in read_spef(args.estimate).items()}
    if args.stage_estimate:
        stage = {name: value[0] for name, value in read_spef(args.stage_estimate).items()}
        lines += ["", f"stage estimate        {args.stage_estimate}"]
        compare(lines, "global route stage", long_nets, truth, stage, args.tolerance)
    lines += ["", f"estimate              {args.estimate}"]
    share, outside, absent = compare(lines, f"nets over {args.long:g} um", long_nets, truth, estimate, args.tolerance)
    lines.append(f"target {100 * args.target:g}%")
    for _, error, name, guess, real in sorted(outside, reverse=True)[:15]:
        lines.append(f"  {name}: estimate {guess:.3f} fF, extracted {real:.3f} fF ({100 * error:+.1f}%)")
    for name in absent[:5]:
        lines.append(f"  {name}: missing from the extraction or the estimate")
    good = bool(long_nets) and share >= args.target
    lines += ["", f"fitted values written to {args.layer_rc}", f"result {'PASS' if good else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).write_text(text)
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("extract", help="inside OpenROAD's Python: routed lengths and extraction of a DEF")
    first.add_argument("--lef", action="append", required=True)
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--rules", required=True, help="the platform's extraction rules")
    first.add_argument("--threads", type=int, default=4)
    first.add_argument("--out", required=True)
    second = sub.add_parser("routes", help="per-layer lengths and vias of the router's global route segments")
    second.add_argument("--segments", required=True, help="the file of write_global_route_segments")
    second.add_argument("--dbu-per-micron", type=float, default=1000.0)
    second.add_argument("--out", required=True)
    third = sub.add_parser("fit", help="fit the layers on the global routes and compare the estimate")
    third.add_argument("--wires", required=True, help="routed lengths and vias of each net")
    third.add_argument("--routes", required=True, help="global-route lengths and vias of each net")
    third.add_argument("--extracted", required=True)
    third.add_argument("--estimate", required=True, help="the estimate from the routed layout's global routes as SPEF")
    third.add_argument("--stage-estimate", help="the global route stage's own estimate as SPEF, reported only")
    third.add_argument("--flow-rc", required=True, help="the flow's set_layer_rc file")
    third.add_argument("--source", help="layout named in the header of the fitted values")
    third.add_argument("--min-length", type=float, default=1.0, help="shortest global route in the fit, um")
    third.add_argument("--long", type=float, default=20.0, help="nets whose routed wire is longer are compared, um")
    third.add_argument("--detour", type=float, default=1.5, help="global over routed length reported as a detour")
    third.add_argument("--tolerance", type=float, default=0.10)
    third.add_argument("--target", type=float, default=0.95)
    third.add_argument("--layer-rc", required=True, help="where the fitted set_layer_rc lines go")
    third.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.step == "extract":
            extract(args)
            return 0
        if args.step == "routes":
            return routes(args)
        return fit(args)
    except (Failure, OSError, ValueError) as error:
        print(f"rc_fit: FAIL {error}")
        return 1


if __name__ == "__main__":
    status = main()
    if "openroad" in sys.modules:
        os._exit(status)
    sys.exit(status)
