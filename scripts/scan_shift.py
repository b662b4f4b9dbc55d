#!/usr/bin/env python3
"""Scan shift through every chain of the placed netlist"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

# cell kinds on the scan path, by name prefix
SCAN_FLOP = ("SDFH", "SDFL")
LOCKUP = ("DLL", "DHL")
BUFFER = ("BUF", "HB")
INVERTER = ("INV", "CKINV")


class Failure(Exception):
    pass


def kind_of(master):
    base = SUFFIX.sub("", master)
    if base.startswith(SCAN_FLOP):
        return "flop"
    if base.startswith(LOCKUP):
        return "lockup"
    if base.startswith(INVERTER):
        return "inverter"
    if base.startswith(BUFFER):
        return "buffer"
    return "other"


def plain(name):
    """Name without Verilog or Tcl escapes, for comparing reports with netlists."""
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(set)
        self.ports = []
        self.read()
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin in ("Y", "GCLK", "QN", "Q", "L", "H"):
                if pin in pins:
                    self.drivers[pins[pin]] = name

    def read(self):
        body = re.sub(r"/\*.*?\*/", "", self.text, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        modules = re.findall(r"^\s*module\s+(\S+)", body, re.M)
        if modules != ["prx"]:
            raise Failure(f"{self.path}: expected one flat module prx, found {modules}")
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output"):
                match = re.match(r"\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)\s*$", statement)
                if not match:
                    raise Failure(f"unparsed port declaration: {statement.strip()[:120]}")
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                self.ports.append((match.group(1), match.group(5), width))
                continue
            if head == "assign":
                match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
                if not match:
                    raise Failure(f"unparsed assign: {statement.strip()[:120]}")
                left, right = match.group(1), match.group(2)
                self.aliases[right].add(left)
                self.aliases[left].add(right)
                continue
            if head in KEYWORDS or head.startswith("`"):
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Failure(f"unparsed statement: {statement.strip()[:120]}")
            master, name, pins_text = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
                if net:
                    pins[pin] = net
                    self.loads[net].append((name, pin))
            self.instances[name] = (master, pins)

    def port_nets(self, net):
        """Names by which a net is known, its aliases included."""
        seen = {net}
        work = [net]
        while work:
            for other in self.aliases.get(work.pop(), ()):
                if other not in seen:
                    seen.add(other)
                    work.append(other)
        return seen

    def step(self, net, index):
        """Next scan element after a net: through buffers and inverters to one SI, lockup D or the chain's output."""
        found = []
        frontier = [(net, 0, [])]
        visited = set()
        while frontier:
            current, inversions, through = frontier.pop()
            for name in self.port_nets(current):
                if name in visited:
                    continue
                visited.add(name)
                if name == f"scan_out[{index}]":
                    found.append(("output", name, inversions, through))
                for instance, pin in self.loads.get(name, ()):
                    master, pins = self.instances[instance]
                    kind = kind_of(master)
                    if kind == "flop" and pin == "SI":
                        found.append(("flop", instance, inversions, through))
                    elif kind == "lockup" and pin == "D":
                        found.append(("lockup", instance, inversions, through))
                    elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"], inversions + (kind == "inverter"), through + [instance]))
                    elif SUFFIX.sub("", master).startswith("AND2") and pin in ("A", "B") and "Y" in pins \
                            and self.source(pins.get("B" if pin == "A" else "A", "")) == "scan_en":
                        # Pass the gate that holds a scan output at 0 outside shift
                        frontier.append((pins["Y"], inversions, through + [instance]))
        return found

    def source(self, net):
        """Port or cell behind a net, through buffers and inverters."""
        for _ in range(64):
            name = self.drivers.get(net)
            if name is None:
                return net
            master, pins = self.instances[name]
            if kind_of(master) not in ("buffer", "inverter"):
                return SUFFIX.sub("", master)
            net = pins["A"]
        return "unknown"

    def held_gates(self, flop):
        """Clock gates on a flop's clock path whose test enable does not come from scan_en."""
        held = []
        net = self.instances[flop][1].get("CLK")
        for _ in range(64):
            name = self.drivers.get(net)
            if name is None:
                break
            master, pins = self.instances[name]
            if master.startswith("ICG"):
                if self.source(pins.get("SE", "")) != "scan_en":
                    held.append(name)
                net = pins.get("CLK")
            else:
                net = pins.get("A")
        return held

    def trace(self, index, limit):
        """Walk chain index from scan_in to scan_out."""
        net = f"scan_in[{index}]"
        flops, lockups, inverters, buffers = [], 0, 0, 0
        seen = set()
        while True:
            found = self.step(net, index)
            if not found:
                return dict(ok=False, why=f"cut after {len(flops)} flops: net {net} reaches no scan input",
                            flops=flops, lockups=lockups, inverters=inverters)
            if len(found) > 1:
                names = ", ".join(f"{kind} {plain(name)}" for kind, name, _, _ in found[:4])
                return dict(ok=False, why=f"branches after {len(flops)} flops: net {net} reaches {names}",
                            flops=flops, lockups=lockups, inverters=inverters)
            kind, name, inversions, through = found[0]
            inverters += inversions
            buffers += len(through) - inversions
            if kind == "output":
                return dict(ok=True, why="", flops=flops, lockups=lockups, inverters=inverters, buffers=buffers)
            if name in seen:
                return dict(ok=False, why=f"loops back to {plain(name)} after {len(flops)} flops",
                            flops=flops, lockups=lockups, inverters=inverters)
            seen.add(name)
            master, pins = self.instances[name]
            if kind == "flop":
                flops.append(name)
                net = pins.get("QN") or pins.get("Q")
                inverters += "QN" in pins
            else:
                lockups += 1
                net = pins.get("Q")
            if net is None:
                return dict(ok=False, why=f"{plain(name)} drives no net", flops=flops, lockups=lockups, inverters=inverters)
            if len(flops) > limit:
                return dict(ok=False, why=f"longer than {limit} flops", flops=flops, lockups=lockups, inverters=inverters)


def read_chain_report(path):
    """Rows of the flow's chain report: chain, flops, lockups, clocks, first and last flop."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "flops", "lockups"]:
        raise Failure(f"{path}: no chain table header")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "chains":
            continue
        if len(words) < 6 or not all(word.isdigit() for word in words[:3]):
            raise Failure(f"{path}: unparsed line: {line}")
        rows[int(words[0])] = dict(flops=int(words[1]), lockups=int(words[2]), clocks=words[3:-2],
                                   first=plain(words[-2]), last=plain(words[-1]))
    if not rows:
        raise Failure(f"{path}: no chains")
    return rows


def write_bench(netlist, chains, expected, path, cycles):
    """Shift bench: both clocks at 10 ns, scan_en and test_mode at 1, a known pattern into every chain."""
    count = len(chains)
    lengths = ", ".join(str(expected[index]["length"]) for index in range(count))
    inverts = ", ".join(str(expected[index]["invert"]) for index in range(count))
    signals, connections = [], []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        signals.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
    driven = {"gclk", "rclk", "grst_n", "rrst_n", "scan_en", "test_mode", "scan_in"}
    ties = [f"    {name} = '0;" for direction, name, _ in netlist.ports if direction == "input" and name not in driven]
    text = f"""// Scan shift bench, generated by scripts/scan_shift.py

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

{chr(10).join(signals)}

  prx dut (
{("," + chr(10)).join(connections)}
  );

  // Shift clocks, both 10 ns and in phase
  initial begin
    gclk = 1'b0;
    rclk = 1'b0;
    forever begin
      #5 gclk = 1'b1;
      rclk = 1'b1;
      #5 gclk = 1'b0;
      rclk = 1'b0;
    end
  end

  // Count the macros that the enable check watches
  int macros = 0;
  int macro_samples = 0;
  int macro_errors = 0;

  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  bit [31:0] state [CHAINS];

  // Hold shift mode with both resets released
  initial begin
{chr(10).join(ties)}
    grst_n = 1'b1;
    rrst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (k + 1);
      mismatches[k] = 0;
      first_bad[k] = -1;
    end
  end

  function automatic bit next_bit(int k);
    state[k] = {{state[k][30:0], 1'b0}} ^ (state[k][31] ? 32'h04c11db7 : 32'h0);
    return state[k][0];
  endfunction

  // Load, shift and unload: compare each output with the bit sent LENGTH cycles before
  initial begin
    $display("SCAN shift of %0d chains for %0d cycles", CHAINS, CYCLES);
    for (int k = 0; k < CHAINS; k++) begin
      sent[k][0] = next_bit(k);
      scan_in[k] = sent[k][0];
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge gclk);
      #2;
      $display("SHIFT %0d in %b out %b", t, scan_in, scan_out);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= LENGTH[k] - 1) begin
          if (scan_out[k] !== (sent[k][t - LENGTH[k] + 1] ^ INVERT[k])) begin
            mismatches[k]++;
            if (first_bad[k] < 0) first_bad[k] = t;
          end
        end
        if (t + 1 < CYCLES) begin
          sent[k][t + 1] = next_bit(k);
          scan_in[k] = sent[k][t + 1];
        end
      end
      if (t % 500 == 0) $display("SCAN cycle %0d of %0d", t, CYCLES);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d first %0d %s",
               k, LENGTH[k], INVERT[k], CYCLES - LENGTH[k] + 1, mismatches[k], first_bad[k],
               mismatches[k] == 0 ? "PASS" : "FAIL");
    end
    $display("SCAN macros watched %0d, samples %0d, enable errors %0d", macros, macro_samples, macro_errors);
    $display("SCAN DONE");
    $finish;
  end

endmodule

// Watch every macro's enables during shift
module scan_shift_macro_watch (
  input logic rclk,
  input logic ren_in,
  input logic wen_in
);

  initial scan_shift_tb.macros++;

  always @(posedge rclk) begin
    scan_shift_tb.macro_samples++;
    if (scan_shift_tb.scan_en === 1'b1 && (ren_in !== 1'b0 || wen_in !== 1'b0)) begin
      scan_shift_tb.macro_errors++;
      if (scan_shift_tb.macro_errors <= 10) begin
        $display("SCAN macro %m enable not held low in shift: ren %b wen %b at %0t", ren_in, wen_in, $time);
      end
    end
  end

endmodule

bind fakeregfile_128x64 scan_shift_macro_watch watch (.rclk(rclk), .ren_in(ren_in), .wen_in(wen_in));
"""
    Path(path).write_text(text)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = read_chain_report(args.chains)
    print(f"scan_shift: {len(report)} chains in {args.chains}, {sum(r['flops'] for r in report.values())} flops")
    if sorted(report) != list(range(args.count)):
        raise Failure(f"the chain report lists chains {sorted(report)}, not 0 to {args.count - 1}")

    # apply a cut for the bad case
    netlist_path = Path(args.netlist)
    if args.cut:
        netlist_path = cut_netlist(netlist_path, args.cut, report, out)

    print(f"scan_shift: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    flops = sum(kind_of(master) == "flop" for master, _ in netlist.instances.values())
    print(f"scan_shift: {len(netlist.instances)} instances, {flops} scan flops")

    # trace every chain through the netlist
    expected, problems = {}, []
    longest = max(row["flops"] for row in report.values())
    for index in range(args.count):
        row = report[index]
        traced = netlist.trace(index, 2 * longest + 10)
        length = row["flops"]
        if traced["ok"]:
            invert = traced["inverters"] % 2
            issues = []
            if len(traced["flops"]) != row["flops"]:
                issues.append(f"traced {len(traced['flops'])} flops, report {row['flops']}")
            if traced["lockups"] != row["lockups"]:
                issues.append(f"traced {traced['lockups']} lockups, report {row['lockups']}")
            if plain(traced["flops"][0]) != row["first"] or plain(traced["flops"][-1]) != row["last"]:
                issues.append("first or last flop differs from the report")
            status = "; ".join(issues) if issues else "traced"
        else:
            invert = row["flops"] % 2
            status = traced["why"]
            issues = [status]
        held = [flop for flop in traced["flops"] if netlist.held_gates(flop)]
        gates = sorted({gate for flop in held for gate in netlist.held_gates(flop)})
        if issues:
            problems.append(f"chain {index}: {'; '.join(issues)}")
        expected[index] = dict(length=length, invert=invert, traced=len(traced["flops"]), lockups=traced["lockups"],
                               inverters=traced["inverters"], status=status, trace_ok=traced["ok"] and not issues,
                               held=len(held), gates=[plain(gate) for gate in gates])
        print(f"scan_shift: chain {index:2d}  {length:5d} flops  {traced['lockups']} lockups  "
              f"{traced['inverters']:5d} inversions  {len(held):4d} behind gates without scan_en  {status}")
    cycles = 2 * longest + 8

    write_bench(netlist, report, expected, out / "scan_shift_tb.sv", cycles)
    (out / "expected.json").write_text(json.dumps(dict(netlist=str(netlist_path), cycles=cycles, chains=expected), indent=1))
    print(f"scan_shift: bench {out / 'scan_shift_tb.sv'}, {cycles} shift cycles")
    for problem in problems:
        print(f"scan_shift: trace problem, {problem}")


def cut_netlist(path, cut_file, report, out):
    """Copy of the netlist with the faults of the bad case: a scan input tied low, or a macro enable on scan_en."""
    netlist = Netlist(path)
    text = netlist.text
    for line in Path(cut_file).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cut" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            traced = netlist.trace(chain, 100000)
            if not traced["ok"] or position >= len(traced["flops"]):
                raise Failure(f"cannot cut chain {chain} at flop {position}: {traced['why'] or 'chain too short'}")
            victim, pin, net = traced["flops"][position], "SI", "1'b0"
            print(f"scan_shift: chain {chain} cut at flop {position} ({plain(victim)}), scan input tied low")
        elif words[0] == "enable" and len(words) == 3:
            victim = next((name for name in netlist.instances if plain(name) == words[1]), None)
            if victim is None:
                raise Failure(f"{cut_file}: no instance {words[1]}")
            pin, net = words[2], "scan_en"
            print(f"scan_shift: {words[1]} pin {pin} driven by scan_en")
        else:
            raise Failure(f"{cut_file}: unparsed line: {line}")
        start = text.index(f" {victim} ")
        end = text.index(";", start)
        statement, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            raise Failure(f"{plain(victim)} has no pin {pin}")
        text = text[:start] + statement + text[end:]
    cut = out / "prx.cut.v"
    cut.write_text(text)
    print(f"scan_shift: faulty netlist {cut}")
    return cut


def judge(args):
    out = Path(args.out)
    expected = json.loads((out / "expected.json").read_text())
    chains = {int(index): row for index, row in expected["chains"].items()}
    log = Path(args.log)
    if not log.is_file():
        raise Failure(f"no simulation log {log}")
    text = log.read_text(errors="replace")

    # read the per-chain verdicts and the shift stream
    verdicts = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) invert (\d) compared (-?\d+) mismatches (\d+) first (-?\d+) (PASS|FAIL)$",
                             text, re.M):
        verdicts[int(match.group(1))] = dict(mismatches=int(match.group(5)), first=int(match.group(6)),
                                             verdict=match.group(7), compared=int(match.group(4)))
    macros = re.search(r"^SCAN macros watched (\d+), samples (\d+), enable errors (\d+)$", text, re.M)
    stream = [(m.group(2)[::-1], m.group(3)[::-1]) for m in re.finditer(r"^SHIFT (\d+) in ([01xz]+) out ([01xzXZ]+)$", text, re.M)]
    if "SCAN DONE" not in text or len(verdicts) != len(chains) or not macros:
        raise Failure(f"{log}: the run did not finish (chains reported {len(verdicts)} of {len(chains)})")
    collisions = len(re.findall(r"read and write of word", text))

    # measure each chain's length from the stream, for the report
    lines = ["chain  length  traced  lockups  inversions  held  measured  compared  mismatches  result  note"]
    failed = 0
    for index in sorted(chains):
        row, verdict = chains[index], verdicts[index]
        measured = measure(stream, index, row["length"])
        ok = verdict["verdict"] == "PASS" and row["trace_ok"]
        failed += not ok
        note = row["status"] if not row["trace_ok"] else ""
        if verdict["verdict"] != "PASS":
            note = (note + "; " if note else "") + f"first mismatch at cycle {verdict['first']}"
        if verdict["verdict"] != "PASS" and row["held"]:
            note += f"; {row['held']} flops behind {len(row['gates'])} clock gates whose SE is not scan_en ({', '.join(row['gates'][:3])})"
        lines.append(f"{index:5d}  {row['length']:6d}  {row['traced']:6d}  {row['lockups']:7d}  {row['inverters']:10d}  {row['held']:4d}  "
                     f"{measured:>8}  {verdict['compared']:8d}  {verdict['mismatches']:10d}  {'PASS' if ok else 'FAIL':6}  {note}")
    macros_watched, samples, enable_errors = (int(macros.group(index)) for index in (1, 2, 3))
    lines.append(f"macros watched {macros_watched}, enable errors in shift {enable_errors}, same-word collisions {collisions}")
    if macros_watched != args.macros:
        lines.append(f"expected {args.macros} macros")

    # A macro whose clock stops in shift would be watched at no edge.
    clocked = samples >= 0.9 * macros_watched * expected["cycles"]
    if not clocked:
        lines.append(f"only {samples} macro clock edges seen in {expected['cycles']} cycles")
    good = failed == 0 and enable_errors == 0 and collisions == 0 and macros_watched == args.macros and clocked
    lines.append(f"result {'PASS' if good else 'FAIL'}: {len(chains) - failed} of {len(chains)} chains shift")
    result = "\n".join(lines) + "\n"
    print(result, end="")
    Path(args.report).write_text(result)
    return 0 if good else 1


def measure(stream, index, length):
    """Latency and polarity at which the chain's output repeats its input, or a note."""
    if not stream:
        return "none"
    inputs = [entry[0][index] for entry in stream]
    outputs = [entry[1][index] for entry in stream]
    known = [t for t, bit in enumerate(outputs) if bit in "01"]
    if len(known) < 32:
        return "x"
    for delay in range(1, len(stream) - 16):
        for invert in (0, 1):
            pairs = [(outputs[t], inputs[t - delay + 1]) for t in range(delay - 1, len(stream))]
            if pairs and all(out in "01" and (int(out) ^ invert) == int(bit) for out, bit in pairs):
                return f"{delay}{'i' if invert else ''}"
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("prepare", help="trace the chains and write the shift bench")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True, help="the layout flow's chain report")
    first.add_argument("--count", type=int, default=16)
    first.add_argument("--cut", help="file naming a chain and flop position to cut, for the bad case")
    first.add_argument("--out", required=True)
    second = sub.add_parser("judge", help="read the simulation log")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--macros", type=int, default=24)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return judge(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
