# Sagamore-PRX

Sagamore-PRX is the GPU's screen-space primitive redistribution crossbar. It
takes primitives from eight geometry engines and delivers each one, in API
order, to the raster engines that own its screen tiles: eight source ports,
an interleave-map ownership test, an 8x8 multicast crossbar with a
round-robin allocator per raster, and eight reorder buffers with 128-slot
windows on 24 register-file macros. It is one flat level, `prx`, on ASAP7,
at 741 ps (1.35 GHz) at the slow corner, in an L-shaped outline.

![Routed prx, run 009](runs/prx_routed.png)

## Targets and results

Sign-off is the installed command `signoff`; the design is **not signed off**
yet. The one whole sign-off run so far judged the layout of run 009 and
ended SIGNOFF FAIL with 19 checks passed. Later runs fixed most of its
misses and were judged by partial sign-off runs; the rest stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 741 ps, slack 0 or more | +61.0 ps | sign-off `slack` on run 010 (run 013) |
| Hold at FF, func | slack 0 or more | +2.5 ps | run 013 |
| Setup and hold, shift | slack 0 or more | +4,523.9 ps and +2.5 ps | run 013 |
| Throughput | 2.2 primitives per cycle or more | 2.40 | testbench `workload` |
| Placed instances | about 85,000 | 83,485 | placement at the frozen outline |
| Utilization of the L-shaped core | 58% at the first synthesis | 58.0% (62.7% with scan flops) | outline report |
| SLVT share | 35% of instances or less | 4.0% | own check on run 010 |
| Static IR drop | 3% per rail or less | VDD 2.10%, VSS 2.16% | sign-off `ir` on run 014 |
| Router violations | none | 0 | runs 009, 010, 014 |
| DRC and LVS | no class beyond a stock block's | pass | whole sign-off on run 009 |
| Scan | 16 chains within 10%, shifting | 16 chains of 1,255 to 1,256 flops, all 16 shift a known pattern with no macro access | own scan shift check on run 010 |
| Port registers against the mean clock arrival | within 30 ps | 9.5 ps (slow) | flow's clock report, run 010 |
| Global-route C within 10% of extracted, nets over 20 um | 95% | 55.5% | run 012 (open) |
| Stage margins | no endpoint that met its margin fails | 0 of 21,404 | own check, run 013 |
| Coverage of lines and branches | 90% | pass | whole sign-off on run 009 |
| Mutants | 26 of 30 and 14 of 20 | pass, 7 survivors | CI |
| Equivalence with the RTL | proved | proved, synthesized and routed netlists | sign-off `equiv`, `rtl`; own proof |

The RTL and the outline (side 210.06 um, L-shaped die of 33,094 um2) are
frozen; see the freeze record in `runs/`. `MAP_PERIOD` is 8, chosen from
placed counts (sizing record in `runs/`). Figures that rest on the SRAM
macros are estimates, because the kit ships only a typical view of them.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power, timing
  budgets and stage margins.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/front.rst`, `doc/rob.rst`, `doc/regs.rst`: the design of the units.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they found.
- `doc/checks.rst`: the project's own check scripts.
- `tb/README.rst`: the testbench and its runs.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Building

You need the installed tools named in `tools/README.rst`, the ASAP7 platform
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off. Make `build` a link to a folder of your own (for example
`ln -s /var/cache/prx-build build`), or let make create the folder.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, mutants) beside synthesis, placement, the floorplan check, sign-off's early check on the placed design, and the equivalence proof |
| `make synth` | Netlist and cell count in `build/synth/` |
| `make place` | Floorplan and placement in `build/pnr/`, with a database after each stage |
| `make route` | Clock tree, global and detailed routing |
| `make final` | Final DEF, database and GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make model` | The protocol models (outside CI) |
| `make bench` | The testbench runs in the simulator |

A stage reruns only when the content of its inputs changes.

## Open items

The misses that stand in `signoff/pending`:

- `electrical`: 42 ports meet logic with no buffer (`port_buffers`), and one
  constant output's driver (`ras0_side[24]`) has 344 ps of slew against
  320 ps.
- `crossings`, `gatesim`, `clocks`, `sdc`, `constrained`, `exceptions`:
  misses of the whole run on run 009 whose fixes (gated scan outputs, the
  macro model's armed check, more time for the timing audit) no whole run
  has judged yet.
- `record`: no whole run has finished on the current layout.
- `rc_fit` (own check): 55.5% of long nets within 10% against 95%.

Weaknesses found and left as they are:

- Seven mutants survive the bench (the bars still pass): the test-mode
  inverter of the reset synchronizer, a constant in the owner decode, two
  terms of the hub's admitted-slot logic, a clock-gate enable of ROB 5 and
  of a hub mask gate, and a beat-entry load condition of source 1. Each
  needs a better test.
- In scan capture (`scan_en` 0, `test_mode` 1) random register states can
  drive a same-word read and write into a macro; only shift holds the
  enables low.
- The register port's request level powers up at random and is cleared by
  the first `rclk` edge in reset, so `grst_n` must not be released before
  `rrst_n` has seen an edge.
- Hold at FF is met by 2.5 ps at sign-off.
- The routed netlist's proof ends without an answer on one deep changed
  gate unless it starts from reset.
- The parent must place its bumps on the feed lattice of the M9 straps
  (columns at x = 5 + 20k um, rows at y = 20 + 40k um).
