#!/usr/bin/env python3
"""Register port mutation run"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = Path(os.environ.get("REGS_OUT", ROOT / "build" / "unit-regs")) / "mutants"
RTL = ROOT / "rtl"

# Mutants that no test can detect, with the reason
EQUIVALENT = {
    "response loaded on writes":
        "ack rises only at an edge at which response loads for a read, so the read in "
        "flight always has its own data, and a write returns 0 through hold_write; loading "
        "response on writes is not visible at the ports",
}

# (name, file, text, replacement)
MUTANTS = [
    ("request synchronizer reset by grst_n", "prx_regs.sv",
     ".rst_n (1'b1),", ".rst_n (grst_n),"),
    ("acknowledge synchronizer resets to 0", "prx_regs.sv",
     ".RESET_VALUE (1'b1)", ".RESET_VALUE (1'b0)"),
    ("access carried out during gclk reset", "prx_regs.sv",
     "assign carry = req_sync & ~ack & grst_n;", "assign carry = req_sync & ~ack;"),
    ("acknowledge follows the request", "prx_regs.sv",
     "ack <= req_sync & (ack | grst_n);", "ack <= req_sync;"),
    ("acknowledge cleared by gclk reset", "prx_regs.sv",
     "ack <= req_sync & (ack | grst_n);", "ack <= req_sync & grst_n;"),
    ("reg_ack not forced by rclk reset", "prx_regs.sv",
     "assign reg_ack = ack_pulse & rrst_n;", "assign reg_ack = ack_pulse;"),
    ("accept while draining", "prx_regs.sv",
     "assign accept = reg_req & ~req_open & ~ack_sync;", "assign accept = reg_req & ~req_open;"),
    ("done without a request", "prx_regs.sv",
     "assign done   = req_open & ack_sync;", "assign done   = ack_sync;"),
    ("response loaded on writes", "prx_regs.sv",
     "if (req_sync && !ack && !hold_write) begin", "if (req_sync && !ack) begin"),
    ("response loaded only when carried out", "prx_regs.sv",
     "if (req_sync && !ack && !hold_write) begin", "if (carry && !hold_write) begin"),
    ("write returns read data", "prx_regs.sv",
     "reg_rdata <= hold_write ? 32'b0 : response;", "reg_rdata <= response;"),
    ("window size 129 accepted", "prx_regs.sv",
     "(hold_wdata[7:0] > 8'd128)", "(hold_wdata[7:0] > 8'd129)"),
    ("window size 0 accepted", "prx_regs.sv",
     "(hold_wdata[7:0] == 8'd0) || ", ""),
    ("credits 1 accepted", "prx_regs.sv",
     "hold_wdata[5:0] < 6'd2", "hold_wdata[5:0] < 6'd1"),
    ("configuration open while busy", "prx_regs.sv",
     "assign config_open  = ~enable & idle;", "assign config_open  = ~enable;"),
    ("configuration open while enabled", "prx_regs.sv",
     "assign config_open  = ~enable & idle;", "assign config_open  = idle;"),
    ("map outside configuration check", "prx_regs.sv",
     "assign config_hit   = hit_base_token | hit_ras_credits | hit_map;",
     "assign config_hit   = hit_base_token | hit_ras_credits;"),
    ("base_load on a dropped write", "prx_regs.sv",
     "base_load <= write_access & hit_base_token & config_open;",
     "base_load <= write_access & hit_base_token;"),
    ("map_write on a dropped write", "prx_regs.sv",
     "map_write <= write_access & hit_map & config_open;",
     "map_write <= write_access & hit_map;"),
    ("clear wins over set", "prx_regs.sv",
     "error_flags <= (error_flags & ~flag_clear) | flag_set;",
     "error_flags <= (error_flags | flag_set) & ~flag_clear;"),
    ("clear wins over set for sources", "prx_regs.sv",
     "drop_source <= (drop_source & ~source_clear) | drop_dup | drop_late;",
     "drop_source <= (drop_source | drop_dup | drop_late) & ~source_clear;"),
    ("late drops not recorded per source", "prx_regs.sv",
     "drop_source <= (drop_source & ~source_clear) | drop_dup | drop_late;",
     "drop_source <= (drop_source & ~source_clear) | drop_dup;"),
    ("error bits swapped", "prx_regs.sv",
     "{value_bad, config_busy, |drop_late, |drop_dup}",
     "{config_busy, value_bad, |drop_late, |drop_dup}"),
    ("ERROR clear ignores data", "prx_regs.sv",
     "? hold_wdata[3:0] : 4'b0;", "? 4'hF : 4'b0;"),
    ("map range one word long", "prx_regs.sv",
     "< 6'(MAP_WORDS)", "<= 6'(MAP_WORDS)"),
    ("STATUS reads 1", "prx_regs.sv",
     "ADDR_STATUS:      read_data[0]    = idle;", "ADDR_STATUS:      read_data[0]    = 1'b1;"),
    ("drain pointer of raster 0 only", "prx_regs.sv",
     "drain_ptr[16*hold_addr[2:0] +: 16]", "drain_ptr[15:0]"),
    ("window size resets to 127", "prx_regs.sv",
     "window_size <= 8'd128;", "window_size <= 8'd127;"),
    ("credits reset to 7", "prx_regs.sv",
     "ras_credits <= 6'd8;", "ras_credits <= 6'd7;"),
    ("enable from bit 1", "prx_regs.sv",
     "enable <= hold_wdata[0];", "enable <= hold_wdata[1];"),
    ("address bits 1:0 used", "prx_regs.sv",
     "hold_addr  <= reg_addr[11:2];", "hold_addr  <= reg_addr[9:0];"),
    ("one synchronizer stage", "prx_sync.sv",
     "sync_q    <= sync_meta;", "sync_q    <= d;"),
    ("reset released after one edge", "prx_reset_sync.sv",
     "sync_q    <= sync_meta;", "sync_q    <= 1'b1;"),
    ("test mode ignored", "prx_reset_sync.sv",
     ".A1(test_mode),", ".A1(1'b0),"),
    ("read data loaded by done on rclk", "prx_regs.sv",
     "always_ff @(posedge rdata_clock) begin", "always_ff @(posedge rclk) if (done) begin"),
    ("holding registers loaded from the request level", "prx_regs.sv",
     "assign accept = reg_req & ~req_open & ~ack_sync;", "assign accept = reg_req & ~req_level & ~ack_sync;"),
    ("gate closed in reset", "prx_clock_gate.sv",
     ".ENA  (enable | ~rst_n),", ".ENA  (enable),"),
]

SOURCES = {
    "port": ["tests/unit/regs_port_tb.sv", "rtl/prx_regs.sv", "rtl/prx_sync.sv",
             "rtl/prx_reset_sync.sv", "rtl/prx_clock_gate.sv"],
    "port4": ["tests/unit/regs_port_tb.sv", "rtl/prx_regs.sv", "rtl/prx_sync.sv",
              "rtl/prx_reset_sync.sv", "rtl/prx_clock_gate.sv"],
    "edge": ["tests/unit/regs_reset_edge_tb.sv", "rtl/prx_regs.sv", "rtl/prx_sync.sv",
             "rtl/prx_reset_sync.sv", "rtl/prx_clock_gate.sv"],
    "wrappers": ["tests/unit/regs_wrappers_tb.sv", "rtl/prx_sync.sv", "rtl/prx_reset_sync.sv",
                 "rtl/prx_clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"],
}
TOPS = {"port": "regs_port_tb", "port4": "regs_port_tb", "wrappers": "regs_wrappers_tb",
        "edge": "regs_reset_edge_tb"}
PARAMETERS = {"port4": ["-GMAP_PERIOD=4"]}
FLAGS = ["--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "--coverage-line",
         "--coverage-toggle", "-CFLAGS", "-O0", "-y", str(ROOT / "sim")]


def bench_passes(index, bench, file, text):
    folder = OUT / f"{index:02d}_{bench}"
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / file
    mutated.write_text(text)
    sources = [str(mutated) if Path(s).name == file else str(ROOT / s) for s in SOURCES[bench]]
    build = subprocess.run(["verilator", *FLAGS, *PARAMETERS.get(bench, []),
                            "-Mdir", str(folder / "obj"), "--top-module", TOPS[bench], *sources],
                           capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return None
    try:
        run = subprocess.run([str(folder / "obj" / f"V{TOPS[bench]}"), "+seed=1",
                              "+verilator+seed+1", "+verilator+rand+reset+2",
                              f"+verilator+coverage+file+{folder / 'coverage.dat'}"],
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        (folder / "run.log").write_text("time-out after 300 s\n")
        return False
    (folder / "run.log").write_text(run.stdout + run.stderr)
    return run.returncode == 0 and f"PASS {TOPS[bench]}" in run.stdout


def main():
    only = set(int(a) for a in sys.argv[1:])
    survivors = 0
    equivalent = 0
    broken = 0
    for index, (name, file, old, new) in enumerate(MUTANTS):
        if only and index not in only:
            continue
        original = (RTL / file).read_text()
        if original.count(old) != 1:
            print(f"FAIL mutant {index} '{name}': text not found once in {file}", flush=True)
            broken += 1
            continue
        text = original.replace(old, new)
        benches = ["port", "port4", "edge"] if file == "prx_regs.sv" else ["wrappers", "port", "edge"]
        verdicts = []
        for bench in benches:
            verdict = bench_passes(index, bench, file, text)
            verdicts.append(verdict)
            if verdict is not True:
                break
        if None in verdicts:
            print(f"FAIL mutant {index} '{name}': build failed", flush=True)
            broken += 1
        elif all(verdicts) and name in EQUIVALENT:
            print(f"survived mutant {index} '{name}', equivalent: {EQUIVALENT[name]}", flush=True)
            equivalent += 1
        elif all(verdicts):
            print(f"SURVIVED mutant {index} '{name}'", flush=True)
            survivors += 1
        else:
            print(f"killed mutant {index} '{name}' by the {benches[len(verdicts) - 1]} bench",
                  flush=True)
    print(f"mutants: {len(only) or len(MUTANTS)}, survived {survivors}, "
          f"equivalent {equivalent}, not run {broken}")
    return 1 if survivors or broken else 0


if __name__ == "__main__":
    sys.exit(main())
