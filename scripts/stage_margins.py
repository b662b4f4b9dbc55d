#!/usr/bin/env python3
"""Stage setup margins against sign-off endpoint slack"""

import argparse
import re
import statistics
import sys
from pathlib import Path

STAGES = {"Placement": "place", "Clock tree": "cts", "Global route": "grt"}


class Failure(Exception):
    pass


def endpoint_key(name):
    """Instance or port of an endpoint, without escapes or the pin name."""
    name = name.replace("\\", "").strip()
    return name.rsplit("/", 1)[0] if "/" in name else name


def read_margins(plan):
    """Setup margin of each stage in ps, from the specification's stage margin table."""
    text = Path(plan).read_text()
    section = re.search(r"^Stage margins\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]{3,}\n)", text, re.S | re.M)
    if not section:
        raise Failure(f"{plan}: no section 'Stage margins'")
    margins = {}
    for stage, value in re.findall(r"\*\s+-\s+([A-Za-z ]+?)\s*\n\s+-\s+(\d+(?:\.\d+)?)\s*ps", section.group(1)):
        if stage in STAGES:
            margins[STAGES[stage]] = float(value)
    if sorted(margins) != sorted(STAGES.values()):
        raise Failure(f"{plan}: stage margin table gives {margins}, expected {', '.join(STAGES)}")
    return margins


def read_stage(path, unit):
    """Worst setup slack of each endpoint in ps, and the least slack that a report leaves out."""
    text = Path(path).read_text()
    if text.startswith("endpoint\t"):
        return read_stage_table(path, text)
    if "Startpoint:" in text:
        return read_stage_paths(path, text, unit)
    raise Failure(f"{path}: neither an endpoint table nor a path report")


def read_stage_table(path, text):
    lines = text.splitlines()
    header = lines[0].split("\t")
    if len(header) < 2 or header[1] not in ("slack_ps", "slack_ns"):
        raise Failure(f"{path}: the second column must be slack_ps or slack_ns")
    scale = 1000.0 if header[1] == "slack_ns" else 1.0
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) < 2:
            raise Failure(f"{path}:{number}: unparsed line")
        try:
            value = float(fields[1]) * scale
        except ValueError:
            raise Failure(f"{path}:{number}: slack '{fields[1]}' is not a number") from None
        key = endpoint_key(fields[0])
        slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise Failure(f"{path}: no endpoints")
    return slacks, None


def read_stage_paths(path, text, unit):
    """Endpoints of a setup path report. An endpoint that is not listed has at least the
    slack of the last path listed in its group, so the least of those bounds the rest."""
    scale = 1000.0 if unit == "ns" else 1.0
    slacks, last = {}, {}
    for block in text.split("Startpoint:")[1:]:
        endpoint = re.search(r"^Endpoint:\s+(\S+)", block, re.M)
        group = re.search(r"^Path Group:\s+(.+)$", block, re.M)
        kind = re.search(r"^Path Type:\s+(\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)\)", block, re.M)
        if not (endpoint and group and kind and slack):
            raise Failure(f"{path}: a path without endpoint, group, type or slack")
        if kind.group(1) != "max":
            continue
        value = float(slack.group(1)) * scale
        key = endpoint_key(endpoint.group(1))
        slacks[key] = min(value, slacks.get(key, value))
        last[group.group(1)] = value
    if not slacks:
        raise Failure(f"{path}: no setup paths")
    return slacks, min(last.values())


def read_signoff(path):
    """Worst setup slack of each endpoint in ps, from sign-off's timing facts."""
    slacks = {}
    worst = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: unparsed slack line")
            value = float(fields[4]) * 1000.0
            key = endpoint_key(fields[5])
            slacks[key] = min(value, slacks.get(key, value))
        elif fields[0] == "worst" and fields[1] == "max":
            worst = float(fields[2]) * 1000.0
    if worst is None or not slacks:
        raise Failure(f"{path}: no setup slack lines; is this a whole sign-off run and not an early one?")
    return slacks, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="doc/plan.rst", help="the specification with the stage margin table")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="endpoint slack table or setup path report of a stage (place, cts, grt)")
    parser.add_argument("--stage-unit", default="ps", choices=("ps", "ns"), help="time unit of path reports")
    parser.add_argument("--signoff", required=True, help="sign-off timing facts of the main mode at the slow corner")
    parser.add_argument("--layout", help="the layout that sign-off read; no stage report may be newer")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        margins = read_margins(args.plan)
        print(f"stage_margins: margins {', '.join(f'{stage} {value:g} ps' for stage, value in margins.items())}")
        stages = {}
        for entry in args.stage:
            name, _, path = entry.partition("=")
            if name not in margins or not path:
                raise Failure(f"--stage {entry}: expected one of {', '.join(margins)} and a file")
            if not Path(path).is_file():
                raise Failure(f"no report {path} for stage {name}")
            if args.layout and Path(path).stat().st_mtime > Path(args.layout).stat().st_mtime:
                raise Failure(f"{path} is newer than {args.layout}, so it belongs to a later layout run")
            stages[name] = read_stage(path, args.stage_unit)
            print(f"stage_margins: {name}: {len(stages[name][0])} endpoints from {path}")
        missing = [stage for stage in margins if stage not in stages]
        if missing:
            raise Failure(f"no report for {', '.join(missing)}")
        signoff, worst = read_signoff(args.signoff)
        failing = {key: value for key, value in signoff.items() if value < 0}
        print(f"stage_margins: sign-off: {len(signoff)} endpoints, {len(failing)} with negative setup slack, "
              f"worst {worst:.1f} ps")
    except (Failure, OSError, ValueError) as error:
        print(f"stage_margins: FAIL {error}")
        return 1

    # judge each stage
    lines = [f"sign-off   {args.signoff}: {len(signoff)} endpoints, {len(failing)} failing, worst {worst:.1f} ps", "",
             "stage  margin_ps  endpoints  met_margin  failing_at_signoff  met_but_failed  undecided  "
             "worst_change_ps  median_change_ps  needed_margin_ps"]
    details = []
    good = True
    for stage, margin in margins.items():
        slacks, bound = stages[stage]
        met = [key for key, value in slacks.items() if value >= margin]
        broken = sorted((key for key in met if key in failing), key=lambda key: failing[key])

        # A failing endpoint that the report leaves out met the margin when the report's bound does.
        undecided = []
        for key in failing:
            if key in slacks:
                continue
            if bound is not None and bound >= margin:
                broken.append(key)
            else:
                undecided.append(key)
        changes = [signoff[key] - value for key, value in slacks.items() if key in signoff]
        needed = max((slacks[key] for key in failing if key in slacks), default=None)
        worst_change = min(changes) if changes else float("nan")
        median_change = statistics.median(changes) if changes else float("nan")
        needed_text = f"{needed + 0.1:.1f}" if needed is not None else "-"
        lines.append(f"{stage:5}  {margin:9.1f}  {len(slacks):9d}  {len(met):10d}  {len(failing):18d}  {len(broken):14d}  "
                     f"{len(undecided):9d}  {worst_change:15.1f}  {median_change:16.1f}  {needed_text:>16}")
        for key in broken[:20]:
            stage_text = f"{slacks[key]:.1f} ps" if key in slacks else f"at least {bound:.1f} ps (not listed)"
            details.append(f"{stage}: {key} met the margin with {stage_text}, sign-off {signoff[key]:.1f} ps")
        for key in undecided[:20]:
            details.append(f"{stage}: {key} fails at sign-off ({signoff[key]:.1f} ps) and is not in the stage report")
        if broken or undecided:
            good = False
        if not changes:
            details.append(f"{stage}: no endpoint is shared with sign-off")
            good = False

    lines += [""] + details + ["", f"result {'PASS' if good else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
