#!/usr/bin/env python3
"""Per-layer R and C fitted to extraction, and the global-route estimate against it"""

import argparse
import os
import re
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 8)]
VIAS = [f"V{index}" for index in range(1, 8)]
UNITS = {"F": 1e15, "PF": 1e3, "NF": 1e6, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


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


# Fit and comparison

def read_spef(path):
    """Total capacitance in fF and summed resistance in ohms of each net."""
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
        resistance = 0.0
        section = re.search(r"^\*RES\s*$(.*?)^\*END", block, re.M | re.S)
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) >= 4:
                    resistance += float(words[3])
        nets[name] = (float(header[1]) * unit["C_UNIT"], resistance * unit["R_UNIT"])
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
    """Per-layer resistance (kohm/um) and capacitance (fF/um) of the flow's set_layer_rc lines."""
    values = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip().startswith("set_layer_rc"):
            continue
        words = line.split()
        options = dict(zip(words[1::2], words[2::2]))
        name = options.get("-layer") or options.get("-via")
        values[name] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise Failure(f"{path}: no set_layer_rc for {', '.join(missing)}")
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


def fit(args):
    import numpy

    wires = read_wires(args.wires)
    extracted = read_spef(args.extracted)
    flow = read_flow_rc(args.flow_rc)
    print(f"rc_fit: {len(wires)} routed nets, {len(extracted)} extracted nets")

    # fit per-layer C to total net capacitance, and per-layer R with vias to summed resistance
    names = [name for name in wires if name in extracted and sum(wires[name][:len(LAYERS)]) > args.min_length]
    if len(names) < 10 * len(LAYERS):
        raise Failure(f"only {len(names)} routed nets longer than {args.min_length} um are in the extraction")
    lengths = numpy.array([wires[name][:len(LAYERS)] for name in names])
    vias = numpy.array([wires[name][len(LAYERS):] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    fitted_c = nonnegative_fit(lengths, capacitance)
    fitted_r = nonnegative_fit(numpy.hstack([lengths, vias]), resistance)

    def quality(model, target):
        residual = target - model
        return 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())

    quality_c = quality(lengths @ fitted_c, capacitance)
    quality_r = quality(numpy.hstack([lengths, vias]) @ fitted_r, resistance)

    lines = [f"extraction  {args.extracted}", f"routed nets {len(names)} longer than {args.min_length:g} um in the fit",
             f"fit R^2     capacitance {quality_c:.4f}, resistance {quality_r:.4f}", "",
             "layer  length_um  r_flow_ohm_um  r_fit_ohm_um  r_ratio  c_flow_ff_um  c_fit_ff_um  c_ratio"]
    tcl = [f"# Per-layer R and C fitted to extraction, generated by scripts/rc_fit.py from {args.extracted}"]
    for index, layer in enumerate(LAYERS):
        flow_r, flow_c = flow[layer]
        used = lengths[:, index].sum()
        r_fit, c_fit = fitted_r[index], fitted_c[index]
        r_ratio = r_fit / (1000 * flow_r) if flow_r > 0 else float("nan")
        c_ratio = c_fit / flow_c if flow_c > 1e-6 else float("nan")
        lines.append(f"{layer:5}  {used:9.0f}  {1000 * flow_r:13.2f}  {r_fit:12.2f}  {r_ratio:7.3f}  "
                     f"{flow_c:12.4f}  {c_fit:11.4f}  {c_ratio:7.3f}")
        if used > 0:
            tcl.append(f"set_layer_rc -layer {layer} -resistance {r_fit / 1000:.5e} -capacitance {c_fit:.5e}")
        else:
            tcl.append(f"# {layer} carries no routed wire, so it keeps the flow's values")
    for index, via in enumerate(VIAS):
        count = vias[:, index].sum()
        if count > 0:
            tcl.append(f"set_layer_rc -via {via} -resistance {fitted_r[len(LAYERS) + index] / 1000:.5e}")
        lines.append(f"{via:5}  {count:9.0f} vias  r_flow {1000 * flow.get(via, (float('nan'),))[0]:.2f} ohm  "
                     f"r_fit {fitted_r[len(LAYERS) + index]:.2f} ohm")
    Path(args.layer_rc).write_text("\n".join(tcl) + "\n")

    # compare the global-route estimate with extraction on long nets
    estimate = read_spef(args.estimate)
    long_nets = [name for name in wires if sum(wires[name][:len(LAYERS)]) > args.long]
    within, outside, absent = 0, [], []
    for name in long_nets:
        if name not in extracted or name not in estimate:
            absent.append(name)
            continue
        truth, guess = extracted[name][0], estimate[name][0]
        error = (guess - truth) / truth if truth > 0 else float("inf")
        if abs(error) <= args.tolerance:
            within += 1
        else:
            outside.append((abs(error), error, name, guess, truth))
    share = within / len(long_nets) if long_nets else 0.0
    lines += ["", f"estimate    {args.estimate}",
              f"nets over {args.long:g} um: {len(long_nets)}, within {100 * args.tolerance:g}% of extraction: {within} "
              f"({100 * share:.2f}%), outside: {len(outside)}, missing from a file: {len(absent)}",
              f"target {100 * args.target:g}%"]
    for _, error, name, guess, truth in sorted(outside, reverse=True)[:15]:
        lines.append(f"  {name}: estimate {guess:.3f} fF, extracted {truth:.3f} fF ({100 * error:+.1f}%)")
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
    second = sub.add_parser("fit", help="fit the layers and compare the estimate")
    second.add_argument("--wires", required=True)
    second.add_argument("--extracted", required=True)
    second.add_argument("--estimate", required=True, help="the flow's global-route estimate as SPEF")
    second.add_argument("--flow-rc", required=True, help="the flow's set_layer_rc file")
    second.add_argument("--min-length", type=float, default=1.0, help="shortest net in the fit, um")
    second.add_argument("--long", type=float, default=20.0, help="nets longer than this are compared, um")
    second.add_argument("--tolerance", type=float, default=0.10)
    second.add_argument("--target", type=float, default=0.95)
    second.add_argument("--layer-rc", required=True, help="where the fitted set_layer_rc lines go")
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.step == "extract":
            extract(args)
            return 0
        return fit(args)
    except (Failure, OSError, ValueError) as error:
        print(f"rc_fit: FAIL {error}")
        return 1


if __name__ == "__main__":
    status = main()
    if "openroad" in sys.modules:
        os._exit(status)
    sys.exit(status)
