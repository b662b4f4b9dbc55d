# Sagamore-PRX

Sagamore-PRX is the GPU's screen-space primitive redistribution crossbar. It
takes primitives from eight geometry engines and delivers each one, in API
order, to the raster engines that own its screen tiles: eight source ports,
an interleave-map ownership test, an 8x8 multicast crossbar with a
round-robin allocator per raster, and eight reorder buffers with 128-slot
windows on 24 register-file macros. It is one flat level, `prx`, on ASAP7,
at 741 ps (1.35 GHz) at the slow corner, in an L-shaped outline whose
north-east quadrant is left to the front end's primitive distributor. A
second speed grade closes the same design at 667 ps (1.5 GHz) in the same
outline and pins, with one read-only register more, `CREDIT_STATUS`. The
layouts handed off are release 1.4 (1.35 GHz) and release 1.5 (1.5 GHz).

![prx floorplan: L outline, notch, the 24 macros in the raster slices, and the pins by side](runs/prx_overview.png)

The picture is drawn by `flow/overview.py` from the final DEF: source pins
on the west edge, raster pins on the south edge, the register port, clocks
and resets on the notch's east-facing edge, and the test pins on the north
edge of the west arm. The routed layouts are in `runs/prx_eco1_routed.png`
(release 1.4), `runs/prx_1500_routed.png` (release 1.5) and
`runs/prx_routed.png` (the 1.35 GHz layout before its ECO), drawn by
`flow/picture.tcl`.

## Status

Releases 1.4 and 1.5 are built from the RTL of commit 04a7341, which mends
three defects that releases 1.0 to 1.3 carry (run 043): a read that met the
assertion of `grst_n` at the edge that carried it out could be acknowledged
with the previous read's data, and an `rrst_n` at the completing edge could
load part of `reg_rdata`; stray credit pulses with no beat outstanding could
start a stopped raster port again before `grst_n`; and the credit-check
assertion of the reorder buffer failed on a legal `RAS_CREDITS` write. Each
defect has a unit test that fails on the RTL before the mend and passes on
the RTL after it (run 043).

Sign-off gave **SIGNOFF PASS prx_eco1, 29 checks passed** for release 1.4
(run 049) and **SIGNOFF PASS prx_1500, 29 checks passed** for release 1.5
(run 046), the frozen check, the goals and the lock check included. The
project's own checks pass on both but for the RC fit (52.6% on release 1.5,
52.9% on release 1.4, against 95%), which every layout has missed, and, on
release 1.5, the read-back of the timing models at `ras0_credit` (up to 6.3
ps against 5 ps). No release is therefore signed off against the
requirements, which count a design as signed off when one run gives SIGNOFF
PASS and the project's own scripts pass on it. The release bars
(`--release`) then gave **SIGNOFF PASS, 30 checks passed** for both, every
recorded figure within its bound (runs 050 and 048). `make signoff` as one
call from a clean clone was not run for these layouts. CI passed on a clean
clone of commit 92a6b18 in 12 minutes 9 seconds, and its flow rebuilt the
1.35 GHz layout at the DEF MD5 of run 043 (the CI time record in Runs).

Releases 1.0 to 1.3 are built from the RTL before the mends and are
superseded. Their flows, ECOs and sign-offs run at commit a8f5f9d (see
Earlier releases).

Sign-off is the installed command `signoff`, which the project needs and
does not contain. Only its SIGNOFF PASS counts as signed off by sign-off.

## Release 1.5, the 1.5 GHz grade

Release 1.5 closes the design at 667 ps (1.5 GHz) at SS, in the outline,
pins and pin order of release 1.4, so that the parent can take either
layout without a change to its floorplan (Sagamore-PRX integration). It has
the register `CREDIT_STATUS` at 0x01C (Sagamore-PRX interface, Credit
status), which release 1.3 added to the grade by a metal-only ECO and which
release 1.5 carries from its own synthesis. The released RTL and testbench
stay those of the 1.35 GHz grade; `make src-1500` applies the two credit
status patches in `eco/` to a copy in `build/1500/src`, and `make
final-1500` builds the layout from it into `build/1500` with the grade's
constraints (`constraints/prx_1500_func.sdc`,
`constraints/prx_1500_flow.sdc`) and settings (`flow/pnr_1500.toml`).
`signoff/prx_1500.toml` signs it off under the grade's locked limits with
the patched testbench, a [frozen] table against release 1.4's DEF and a
hold goal of 10 ps.

<img src="runs/prx_1500_routed.png" width="320" alt="release 1.5 routed"> <img src="runs/prx_eco1_routed.png" width="320" alt="release 1.4 routed">

Release 1.5 (left) and release 1.4 (right), routed.

| Item | Value |
|---|---|
| Version | 1.5 |
| Commit | b988c94 (RTL of 04a7341, credit status patches, flow and configuration) |
| Layout | DEF MD5 `01b4063a1071`, 189,804 instances with fill, 825 spare cells |
| Sign-off | run 046, 2026-12-23: SIGNOFF PASS prx_1500, 29 checks, with the lock, frozen and goals checks |
| Release bars | run 048, 2026-12-23: SIGNOFF PASS prx_1500, 30 checks passed, 45 minutes with `-j 7` |
| Open | the RC fit target, 52.6% against 95% (own row in `tb/pending`); the timing model read-back at `ras0_credit`, 6.0 to 6.3 ps off flat timing against 5 ps (own row in `tb/pending`) |
| Hand-off views | `make views-1500`; read back with `make views-check-1500`: layout and slack pass (within the tolerance of sign-off), the model check misses at `ras0_credit` |

The figures come from run 046 (the whole sign-off) and the project's checks
on its layout (`make checks-1500`), unless the row names another run.

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Setup, func, SS | 667 ps, slack 0 or more | +25.2 ps (`src4_valid` to its ingress clock gate) | 046 |
| Hold, every mode and corner | 10 ps at FF in both modes, SRAM inputs included (goal) | +10.5 ps (FF, func and shift) | 046 |
| Setup, shift, SS | 10 ns | +4,432.5 ps | 046 |
| Frozen against release 1.4 | ports, pins, pin order and outline unchanged | unchanged | 046 |
| `CREDIT_STATUS` | reads as the interface guide gives it | the directed test `credit_status` passes in sign-off's bench and gate simulation | 046 |
| Output drivers | as strong as the port buffer, 120 ps or less at the pin, SS | 0 weaker (1,256 INVx8, 89 BUFx4); worst 93.1 ps (`ras2_data[25]`) | own check |
| Worst slew and load | 320 ps, 23.04 fF | 307.4 ps (`hold16033/A`), 14.3 fF | 046 |
| Throughput | 2.2 primitives per cycle or more | 2.36 | testbench `workload`, 046 |
| Placed instances | about 85,000 | 85,398, of which 825 spares | 045 |
| Utilization of the L-shaped core | within 54% to 66% after placement | 65.8% | floorplan check, 045 |
| SLVT share | 35% of instances or less | 5.1% of instances (9.4% of logic instances) | own check |
| Static IR drop, 1.67 mW per macro | 3% per rail or less | VDD 2.27%, VSS 2.29% | 046 |
| DRC and LVS | clean | pass; 0 router violations | 046 |
| Scan | 16 chains within 10%, shifting | 16 chains of 1,255 or 1,256 flops shift | own check |
| Port registers against the mean clock arrival | within 33 ps (5% of the period) | 8.9 ps | 046 |
| Technology set-up generated by script (flow item 1) | nothing edited by hand | `flow/tech/make_tech.py` | 045 |
| Global-route C within 10% of extracted, nets over 20 um (flow item 2) | 95% | 52.6% (**not met**) | own check |
| Stage margins (flow item 3), 110, 70 and 25 ps | no endpoint that meets its stage margin fails | 0 fail of 21,103, 21,324 and 21,384 that met them; tail loss 84.4, 50.6 and 10.3 ps at the 99.9th percentile | own check |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; 29 of 30 (one equivalent) and 18 of 20 | 046 |
| Equivalence with the RTL | proved | proved: 20,108 registers, 1,329 outputs, 3,504 macro inputs | 046 |
| Power on the workload at 667 ps, TT | (none) | 153.3 mW, an estimate | 046 |

The grade closes at its cause: the sources' ingress clock gates are held
beside their pins during placement (run 030), the reset synchronizer's last
stage is clocked early (runs 029 and 033), rclk's tree is delayed to gclk's
arrival for hold in shift (run 029), and repair puts SLVT where gate delay
binds (Sagamore-PRX specification, 1.5 GHz grade). Synthesis counts the clock tree
only behind the clock gates (run 028). The grade's stage margins come from
its own runs (run 031). CI runs only sign-off's lock, design and bench
checks of the grade; its flow is left out of CI, which already runs the
1.35 GHz flow.

## Release 1.4, the 1.35 GHz grade

Release 1.4 is the 1.35 GHz grade's layout of the flow (`make final`,
`build/pnr`) changed by the release ECO (`make eco1`, `build/eco1`), as
release 1.1 was. The ECO gives every output a driver as strong as the port
buffer, moves each port buffer that lies over 80 um from its pin to the pin,
inputs and outputs alike, with twice the drive for a moved output buffer's
driver, puts a port buffer at the outputs whose other driver lies that far,
routes again the constant outputs whose route winds round the SRAM columns
behind a BUFx8, moves one hold cell of the flow off the reset path to four
map entry flops, and repairs hold to 10 ps at FF in both modes, the SRAM
inputs included, and then slew and load. `signoff/prx_eco1.toml` holds the
ECO to the layout of the flow by sign-off's frozen check (ports, logic,
clock tree, pins, pin order and outline), with goals of 10 ps hold and 25 ps
setup.

| Item | Value |
|---|---|
| Version | 1.4 |
| Commit | 2da255b (RTL of 04a7341, flow and ECO) |
| Layout | DEF MD5 `f3ad922b93f8`, 191,578 instances with fill; the layout of the flow before the ECO has DEF MD5 `fbb3b961d76f` |
| Change by the ECO | 1,256 output inverters sized to INVx6, 5 constant outputs' buffers to BUFx8, 7 drivers of moved output buffers to twice their drive, 16 port buffers moved to their pins (9 inputs, 7 outputs), 1 hold cell moved, 1 port buffer and hold buffers added (591 cells); sign-off counts 4,164 nets routed again |
| Sign-off | run 049, 2026-12-23: SIGNOFF PASS prx_eco1, 29 checks, with the lock, frozen and goals checks |
| Release bars | run 050, 2026-12-23: SIGNOFF PASS prx_eco1, 30 checks passed, 45 minutes with `-j 7` |
| Open | the RC fit target, 52.9% against 95% (own row in `tb/pending`) |
| Hand-off views | `make views-eco1`; read back with `make views-check-eco1`: layout, slack and models pass (models within 2.3 ps of flat timing) |

The figures come from run 049 (the whole sign-off of release 1.4) and the
project's checks that `make checks-eco1` runs on it, unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS | 741 ps, slack 0 or more; 25 ps kept (ECO goal) | +33.0 ps (`u_window.pair_oldest[51]` to `window_limit[13]`) | 049 |
| Hold, every mode and corner | slack 0 or more; 10 ps at FF in both modes (ECO goal) | +10.5 ps (FF, func and shift) | 049 |
| Setup, shift, SS | 10 ns | +4,488.4 ps | 049 |
| Output drivers | as strong as the port buffer, 120 ps or less at the pin, SS | 0 weaker; worst 105.6 ps (`ras0_data[114]`); before the ECO 1,256 weaker and 907 over 120 ps | own check |
| Frozen against the layout of the flow | ports, logic, clock tree, pins, pin order and outline unchanged | unchanged | 049 |
| Worst slew and load | 320 ps, 23.04 fF | 273.6 ps, 14.75 fF (`hold14670/Y`) | 049 |
| Throughput | 2.2 primitives per cycle or more | 2.40 | testbench `workload`, 049 |
| Placed instances | about 85,000 | 84,108 | 043 |
| Utilization of the L-shaped core | 58% at the first synthesis; within 54% to 66% after placement | 57.8%; 65.1% | outline report and floorplan check, 043 |
| SLVT share | 35% of instances or less | 3.3% of instances (6.4% of logic instances) | own check |
| Static IR drop, 1.5 mW per macro | 3% per rail or less | VDD 2.13%, VSS 2.09% | 049 |
| DRC and LVS | clean | pass; 0 router violations | 049 |
| Scan | 16 chains within 10%, shifting | 16 chains of 1,255 or 1,256 flops shift | own check |
| Port registers against the mean clock arrival | within 37 ps (sign-off's limit) | 18.9 ps | 049 |
| Technology set-up generated by script (flow item 1) | nothing edited by hand | `flow/tech/make_tech.py` | 043 |
| Global-route C within 10% of extracted, nets over 20 um (flow item 2) | 95% | 52.9% (**not met**) | own check |
| Stage margins (flow item 3), 90, 70 and 25 ps | no endpoint that meets its stage margin fails | 0 fail of 21,391, 21,371 and 21,394 that met them; tail loss 74.2, 45.5 and 11.8 ps at the 99.9th percentile | own check |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; 29 of 30 (one equivalent) and 18 of 20 | 049 |
| Equivalence with the RTL | proved | proved: 20,107 registers, 1,329 outputs, 3,504 macro inputs | 049 |
| Power on the workload, TT | (none) | 141.9 mW, an estimate | 049 |

The RTL and the outline (side 210.06 um, L-shaped die of 33,094 um2) are
frozen; the freeze record in `runs/` lists the four RTL changes made after
it and their reasons. `MAP_PERIOD` is 8, chosen from placed counts (sizing
record in `runs/`). Figures that rest on the SRAM macros are estimates,
because the kit ships only a typical view of them.

## Earlier releases

Releases 1.0 to 1.3 carry the three defects that releases 1.4 and 1.5
mend. They are built, and their sign-off configurations run, at commit
a8f5f9d, where `make signoff` rebuilt all four at their DEF MD5s and gave
SIGNOFF PASS for each (run 042). The current tree keeps release 1.3's
metal-only ECO out of the build and CI: `tools/eco_1500.mk`,
`tools/eco_patch_synth.tcl`, `flow/eco_assign.py`, `flow/eco_splice.py`,
`flow/eco_credit_*.tcl`, `flow/eco_picture.tcl`,
`scripts/frozen_except.py`, `scripts/mutate_run.py`,
`eco/prx_credit_patch.sv`, `eco/prx_credit_patch.sdc`,
`eco/credit_ports.tsv`, `tests/cases/eco1_1500_mutants.tsv`,
`designs/prx_1500_eco1.json` and `signoff/prx_1500_eco1.toml` run at that
commit.

Release 1.4's first layout (DEF MD5 `dadb4428bb52`, runs 044 and 047) is
built by `make eco1` at commit a0bba0c. Its ECO left the flow's port
buffers where the flow placed them, put a second port buffer at the pin of
far outputs and kept the flow's hold cell on the reset path to four map
entry flops; the timing models then read `ras0_credit` up to 9.9 ps off
flat timing, and the global route tail missed the stage margin check's
99.9% rule (run 049). The ECO script in the tree replaces it.

| Release | Grade | Layout | DEF MD5 | Sign-off |
|---|---|---|---|---|
| 1.0 | 1.35 GHz | `make final` | `f9aee88f49c4` | runs 023, 042 |
| 1.1 | 1.35 GHz | `make eco1` on release 1.0 | `7d18269daa72` | runs 026, 027, 042 |
| 1.2 | 1.5 GHz | `make final-1500` | `8cd7789dc295` | runs 034, 035, 042 |
| 1.3 | 1.5 GHz | `make eco1-1500`, metal-only on release 1.2 | `fdf5f2dc059c` | runs 039, 041, 042 |

## Documents

- Sagamore-PRX specification (`doc/plan.rst`): floorplan, clocking, power,
  timing budgets, stage margins and what the RC fit compares.
- Sagamore-PRX interface (`doc/interface.rst`): ports, registers and what
  is seen at them.
- Sagamore-PRX integration (`doc/integration.rst`): the notes for chip
  integration, with the hand-off views and how they were read back.
- Sagamore-PRX layout flow (`doc/flow.rst`): how to run each stage of the
  flow, its settings and its technology set-up.
- Source side and crossbar (`doc/front.rst`), Reorder buffer
  (`doc/rob.rst`) and Register port crossing (`doc/regs.rst`): the design
  of the units and their unit tests.
- Design review (`doc/design_review.rst`): the review table.
- Protocol models (`doc/protocol_models.rst`): the protocol models and what
  they found.
- Project checks (`doc/checks.rst`): the project's own check scripts.
- Sagamore-PRX testbench (`tb/README.rst`): the testbench, its runs and the
  surviving mutants.
- Credit status patches (`eco/README.rst`): the 1.5 GHz grade's patches,
  and where release 1.3's ECO runs.
- Runs (`runs/runs.rst`): the table of runs, with a record of each run that
  decided something.
- Tools (`tools/README.rst`): the tools, their versions and which
  one runs each step.

## Building

You need the installed tools named in Tools (`tools/README.rst`), the ASAP7 platform
under `$FLOW_HOME`, and the sign-off command `signoff`. Make `build` a link
to a folder of your own (for example `ln -s /var/cache/prx-build build`), or
let make create the folder.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, mutants, coverage) on the released RTL, and the lock, design and bench checks of the 1.5 GHz grade's patched copy, beside the 1.35 GHz flow through routing and GDS, the floorplan check, sign-off's early check on the placed design, the equivalence proofs, and sign-off's macros, grid, routing and slack checks on the layout of the flow. It does not run release 1.4's ECO nor the 1.5 GHz flow; `make signoff` runs both |
| `make synth` | Netlist and cell count in `build/synth/` |
| `make place` | Floorplan and placement in `build/pnr/`, with a database after each stage |
| `make final` | Clock tree, routing, the flow's own repair on the routes, final DEF, database and GDS of the 1.35 GHz grade, before the ECO |
| `make eco1` | Release 1.4: the ECO on that layout, into `build/eco1/`, with both layouts timed |
| `make views`, `make views-eco1` | The hand-off views of the layout of the flow in `build/views/` and of release 1.4 in `build/eco1/views/`; `make views-check` and `make views-check-eco1` read them back |
| `make checks`, `make checks-eco1` | The project's own checks on the layout of the flow, and with the output driver check on release 1.4 |
| `make src-1500` | The 1.5 GHz grade's copy of the RTL and testbench with the credit status patches, in `build/1500/src` |
| `make final-1500` | Release 1.5 from synthesis to GDS in `build/1500/`; `synth-1500`, `place-1500` and the other stage targets stop earlier |
| `make views-1500` | The hand-off views of release 1.5 in `build/1500/views/`; `make views-check-1500` reads them back |
| `make checks-1500` | The project's own checks, the output driver check and the spares check on release 1.5 |
| `make signoff` | Both releases from a clean checkout: the layouts, their pictures and views one after another, the two whole sign-offs side by side, the project's own checks of each, then a summary of the four results, where only SIGNOFF PASS counts as a pass. Not run as one call for releases 1.4 and 1.5; release 1.4's whole sign-off took 34 minutes alone with `-j 10` (run 049), and release 1.5's 49 minutes with `-j 7` beside another (run 046). `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` one run at a time. `make signoff-1.4` and `signoff-1.5` run one release |
| `make signoff-eco1-release`, `make signoff-1500-release` | The release bars of release 1.4 and of release 1.5 (runs 050 and 048, 45 minutes each with `-j 7`) |
| `make bench` | The testbench runs in Verilator; `BENCH_DESIGN=designs/prx_1500.json BENCH_DIR=build/1500/bench` runs the patched testbench |
| `tests/unit/regs_run.sh`, `tests/unit/rob_run.py` | The unit testbenches of the register port and the reorder buffer (Register port crossing, Reorder buffer) |
| `make model` | The protocol models (outside CI) |

A stage reruns only when the content of its inputs changes. The stages are
described in the layout flow document (Sagamore-PRX layout flow).

## Open items

- RC fit (own check, `tb/pending`): 52.6% of the nets over 20 um on
  release 1.5 and 52.9% on release 1.4 are within 10% of extraction
  against 95% (51.4% to 53.3% on releases 1.0 to 1.3). Runs 017 and 018
  show what limits it: the router's estimate reads about 8% over
  sign-off's extraction at the median, and per-layer values cannot follow
  the coupling in the macro pin channels, on clock nets and between raster
  slices. Sign-off does not judge this row, so sign-off passes with the
  target still missed, and no release is signed off against the
  requirements.
- Timing models (own check, `tb/pending`): read back against flat timing
  with the specification's driver and loads, release 1.5's models read
  `ras0_credit` 6.0 ps (SS setup), 6.3 ps (SS hold) and 5.1 ps (FF setup)
  off flat, over the 5 ps tolerance. The model lumps the wire between the
  pin and its port buffer into one capacitance, without its resistance, and
  release 1.5's flow places that buffer 87 um from the pin (run 049 gives
  the cause). Release 1.4's ECO moves such buffers to their pins, and its
  models read every port within 2.3 ps of flat timing (run 049).
- The slot memory wrapper's unit testbench (`rob_sram_tb`) no longer
  builds, since the wrapper took `rst_n` and `test_mode` ports that the
  testbench does not declare, and the two mutants of its shift gating no
  longer match the wrapper's text; `tests/unit/rob_run.py` ends with these
  five failures. They predate releases 1.4 and 1.5 and were left as they
  are.

Weaknesses found and left as they are:

- `ack` samples `grst_n` as a data term, one flop with no reset that keeps
  its value through the reset. It is the register port's one sampler of the
  reset on `gclk`, so nothing can disagree with it, and `response` loads
  without the reset. A reset asserted within its setup window can leave it
  metastable for part of the next cycle, in which `response`'s load
  follows it; that window is that of any flop sampling an asynchronous
  edge, and its rate was not estimated.
- `reg_rdata` loads through its own clock gate, so that one latch samples
  the load that `rrst_n` clears at any phase. The reset skew testbench
  cannot tell the gate from a plain enable of the same signal, since both
  act alike without delays; that the latch alone samples the load rests on
  the design (Register port crossing, Unit tests).
- The four-state check's bad case took the asynchronous clear off
  `req_level`, which no longer leaves `reg_ack` unknown; it now takes the
  reset off `req_open`. With `req_level` powering up unknown the check
  passes, although the `gclk` side could then carry out a random access
  after `grst_n` ends, before `rrst_n` ends.
- The released testbench's guide (`tb/README.rst`, which is locked) names
  the stray-credit assertion as `prx_rob.sv:400`; it is at line 408 now.
- Release 1.5 holds 10.5 ps at FF against its 10 ps goal (run 046), as
  release 1.2 did.
- The reset synchronizer's early clock is one tree level up behind a
  BUFx2; its lead varies with the tree (runs 032 and 033). The flow's
  clock report flags a register outside 30 ps but does not stop.
- Two whole sign-offs side by side with seven jobs each, with a views
  build beside them, used 45 of the machine's 47 GB at one reading
  (runs 044 and 046, with 16 GB of swap added); four side by side in run
  040 needed 62.8 GB with swap. Without swap, keep `SIGNOFF_PARALLEL=2`.
- CI has taken 10 to 43 minutes against its aim of 30 (the CI time record
  in Runs): 10 minutes 8 seconds on a clean clone of commit b988c94 and 12
  minutes 18 seconds for commit 7dd89ea on this machine, up to 42 minutes
  46 seconds on earlier machines. The routed layout checks are its longest
  step.
- Release 1.5's workload measures 2.36 primitives per cycle where release
  1.4's gives 2.40 on the same design, since the testbench programs the
  block on `rclk` at 10 ns and counts `gclk` cycles.
- The spare flops of release 1.5 are on no scan chain, and none is on
  `rclk`.
- Synthesis maps many small functions to gates with two inputs on one net
  (14,737 of 70,556 cells of release 1.2's netlist, counted by
  `scripts/shared_inputs.py`; not counted again for releases 1.4 and 1.5),
  nearly all OA332x1, AO32x1, AO332x1 and OA331x1. Timers can differ on
  such a gate (14.0 ps against 22.8 ps on one arc of release 1.2, run 037).
- Three mutants survive the testbench on both releases, each argued
  equivalent at the ports in Sagamore-PRX testbench: the test-mode inverter
  of the `grst_n` reset select, ROB 5's SRAM clock gate held open, and the
  beat-entry load condition of source 1.
- The 1.35 GHz flow itself keeps 5 ps of hold and weak output inverters,
  which release 1.4's ECO mends on the routed layout; the layout of the
  flow alone misses both (`make checks` fails its output driver check).
- Release 1.4's output drivers stay by their registers. Only the eight
  outputs whose driver lay over 80 um from the pin got a port buffer.
- The whole sign-off of `signoff/prx.toml` (the 1.35 GHz layout before its
  ECO) was not run for this layout, and its recorded figures in
  `runs/signoff.csv` are still release 1.0's, so its release bars would
  fail their record check. CI runs only some of its checks.
- Sign-off's lock check of `signoff/prx_eco1.toml` has no limits item,
  since no locked limits file carries that name. The configuration includes
  the locked `signoff/prx.limits.toml` through the settings it shares with
  the layout of the flow.
- The stage margin check's tail reaches endpoints with over 100 ps of
  slack, so its figures are set by endpoints far from the margin (run 022).
- A change of `test_mode` reaches the asynchronous clear of the register
  request by two paths through the reset select, so it can glitch.
  `test_mode` changes only while the clocks are held.
- The parent must place its bumps on the feed lattice of the M9 straps
  (columns at x = 5 + 20k um, rows at y = 20 + 40k um).
- The routed netlist's proof of one deep gate ends without an answer
  unless it starts from reset (Tools); the proof that CI runs
  starts from reset and passes. CI proves the layout of the flow's routed
  netlist; releases 1.4 and 1.5 are proved by sign-off's `equiv` check
  (runs 049 and 046).
- `make bench` builds the testbench in Verilator in 15 to 30 minutes, most
  of it in one 17 MB C++ file. Sign-off's own build of it took minutes.
