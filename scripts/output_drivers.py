#!/usr/bin/env python3
"""Output port drivers judged on slew and drive strength"""

import argparse
import gzip
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ["port", "drivers", "driver", "pin", "cell", "distance_um", "transition_ps", "driver_transition_ps",
           "load_ff", "wire_ff"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, at, kind, args):
    """Attributes and subgroups up to the closing brace."""
    group = Group(kind, args)
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return group, at + 1
        if name == ";":
            at += 1
            continue
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", at + 2)
            group.attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif following == "(":
            end = tokens.index(")", at + 2)
            values = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                child, at = parse_group(tokens, at + 1, name, values)
                group.groups.append(child)
            else:
                group.attributes[name] = values
        else:
            raise Failure(f"unparsed Liberty statement at '{' '.join(tokens[at:at + 6])}'")
    raise Failure(f"unclosed Liberty group {kind} {' '.join(args)}")


def group_text(text, start):
    """Text from an opening brace to its closing brace."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise Failure("unclosed Liberty group")


class Library:
    def __init__(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.text = re.sub(r"\\\s*\n", " ", text)
        self.path = path
        time_unit = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', self.text)
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", self.text)
        if not time_unit or time_unit.group(1).lower() not in TIME_UNITS or not cap_unit \
                or cap_unit.group(2).lower() not in CAP_UNITS:
            raise Failure(f"{path}: no time or capacitance unit that this check reads")
        self.time_scale = TIME_UNITS[time_unit.group(1).lower()]
        self.cap_scale = float(cap_unit.group(1)) * CAP_UNITS[cap_unit.group(2).lower()]
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", self.text):
            self.templates[match.group(1)] = self.parse(match.group(2), "lu_table_template", [match.group(1)])
        self.cells = {match.group(1): match.end() - 1
                      for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", self.text, re.M)}

    @staticmethod
    def parse(text, kind, args):
        # Close simple attributes that end their line without a semicolon, as
        # some of the kit's cells do (area).
        text = re.sub(r"^(\s*\w+\s*:[^;\n]*?)\s*$", r"\1;", text, flags=re.M)
        group, _ = parse_group(TOKEN.findall(text) + ["}"], 0, kind, args)
        return group

    def cell(self, name):
        return self.parse(group_text(self.text, self.cells[name]), "cell", [name])


def numbers(values):
    return [float(number) for value in values for number in value.replace(",", " ").split()]


def table_slope(library, table, slew, load):
    """Transition against load at the input slew nearest to slew, between the loads around load, in ps/fF."""
    template = library.templates.get(table.args[0] if table.args else "")
    axes = {}
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}") if template else None
        index = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
        if variable and index:
            axes[variable] = (number, numbers(index))
    if "total_output_net_capacitance" not in axes:
        raise Failure(f"{library.path}: transition table {' '.join(table.args)} has no load axis")
    values = numbers(table.attributes.get("values", []))
    loads = [value * library.cap_scale for value in axes["total_output_net_capacitance"][1]]
    slews = [value * library.time_scale for value in axes.get("input_net_transition", ("", [0.0]))[1]]
    if len(values) != len(loads) * len(slews) or len(loads) < 2:
        raise Failure(f"{library.path}: transition table of {len(values)} values for {len(slews)} slews and {len(loads)} loads")

    # pick the row and the two loads
    row = min(range(len(slews)), key=lambda index: abs(slews[index] - slew))
    low = max([index for index in range(len(loads) - 1) if loads[index] <= load] or [0])
    high = low + 1
    if axes["total_output_net_capacitance"][0] == "2" or len(slews) == 1:
        at = lambda column: values[row * len(loads) + column]
    else:
        at = lambda column: values[column * len(slews) + row]
    slope = (at(high) - at(low)) * library.time_scale / (loads[high] - loads[low])
    return slope, slews[row], loads[low], loads[high]


def cell_drive(libraries, cell, pin, slew, load):
    """Worst transition slope of a cell's output pin over its arcs, rise and fall."""
    for library in libraries:
        if cell not in library.cells:
            continue
        group = library.cell(cell)
        pins = [candidate for candidate in group.find("pin") if candidate.args and candidate.args[0] == pin]
        if not pins:
            raise Failure(f"{cell} has no pin {pin} in {library.path}")
        worst = None
        for timing in pins[0].find("timing"):
            for table in timing.find("rise_transition") + timing.find("fall_transition"):
                found = table_slope(library, table, slew, load)
                if worst is None or found[0] > worst[0]:
                    worst = found
        if worst is None:
            raise Failure(f"{cell} pin {pin} has no transition table in {library.path}")
        return worst
    return None


def read_table(path):
    """Rows of the driver table, checked against its header and port count."""
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
    if not lines[-1].startswith("# ports "):
        raise Failure(f"{path}: no closing port count, so the run stopped early")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {number}: unparsed row: {line[:120]}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["drivers"] = int(row["drivers"])
            for column in ("transition_ps", "load_ff", "wire_ff"):
                row[column] = float(row[column])
            for column in ("distance_um", "driver_transition_ps"):
                row[column] = None if row[column] == "-" else float(row[column])
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed row: {line[:120]}")
        rows.append(row)
    declared = int(lines[-1].split()[-1])
    if declared != len(rows):
        raise Failure(f"{path}: {declared} ports declared, {len(rows)} rows read")
    if not rows:
        raise Failure(f"{path}: no ports")
    return rows


def judge(args):
    rows = read_table(Path(args.table))
    print(f"output_drivers: {len(rows)} ports read from {args.table}")

    # read the Liberty files
    libraries = []
    for name in args.liberty:
        path = Path(name)
        if not path.is_file():
            raise Failure(f"no Liberty file {path}")
        libraries.append(Library(path))
    print(f"output_drivers: {len(libraries)} Liberty files read")

    # take the drive of the port buffer and of every driver cell
    buffer = cell_drive(libraries, args.port_buffer, args.port_buffer_pin, args.slew, args.load)
    if buffer is None:
        raise Failure(f"port buffer {args.port_buffer} is not in the Liberty files")
    drives = {}
    for row in rows:
        key = (row["cell"], row["pin"])
        if row["drivers"] == 1 and row["cell"] not in ("-", "port") and key not in drives:
            drives[key] = cell_drive(libraries, row["cell"], row["pin"], args.slew, args.load)
    weak_limit = buffer[0] * (1 + args.margin)

    # judge each port
    for row in rows:
        notes = []
        if row["drivers"] != 1:
            notes.append(f"{row['drivers']} drivers")
        elif row["cell"] == "port":
            notes.append("driven by an input port")
        elif drives.get((row["cell"], row["pin"])) is None:
            notes.append("cell not in Liberty")
        elif drives[(row["cell"], row["pin"])][0] > weak_limit:
            notes.append("weak driver")
        if row["transition_ps"] > args.limit:
            notes.append(f"over {args.limit:g} ps")
        if row["drivers"] == 1 and row["wire_ff"] == 0:
            notes.append("no wire capacitance")
        row["notes"] = notes

    rows.sort(key=lambda row: (-row["transition_ps"], row["port"]))
    over = [row for row in rows if row["transition_ps"] > args.limit]
    weak = [row for row in rows if "weak driver" in row["notes"]]
    unjudged = [row for row in rows if row["notes"] and not set(row["notes"]) <= {"weak driver", f"over {args.limit:g} ps"}]
    distances = [row["distance_um"] for row in rows if row["distance_um"] is not None]
    worst = rows[0]

    # write the report
    text = [f"Output drivers at the slow corner, from {args.table}", "",
            f"{'port':<20} {'driver':<30} {'cell':<22} {'distance um':>11} {'transition ps':>13} {'driver ps':>9} "
            f"{'load fF':>8}  notes"]
    for row in rows:
        distance = "-" if row["distance_um"] is None else f"{row['distance_um']:.2f}"
        driver_slew = "-" if row["driver_transition_ps"] is None else f"{row['driver_transition_ps']:.1f}"
        text.append(f"{row['port']:<20} {row['driver']:<30} {row['cell']:<22} {distance:>11} "
                    f"{row['transition_ps']:>13.1f} {driver_slew:>9} {row['load_ff']:>8.2f}  {', '.join(row['notes'])}")
    text += ["", "Summary", f"ports judged {len(rows)}",
             f"worst transition {worst['transition_ps']:.1f} ps at {worst['port']} ({worst['cell']} {worst['driver']})"]
    if distances:
        text.append(f"driver distance um: min {min(distances):.2f}, median {statistics.median(distances):.2f}, "
                    f"mean {statistics.mean(distances):.2f}, max {max(distances):.2f}")
    text += ["", f"drive slope: transition against load at the input slew nearest {args.slew:g} ps, between the two "
             f"loads around {args.load:g} fF, worse of rise and fall over the pin's arcs",
             f"port buffer {args.port_buffer} {buffer[0]:.2f} ps/fF, weaker above {weak_limit:.2f} ps/fF", "",
             f"{'cell':<22} {'ports':>6} {'slope ps/fF':>11} {'port buffer':>11} {'slew ps':>7} {'loads fF':>13}  verdict"]
    counts = Counter((row["cell"], row["pin"]) for row in rows)
    for (cell, pin), count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        drive = drives.get((cell, pin))
        if drive is None:
            text.append(f"{cell:<22} {count:>6} {'-':>11} {buffer[0]:>11.2f} {'-':>7} {'-':>13}  not judged")
        else:
            slope, slew, low, high = drive
            verdict = "weaker" if slope > weak_limit else "as strong or stronger"
            text.append(f"{cell:<22} {count:>6} {slope:>11.2f} {buffer[0]:>11.2f} {slew:>7g} {f'{low:g}-{high:g}':>13}  {verdict}")
    text += ["", f"ports over {args.limit:g} ps: {len(over)}",
             f"drivers weaker than the port buffer: {len(weak)} ports "
             f"({', '.join(sorted({row['cell'] for row in weak})) or 'none'})",
             f"ports without a driver that can be judged: {len(unjudged)}"]

    failures = []
    if over:
        failures.append(f"{len(over)} ports over {args.limit:g} ps")
    if weak:
        failures.append(f"{len(weak)} ports with a driver weaker than {args.port_buffer}")
    if unjudged:
        failures.append(f"{len(unjudged)} ports not judged")
    text.append("result PASS" if not failures else "result FAIL " + ", ".join(failures))
    return text, not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table written by output_drivers.tcl")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--port-buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--port-buffer-pin", default="Y")
    parser.add_argument("--limit", type=float, default=120.0, help="largest port transition, ps")
    parser.add_argument("--margin", type=float, default=0.05, help="slope above the port buffer's that is weaker")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew of the drive slope, ps")
    parser.add_argument("--load", type=float, default=10.0, help="load that the drive slope brackets, fF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        text, passed = judge(args)
    except (Failure, OSError, EOFError, ValueError) as error:
        text, passed = [f"output_drivers: {error}", f"result FAIL {error}"], False
    Path(args.report).write_text("\n".join(text) + "\n")
    start = next((index for index, line in enumerate(text) if line == "Summary"), 0)
    print("\n".join(text[start:]))
    print(f"output_drivers: report written to {args.report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
