"""Clock latency and skew at the registers and macros"""

import argparse
import statistics
from pathlib import Path


def read_arrivals(path):
    rows = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            clock, corner, kind, pin, x, y, latency = line.rstrip("\n").split("\t")
            rows.append({"clock": clock, "corner": corner, "kind": kind, "pin": pin,
                         "x": float(x), "y": float(y), "latency": float(latency)})
    if not rows:
        raise SystemExit(f"{path}: no clock arrivals")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals")
    parser.add_argument("--window", type=float, default=30.0, help="ps from the mean allowed at port registers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = read_arrivals(args.arrivals)
    lines = [f"Clock arrivals from {args.arrivals}, in ps, mean of early and late", ""]
    header = f"{'clock':<6} {'corner':<6} {'sinks':<10} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}"
    lines.append(header)
    failures = 0
    worst = {}
    for clock in sorted({r["clock"] for r in rows}):
        for corner in ("slow", "fast"):
            chosen = [r for r in rows if r["clock"] == clock and r["corner"] == corner]
            registers = [r for r in chosen if r["kind"] in ("register", "port")]
            if not registers:
                continue
            mean = statistics.fmean(r["latency"] for r in registers)
            for label, group in (("registers", registers), ("ports", [r for r in chosen if r["kind"] == "port"]),
                                 ("macros", [r for r in chosen if r["kind"] == "macro"]),
                                 ("all", chosen)):
                if not group:
                    continue
                values = [r["latency"] for r in group]
                lines.append(f"{clock:<6} {corner:<6} {label:<10} {len(values):>6} {min(values):7.1f} "
                             f"{statistics.fmean(values):7.1f} {max(values):7.1f} {max(values) - min(values):6.1f}")
            ports = [r for r in chosen if r["kind"] == "port"]
            if ports:
                far = max(ports, key=lambda r: abs(r["latency"] - mean))
                gap = far["latency"] - mean
                worst[(clock, corner)] = (gap, far)
                if abs(gap) > args.window:
                    failures += 1
    lines.append("")
    lines.append(f"Port registers against the mean register arrival (window {args.window:.0f} ps)")
    for (clock, corner), (gap, far) in sorted(worst.items()):
        verdict = "ok" if abs(gap) <= args.window else "OVER"
        lines.append(f"{clock:<6} {corner:<6} {gap:+7.1f}  {verdict:<4} {far['pin']} at ({far['x']:.1f}, {far['y']:.1f})")
    lines.append("")
    lines.append(f"result {'PASS' if failures == 0 else 'FAIL'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    raise SystemExit(main())
