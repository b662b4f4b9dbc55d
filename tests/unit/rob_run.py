#!/usr/bin/env python3
"""Reorder buffer, window and slot memory unit tests.

Lints the three units, runs the unit benches over several seeds in Verilator,
then builds each mutant of the list below and expects a bench to fail on it.
Outputs go to build/unit-rob (or the folder given with --out). With --rtl the
design files come from another folder, for example an earlier release.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

ROB_FILES = ["rtl/prx_rob.sv", "rtl/prx_sram_128x64.sv", "rtl/prx_clock_gate.sv",
             "sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_L.sv"]

BENCHES = {
    "rob_tb": ["tests/unit/rob_tb.sv"] + ROB_FILES,
    "rob_window_tb": ["tests/unit/rob_window_tb.sv", "rtl/prx_window.sv"],
    "rob_sram_tb": ["tests/unit/rob_sram_tb.sv", "rtl/prx_sram_128x64.sv", "sim/fakeregfile_128x64.sv"],
}

SCENARIOS = ["random", "wrap", "full_rate", "full_rate_late", "skip7", "all_skip", "credit_min", "small_window",
             "reset", "stray_credit", "stray_credit_asserted", "credits_write"]

# A stray credit also fires the design's own assertion on that protocol error,
# so stray_credit runs with the simulator's assertions off. stray_credit_asserted
# runs the same bench with them on and past each failure, and accepts only that
# assertion, once for each pulse that finds the count at zero. The count wraps
# every 64 pulses, so a burst of N pulses fires it ceil(N / 64) times.
RUN_OPTIONS = {
    "stray_credit": ("stray_credit", ["+verilator+noassert"]),
    "stray_credit_asserted": ("stray_credit", ["+verilator+error+limit+100000"]),
}
STRAY_ASSERTION = "disable iff (!rst_n) !(credit_pulse && outstanding == '0));"

# Each mutant: name, file, text, replacement, bench, scenario
MUTANTS = [
    ("gate_without_reset", "rtl/prx_clock_gate.sv", ".ENA  (enable | ~rst_n),", ".ENA  (enable),",
     "rob_tb", "reset"),
    ("valid_not_forced_low", "rtl/prx_rob.sv", "assign ras_valid = ras_valid_q & rst_n;",
     "assign ras_valid = ras_valid_q;", "rob_tb", "reset"),
    ("nine_slot_window", "rtl/prx_rob.sv",
     "assign passable = {behind & near_skipped[15:8], behind | near_skipped[7:0]};",
     "assign passable = {{behind[7:1], 1'b1} & near_skipped[15:8], behind | near_skipped[7:0]};",
     "rob_tb", "random"),
    ("start_every_cycle", "rtl/prx_rob.sv", "assign can_start = credit_ok & ~read_request;",
     "assign can_start = credit_ok;", "rob_tb", "random"),
    ("credit_one_short", "rtl/prx_rob.sv", "{1'b0, outstanding_left} + 7'd2 <=",
     "{1'b0, outstanding_left} + 7'd1 <=", "rob_tb", "credit_min"),
    ("next_group_kept", "rtl/prx_rob.sv",
     "| (group_hot_plus1[slot/8] & passed[8+slot%8]);", ";", "rob_tb", "random"),
    ("offset_mask_after_start", "rtl/prx_rob.sv", "behind <= start ? behind_after : behind_stop;",
     "behind <= behind_stop;", "rob_tb", "skip7"),
    ("idle_ignores_arrivals", "rtl/prx_rob.sv", "idle <= empty & ~(|skip_valid) & ~beat_valid;",
     "idle <= empty;", "rob_tb", "random"),
    ("shift_reads", "rtl/prx_sram_128x64.sv", ".ren_in    (ren & ~scan_en),", ".ren_in    (ren),",
     "rob_sram_tb", ""),
    ("shift_writes", "rtl/prx_sram_128x64.sv", ".wen_in    (wen & ~scan_en),", ".wen_in    (wen),",
     "rob_sram_tb", ""),
    ("unsigned_minimum", "rtl/prx_window.sv", "return 16'(b - a) < 16'h8000;", "return a <= b;",
     "rob_window_tb", ""),
    ("left_pair_only", "rtl/prx_window.sv", "assign base = left_first ? left : right;",
     "assign base = left;", "rob_window_tb", ""),
    ("credit_error_never_set", "rtl/prx_rob.sv", "credit_error <= credit_error | credit_stray;",
     "credit_error <= credit_error;", "rob_tb", "stray_credit"),
    ("credit_error_cleared_by_credit", "rtl/prx_rob.sv", "credit_error <= credit_error | credit_stray;",
     "credit_error <= (credit_error & ~credit_pulse) | credit_stray;", "rob_tb", "stray_credit"),
    ("credit_error_ignored", "rtl/prx_rob.sv", "<= {1'b0, ras_credits}) & ~credit_error & ~credit_stray;",
     "<= {1'b0, ras_credits}) & ~credit_stray;", "rob_tb", "stray_credit"),
    ("credit_error_kept_over_reset", "rtl/prx_rob.sv", "      credit_error <= 1'b0;\n", "",
     "rob_tb", "stray_credit"),
    ("stray_on_last_credit", "rtl/prx_rob.sv", "assign credit_stray = credit_pulse & (outstanding == '0);",
     "assign credit_stray = credit_pulse & (outstanding_left == '0);", "rob_tb", "random"),
    ("credit_assertion_without_stable", "rtl/prx_rob.sv", "!read_request && $stable(ras_credits)",
     "!read_request", "rob_tb", "credits_write"),
    ("credit_assertion_ignores_error", "rtl/prx_rob.sv",
     "7'd2 <= {1'b0, ras_credits}) && !credit_error));", "7'd2 <= {1'b0, ras_credits})));",
     "rob_tb", "stray_credit_asserted"),
]


def log(message):
    print(message, flush=True)


def locate(source, root, rtl):
    """Path of one source, with design files taken from the rtl folder when given."""
    if rtl is not None and source.startswith("rtl/"):
        return rtl / source[len("rtl/"):]
    return root / source


def build(name, sources, folder, root, rtl=None):
    """Compile one bench; return the binary or None."""
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", name, "-Mdir", str(folder), "-j", "2"]
    command += [str(locate(source, root, rtl)) for source in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    binary = folder / f"V{name}"
    if result.returncode != 0 or not binary.exists():
        log(f"  build of {name} failed, see {folder / 'build.log'}")
        return None
    return binary


def stray_assertions(output, design):
    """Check that only the stray-credit assertion fired, as often as expected."""
    numbers = [number for number, line in enumerate(design.read_text().splitlines(), 1) if STRAY_ASSERTION in line]
    if len(numbers) != 1:
        return False, f"stray-credit assertion found {len(numbers)} times in {design}"
    bursts = [int(count) for count in re.findall(r"rob_tb: (\d+) stray credits,", output)]
    expected = sum((count + 63) // 64 for count in bursts)
    fired = [int(number) for number in re.findall(r"%Error: \S*prx_rob\.sv:(\d+): Assertion failed", output)]
    errors = [line for line in output.splitlines() if "%Error" in line]
    others = len(errors) - fired.count(numbers[0])
    passed = bursts != [] and others == 0 and len(fired) == expected
    return passed, f"{fired.count(numbers[0])} stray-credit assertions of {expected} expected, {others} other errors"


def run(binary, scenario, seed, logfile, design=None):
    """Run one bench; True when it printed PASS and exited cleanly."""
    command = [str(binary), f"+seed={seed}"]
    if scenario:
        bench_scenario, options = RUN_OPTIONS.get(scenario, (scenario, []))
        command.append(f"+scenario={bench_scenario}")
        command += options
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        logfile.write_text("time-out\n")
        return False, "time-out"
    output = result.stdout + result.stderr
    logfile.write_text(output)
    if scenario == "stray_credit_asserted":
        checked, note = stray_assertions(output, design)
        passed = result.returncode == 0 and "PASS" in output and "FAIL" not in output and checked
        return passed, note
    passed = result.returncode == 0 and "PASS" in output and "FAIL" not in output and "%Error" not in output
    figures = [line for line in output.splitlines() if " rate " in line]
    return passed, figures[0] if figures else ""


def lint(rtl):
    """Lint each unit with every warning on."""
    units = {
        "prx_rob": ROB_FILES,
        "prx_window": ["rtl/prx_window.sv"],
        "prx_sram_128x64": ["rtl/prx_sram_128x64.sv", "sim/fakeregfile_128x64.sv"],
    }
    results = []
    for top, sources in units.items():
        command = ["verilator", "--lint-only", "-Wall", "--top-module", top]
        command += [str(locate(source, ROOT, rtl)) for source in sources]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        ok = result.returncode == 0
        log(f"lint {top}: {'clean' if ok else 'warnings'}")
        if not ok:
            log(result.stderr)
        results.append(ok)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "unit-rob"))
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--no-mutants", action="store_true")
    parser.add_argument("--rtl", help="folder of the design files (default rtl/)")
    parser.add_argument("--scenario", action="append",
                        help="run only this rob_tb scenario (repeatable); the other benches are left out")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    rtl = pathlib.Path(options.rtl).resolve() if options.rtl else None
    if rtl is not None and not rtl.is_dir():
        log(f"design folder {rtl} not found")
        print("0 passed, 1 failed")
        return 1
    for scenario in options.scenario or []:
        if scenario not in SCENARIOS:
            log(f"unknown scenario {scenario}")
            print("0 passed, 1 failed")
            return 1
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        log("verilator not found")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    log(f"design files from {rtl or ROOT / 'rtl'}")
    for ok in lint(rtl):
        passed += ok
        failed += not ok

    # Benches on the design as written
    if options.scenario:
        runs = [("rob_tb", scenario) for scenario in options.scenario]
    else:
        runs = [("rob_tb", scenario) for scenario in SCENARIOS] + [("rob_window_tb", ""), ("rob_sram_tb", "")]
    binaries = {}
    for name, sources in BENCHES.items():
        if any(run_name == name for run_name, _ in runs):
            log(f"build {name}")
            binaries[name] = build(name, sources, out / name, ROOT, rtl)
    for name, scenario in runs:
        for seed in range(1, options.seeds + 1):
            label = f"{name} {scenario} seed {seed}".replace("  ", " ")
            if binaries[name] is None:
                ok, figure = False, "not built"
            else:
                logfile = out / f"{name}_{scenario or 'all'}_{seed}.log"
                ok, figure = run(binaries[name], scenario, seed, logfile, locate("rtl/prx_rob.sv", ROOT, rtl))
            log(f"{'pass' if ok else 'FAIL'} {label} {figure}".rstrip())
            passed += ok
            failed += not ok

    # Mutants, each of which a bench must reject
    if not options.no_mutants:
        for name, path, text, replacement, bench, scenario in MUTANTS:
            folder = out / "mutants" / name
            tree = folder / "tree"
            for part in ("rtl", "sim", "tests/unit"):
                shutil.copytree(ROOT / part, tree / part, dirs_exist_ok=True)
            if rtl is not None:
                shutil.copytree(rtl, tree / "rtl", dirs_exist_ok=True)
            source = (tree / path).read_text()
            if source.count(text) != 1:
                log(f"FAIL mutant {name}: text not found once in {path}")
                failed += 1
                continue
            (tree / path).write_text(source.replace(text, replacement))
            binary = build(bench, BENCHES[bench], folder / "obj", tree)
            if binary is None:
                log(f"FAIL mutant {name}: does not build")
                failed += 1
                continue
            ok, _ = run(binary, scenario, 1, folder / "run.log", tree / "rtl" / "prx_rob.sv")
            verdict = "pass mutant {} rejected" if not ok else "FAIL mutant {} survived"
            log(f"{verdict.format(name)} by {bench} {scenario}".rstrip())
            passed += not ok
            failed += ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
