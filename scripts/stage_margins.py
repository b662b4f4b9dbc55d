#!/usr/bin/env python3
"""Stage setup margins against sign-off endpoint slack"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

STAGES = {"Placement": "place", "Clock tree": "cts", "Global route": "grt"}
SETTINGS_KEYS = {"place": ("place", "setup_margin"), "cts": ("cts", "setup_margin"), "grt": ("route", "setup_margin")}

# Each stage is judged on its own critical tail, the endpoints with the least
# slack at that stage, because endpoints with hundreds of ps to spare can lose
# far more than any margin and still meet sign-off.
TAIL = 0.10
PERCENTILE = 99.9
MIN_ENDPOINTS = 1000
ROUND_PS = 5.0
SECTION = "Stage margins"


class Failure(Exception):
    pass


def endpoint_key(name):
    """Instance or port of an endpoint, without escapes or the pin name."""
    name = name.replace("\\", "").strip()
    return name.rsplit("/", 1)[0] if "/" in name else name


def data_lines(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.strip() and not line.startswith("#"):
            yield number, line


def read_margins(plan, title=SECTION):
    """Setup margin of each stage in ps, from the specification's stage margin table."""
    text = Path(plan).read_text()
    section = re.search(rf"^{re.escape(title)}\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]{{3,}}\n|\Z)", text, re.S | re.M)
    if not section:
        raise Failure(f"{plan}: no section '{title}'")
    margins = {}
    for stage, value in re.findall(r"\*\s+-\s+([A-Za-z ]+?)\s*\n\s+-\s+(\d+(?:\.\d+)?)\s*ps", section.group(1)):
        if stage in STAGES:
            if STAGES[stage] in margins:
                raise Failure(f"{plan}: the stage margin section gives {stage} twice")
            margins[STAGES[stage]] = float(value)
    if sorted(margins) != sorted(STAGES.values()):
        raise Failure(f"{plan}: stage margin table gives {margins}, expected {', '.join(STAGES)}")
    return margins


def read_settings(path):
    """Setup margin of each stage in ps, as the layout flow's settings give it."""
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    margins = {}
    for stage, (section, key) in SETTINGS_KEYS.items():
        value = settings.get(section, {}).get(key)
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: no number for [{section}] {key}")
        margins[stage] = float(value)
    return margins


def compare_margins(plan, settings, title=SECTION):
    """Differences between the flow's settings and the specification's table."""
    plan_margins = read_margins(plan, title)
    flow_margins = read_settings(settings)
    print(f"stage_margins: specification {format_margins(plan_margins)}")
    print(f"stage_margins: {settings} {format_margins(flow_margins)}")
    return [f"{settings} [{SETTINGS_KEYS[stage][0]}] {SETTINGS_KEYS[stage][1]} = {flow_margins[stage]:g} ps, "
            f"the specification's table gives {plan_margins[stage]:g} ps for {stage}"
            for stage in STAGES.values() if flow_margins[stage] != plan_margins[stage]]


def format_margins(margins):
    return ", ".join(f"{stage} {value:g} ps" for stage, value in margins.items())


def read_stage(path):
    """Worst setup slack of each endpoint in ps, from a stage's endpoint table."""
    lines = list(data_lines(path))
    if not lines or not lines[0][1].startswith("endpoint\t"):
        raise Failure(f"{path}: not an endpoint table")
    header = lines[0][1].split("\t")
    if len(header) < 2 or header[1] not in ("slack_ps", "slack_ns"):
        raise Failure(f"{path}: the second column must be slack_ps or slack_ns")
    scale = 1000.0 if header[1] == "slack_ns" else 1.0
    slacks = {}
    for number, line in lines[1:]:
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
    return slacks


def read_signoff(path):
    """Worst setup slack of each endpoint in ps, from sign-off's timing facts."""
    slacks = {}
    worst = None
    for number, line in data_lines(path):
        fields = line.split("\t")
        if len(fields) >= 2 and fields[0] == "slack" and fields[1] == "max":
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: unparsed slack line")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
            key = endpoint_key(fields[5])
            slacks[key] = min(value, slacks.get(key, value))
        elif len(fields) >= 3 and fields[0] == "worst" and fields[1] == "max":
            worst = float(fields[2]) * 1000.0
    if worst is None or not slacks:
        raise Failure(f"{path}: no setup slack lines; is this a sign-off run with the slack checks?")
    return slacks, worst


def read_stages(entries, layout=None):
    stages = {}
    for entry in entries:
        name, _, path = entry.partition("=")
        if name not in STAGES.values() or not path:
            raise Failure(f"--stage {entry}: expected one of {', '.join(STAGES.values())} and a file")
        if not Path(path).is_file():
            raise Failure(f"no table {path} for stage {name}")
        if layout and Path(path).stat().st_mtime > Path(layout).stat().st_mtime:
            raise Failure(f"{path} is newer than {layout}, so it belongs to a later layout run")
        stages[name] = read_stage(path)
        print(f"stage_margins: {name}: {len(stages[name])} endpoints from {path}")
    missing = [stage for stage in STAGES.values() if stage not in stages]
    if missing:
        raise Failure(f"no table for {', '.join(missing)}")
    return stages


def rank(percent, count):
    """Nearest rank of a percentile, rounded first so that 99.9% of 1000 is 999."""
    return max(1, math.ceil(round(percent * count / 100.0, 6)))


def percentile(values, percent):
    ordered = sorted(values)
    return ordered[rank(percent, len(ordered)) - 1]


def losses(slacks, signoff):
    """Slack lost from the stage to sign-off for every shared endpoint, with the stage's critical tail."""
    shared = sorted((key for key in slacks if key in signoff), key=lambda key: (slacks[key], key))
    loss = {key: slacks[key] - signoff[key] for key in shared}
    tail = shared[:math.ceil(TAIL * len(shared))]
    return loss, tail


# Derivation

def derive(args):
    stages = read_stages(args.stage)
    signoff, worst = read_signoff(args.signoff)
    print(f"stage_margins: sign-off {args.signoff}: {len(signoff)} endpoints, worst {worst:.1f} ps")
    print(f"stage_margins: loss is stage slack less sign-off slack, in ps; the tail is each stage's "
          f"{TAIL:.0%} least-slack shared endpoints")

    lines = [f"run {args.run}" if args.run else "run (not named)",
             f"sign-off {args.signoff}: {len(signoff)} endpoints, worst {worst:.1f} ps", "",
             "stage  set       endpoints  stage_max_ps  loss_p50  loss_p90  loss_p99  loss_p99.9  loss_max"]
    derived = {}
    for stage, slacks in stages.items():
        loss, tail = losses(slacks, signoff)
        if len(tail) < MIN_ENDPOINTS:
            raise Failure(f"{stage}: {len(tail)} endpoints in the tail, fewer than {MIN_ENDPOINTS}")
        for label, keys in (("all", list(loss)), ("tail", tail)):
            values = [loss[key] for key in keys]
            ceiling = max(slacks[key] for key in keys)
            lines.append(f"{stage:5}  {label:8}  {len(keys):9d}  {ceiling:12.1f}  "
                         + "  ".join(f"{percentile(values, p):8.1f}" for p in (50, 90, 99))
                         + f"  {percentile(values, PERCENTILE):10.1f}  {max(values):8.1f}")
        statistic = percentile([loss[key] for key in tail], PERCENTILE)
        derived[stage] = max(0.0, math.ceil(statistic / ROUND_PS) * ROUND_PS)
    lines += ["", f"derived margins (p{PERCENTILE:g} of the tail's loss, rounded up to {ROUND_PS:g} ps): "
              + format_margins(derived)]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0


# Table against settings

def table(args):
    mismatches = compare_margins(args.plan, args.settings, args.section)
    for mismatch in mismatches:
        print(f"stage_margins: {mismatch}")
    print(f"stage_margins: {'FAIL, the flow and the specification differ' if mismatches else 'PASS, the flow uses the specification margins'}")
    return 1 if mismatches else 0


# Check of a routed run

def check(args):
    margins = read_margins(args.plan, args.section)
    mismatches = compare_margins(args.plan, args.settings, args.section) if args.settings else []
    stages = read_stages(args.stage, args.layout)
    signoff, worst = read_signoff(args.signoff)
    failing = {key: value for key, value in signoff.items() if value < 0}
    print(f"stage_margins: sign-off: {len(signoff)} endpoints, {len(failing)} with negative setup slack, "
          f"worst {worst:.1f} ps")

    lines = [f"sign-off   {args.signoff}: {len(signoff)} endpoints, {len(failing)} failing, worst {worst:.1f} ps",
             f"rule       in each stage's tail ({TAIL:.0%} least-slack shared endpoints, at least {MIN_ENDPOINTS}) "
             f"at least {PERCENTILE:g}% lose no more than the margin, and no endpoint that met the margin fails",
             "", "stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  "
             "met_but_failed  undecided  verdict"]
    details = list(mismatches)
    good = not mismatches
    for stage, margin in margins.items():
        slacks = stages[stage]
        loss, tail = losses(slacks, signoff)
        met = [key for key in loss if slacks[key] >= margin]
        within = [key for key in tail if loss[key] <= margin]
        broken = sorted((key for key in failing if key in slacks and slacks[key] >= margin), key=lambda key: failing[key])
        undecided = [key for key in failing if key not in slacks]
        tail_loss = percentile([loss[key] for key in tail], PERCENTILE) if tail else float("nan")

        problems = []
        if len(tail) < MIN_ENDPOINTS:
            problems.append(f"{stage}: {len(tail)} endpoints in the tail, fewer than {MIN_ENDPOINTS}")
        elif len(within) < rank(PERCENTILE, len(tail)):
            problems.append(f"{stage}: {len(within)} of {len(tail)} tail endpoints lost no more than {margin:g} ps, "
                            f"fewer than {PERCENTILE:g}% (p{PERCENTILE:g} loss {tail_loss:.1f} ps)")
        for key in broken[:20]:
            problems.append(f"{stage}: {key} met the margin with {slacks[key]:.1f} ps, sign-off {signoff[key]:.1f} ps")
        for key in undecided[:20]:
            problems.append(f"{stage}: {key} fails at sign-off ({signoff[key]:.1f} ps) and is not in the stage table")
        verdict = "FAIL" if problems else "PASS"
        good = good and not problems
        details += problems
        lines.append(f"{stage:5}  {margin:9.1f}  {len(loss):6d}  {len(met):10d}  {len(tail):4d}  "
                     f"{len(within):18d}  {tail_loss:15.1f}  {len(broken):14d}  {len(undecided):9d}  {verdict}")
        print(f"stage_margins: {stage}: {len(met)} of {len(loss)} endpoints met {margin:g} ps, "
              f"{len(within)} of {len(tail)} in the tail lost no more than it: {verdict}")

    lines += [""] + details + ["", f"result {'PASS' if good else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)

    stage_help = "endpoint slack table of a stage (place, cts, grt)"
    signoff_help = "sign-off timing facts of the main mode at the slow corner"

    command = sub.add_parser("derive", help="loss from each stage to sign-off, and the margins it gives")
    command.add_argument("--stage", action="append", default=[], metavar="NAME=FILE", help=stage_help)
    command.add_argument("--signoff", required=True, help=signoff_help)
    command.add_argument("--run", help="name of the run, for the report")
    command.add_argument("--report")
    command.set_defaults(handler=derive)

    command = sub.add_parser("table", help="the flow's margins against the specification's table")
    command.add_argument("--plan", default="doc/plan.rst")
    command.add_argument("--settings", default="flow/pnr.toml")
    command.add_argument("--section", default=SECTION, help="title of the margin section in the plan")
    command.set_defaults(handler=table)

    command = sub.add_parser("check", help="judge a routed run's stage tables against sign-off")
    command.add_argument("--plan", default="doc/plan.rst")
    command.add_argument("--settings", help="the layout settings, which must give the specification's margins")
    command.add_argument("--stage", action="append", default=[], metavar="NAME=FILE", help=stage_help)
    command.add_argument("--signoff", required=True, help=signoff_help)
    command.add_argument("--layout", help="the layout that sign-off read; no stage table may be newer")
    command.add_argument("--report", required=True)
    command.add_argument("--section", default=SECTION, help="title of the margin section in the plan")
    command.set_defaults(handler=check)

    args = parser.parse_args()
    try:
        return args.handler(args)
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"stage_margins: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
