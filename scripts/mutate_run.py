#!/usr/bin/env python3
"""Run a testbench on mutants of a source tree, each of which must fail"""

import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="tree with rtl/ and tb/ to mutate")
    parser.add_argument("--mutants", required=True, help="table of name, file, text, replacement, change")
    parser.add_argument("--files", required=True, help="file list of the run, paths inside the source tree")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILELIST and the plusargs")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    work = Path(args.work)
    mutants = []
    for line in Path(args.mutants).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"mutate_run: FAIL, unparsed line: {line}")
        mutants.append(fields)
    if not mutants:
        sys.exit("mutate_run: FAIL, no mutant listed")

    # Run the unchanged tree first: it must pass
    def run(tree, name):
        files = [str(tree / path) if not path.startswith("/") and (tree / path).exists() else path
                 for path in Path(args.files).read_text().split()]
        listing = work / f"{name}.f"
        listing.write_text("\n".join(files) + "\n")
        command = shlex.split(args.simulator) + ["-f", str(listing)] + shlex.split(args.plusargs)
        result = subprocess.run(command, capture_output=True, text=True)
        log = work / f"{name}.log"
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
        first_fail = next((line for line in result.stdout.splitlines() if "BENCH FAIL" in line), "")
        return passed, first_fail

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    passed, why = run(source, "unchanged")
    print(f"mutate_run: unchanged tree {'passes' if passed else 'FAILS: ' + why}", flush=True)
    if not passed:
        sys.exit("mutate_run: FAIL, the unchanged tree must pass")

    # Each mutant must fail
    survivors = 0
    for name, path, text, replacement, change in mutants:
        tree = work / name
        shutil.copytree(source, tree, ignore=shutil.ignore_patterns("*.log"))
        target = tree / path
        content = target.read_text()
        if content.count(text) != 1:
            sys.exit(f"mutate_run: FAIL, mutant {name}: '{text}' occurs {content.count(text)} times in {path}")
        target.write_text(content.replace(text, replacement))
        passed, why = run(tree, name)
        if passed:
            survivors += 1
            print(f"mutate_run: {name:14s} SURVIVED  {change}", flush=True)
        else:
            print(f"mutate_run: {name:14s} caught    {change}: {why.strip()[:160]}", flush=True)
        shutil.rmtree(tree)
    print(f"mutate_run: {len(mutants) - survivors} of {len(mutants)} mutants caught")
    if survivors:
        sys.exit(1)


if __name__ == "__main__":
    main()
