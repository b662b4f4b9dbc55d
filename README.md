# Sagamore-PRX

Sagamore-PRX is the GPU's screen-space primitive redistribution crossbar. It
takes primitives from eight geometry engines and delivers each one, in API
order, to the raster engines that own its screen tiles: eight source ports,
an interleave-map ownership test, an 8x8 multicast crossbar with a
round-robin allocator per raster, and eight reorder buffers with 128-slot
windows on 24 register-file macros. It is one flat level, `prx`, on ASAP7,
at 741 ps (1.35 GHz) at the slow corner, in an L-shaped outline whose
north-east quadrant is left to the front end's primitive distributor. A
second speed grade, release 1.2, closes the same RTL at 667 ps (1.5 GHz) in
the same outline and pins, and release 1.3 adds a credit status register to
that grade by a metal-only ECO on its spare cells.

![prx floorplan: L outline, notch, the 24 macros in the raster slices, and the pins by side](runs/prx_overview.png)

The picture is drawn by `flow/overview.py` from the final DEF: source pins
on the west edge, raster pins on the south edge, the register port, clocks
and resets on the notch's east-facing edge, and the test pins on the north
edge of the west arm. The routed layouts are in `runs/prx_1500_routed.png`
(release 1.2), `runs/prx_eco1_routed.png` (release 1.1) and
`runs/prx_routed.png` (release 1.0), drawn by `flow/picture.tcl`, and
release 1.3's changed nets are in `runs/prx_1500_eco1_routed.png`, drawn
by `flow/eco_picture.tcl`.

## Status

Release 1.3 is signed off by sign-off: its release bars (`signoff run
signoff/prx_1500_eco1.toml --release`) gave **SIGNOFF PASS prx_1500_eco1,
30 checks passed** (run 041), with the frozen check, the 10 ps hold goal
and the 25 ps setup goal passing. `make signoff`, one call on a clean
clone of commit 7dd89ea with the lock check applied, built all four
layouts at their DEF MD5s and gave **SIGNOFF PASS** for releases 1.0, 1.1,
1.2 and 1.3 in 2 h 7 min (run 042); the project's checks then passed on
each layout but for the RC fit, the listed miss. The frozen check holds
M1 with an except list of the 83 nets on which the ECO adds or removes
VIA12 cuts on cell pins, with the reason: the check counts such a cut as
an M1 change, though its M1 enclosure lies inside the pin, and the M1 XOR
of the GDS files of releases 1.2 and 1.3 is empty (runs 038 and 041).
Until run 041 that item stood open on the pending list as a fault of the
check. CI passed on a clean clone of commit 7dd89ea in 12 min 18 s (the
CI time record in Runs).

Release 1.2 adds a 1.5 GHz grade of the same design (gclk at 667 ps),
drop-in for release 1.1. `make signoff` from a clean checkout builds and
signs off all three configurations: one call on a clean clone gave SIGNOFF
PASS for release 1.0 (`signoff/prx.toml`), release 1.1
(`signoff/prx_eco1.toml`) and release 1.2 (`signoff/prx_1500.toml`), with
releases 1.0 and 1.1 at their DEF MD5s (run 034), and release 1.2's
release bars passed (run 035). On a new build machine, run 036 repeated
the call from a clean clone of commit 253e040 with the lock check applied:
the same three DEF MD5s, SIGNOFF PASS for each configuration, and the
same figures; CI passed there in 34 minutes 39 seconds, and release 1.2's
release bars passed again with the lock check applied (run 037). No release is signed off
against the requirements, because the RC fit target is missed on all four.

Release 1.1 is the current release of the 1.35 GHz grade. It is the release 1.0 layout changed by
an ECO (`make eco1`, run 025) that gives every output a driver as strong as
the port buffer and at least 10 ps of hold at FF in both modes, the SRAM
inputs included. The RTL, constraints and flow of release 1.0 are
unchanged, and `signoff/prx_eco1.toml` holds the layout to release 1.0 by
sign-off's frozen check. The whole sign-off of release 1.1 gave
**SIGNOFF PASS prx_eco1, 29 checks passed** (run 026), and its release
bars (`signoff run --release`, run 027) gave **SIGNOFF PASS prx_eco1, 30
checks passed**, the recorded figures included.

No release is signed off against the requirements. They count a design
as signed off when one run gives SIGNOFF PASS at every level and the
project's own scripts pass on it, and the RC fit check (flow item 2) fails
on every layout: 51.4% of the nets over 20 um within 10% of extraction on
release 1.0 (run 023), 53.3% on release 1.1 (run 026), 51.6% on release
1.2 (run 034) and 51.7% on release 1.3 (run 039), against 95%, after the
three attempts of runs 012, 017 and 018. Sign-off itself passes on all
four (runs 034, 041 and 042), because it does not
judge the project's own rows in `tb/pending`. Of the other own checks, all
pass on the three layouts except the output driver check, which release
1.0 fails (the ECO of release 1.1 mends it, and release 1.2's flow sizes
the drivers itself), and the timing model read-back, which misses on
releases 1.1 and 1.2.

Sign-off is the installed command `signoff`, which the project needs and
does not contain. Only its SIGNOFF PASS counts as signed off by sign-off.

## Release 1.3, credit status

Release 1.3 is release 1.2 with one read-only register added,
`CREDIT_STATUS` at 0x01C (Sagamore-PRX interface, Credit status), made
in metal and vias alone on release 1.2's routed layout with 42 of its
spare cells: 31 patch gates and 11 tap buffers (run 038). `make
eco1-1500` builds it into `build/1500/eco1`. The RTL and testbench
changes are patches in `eco/` that make applies to a copy, so releases 1.0
to 1.2 build as before; `designs/prx_1500_eco1.json` names the copy, and
`signoff/prx_1500_eco1.toml` signs it off under the grade's limits with a
[frozen] table against release 1.2's DEF and goals of 10 ps hold and 25 ps
setup. Release 1.3 is judged by the patched testbench. The released
testbench reads 0x01C after reset and expects 0, so it fails on release
1.3 by design, and it keeps judging releases 1.0 to 1.2.

<img src="runs/prx_1500_eco1_routed.png" width="320" alt="release 1.3, changed nets"> <img src="runs/prx_1500_eco1_release_nets.png" width="320" alt="release 1.2, the same nets">

Release 1.3 with only the changed nets drawn (left), and release 1.2 with
the same nets as they were (right).

| Item | Value |
|---|---|
| Version | 1.3 |
| Commit | e44ca1f, the content that run 041 signed off, and 7dd89ea (the same design, flow and configuration, with notes) that run 042 signed off; the testbench is that of commit 71be27d |
| Layout | DEF MD5 `fdf5f2dc059c`; every cell of release 1.2 in place with its master, 42 spares connected, 89 nets routed again or extended on M2 to M5 |
| Masks that change | M2 to M5 and V1 to V4; base layers, M1, M6 to M9 and V5 to V8 are release 1.2's (frozen check, run 041, with 83 nets listed for their VIA12 cuts on M1 pins; M1 by GDS XOR, runs 038 and 041) |
| Spares | 42 used (15 NAND2, 5 NOR2, 10 INV, 1 AOI22, 11 BUFx2); 783 left, 36 of them in the register block (Sagamore-PRX integration, Release 1.3) |
| Sign-off | run 042, 2026-12-22, in `make signoff` from a clean clone: SIGNOFF PASS prx_1500_eco1, 30 checks passed; the same in the release bars of run 041 |
| Release bars | run 041, 2026-12-22: SIGNOFF PASS prx_1500_eco1, 30 checks passed, 46 minutes with `-j 6` |
| Open | the RC fit target, 51.7% against 95% (own row, run 039), and the timing model read-back at `src0_valid` as for release 1.2 (own row, run 039) |
| Hand-off views | `make views-eco1-1500`; read back against run 039: layout and slack pass (within 2.7 ps of sign-off), and the SS model misses at `src0_valid` by 7.9 ps, as release 1.2's does |

The figures come from run 041 unless the row names another run; they equal run 039's.

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Setup, func, SS | 667 ps, 25 ps kept (ECO goal) | +34.3 ps; through the patch +33.7 ps by the router's timing | 041; 038 |
| Hold, every mode and corner | 10 ps at FF in both modes (ECO goal) | +10.5 ps (FF, func and shift) | 041 |
| Setup, shift, SS | 10 ns | +4,525.3 ps | 041 |
| Frozen against release 1.2 | base layers, ports, pins, pin order, outline, M1, M6 to M9, V5 to V8 | unchanged; on M1 the check allows the 83 listed VIA12 changes, and the XOR of the GDS finds M1 unchanged (own check) | 041 |
| Cells | none added, removed, resized or moved | 0, 0, 0 and 0; 89 nets routed again or extended | 041 |
| `CREDIT_STATUS` | reads as the interface guide gives it | the directed test passes on the patched RTL and on the routed netlist, and fails on release 1.2's; every read is judged whole, also in traffic (55 reads in the directed test) | 040; bench and gatesim checks, 041 |
| Mutants of the new logic | each caught | 9 of 9 | own run, 040 |
| Equivalence with the resynthesized patched RTL | proved | proved, 20,099 of 20,099 registers | 041 |
| Slew and capacitance | 320 ps, 23.04 fF | 278.4 ps, 14.4 fF | 041 |
| Throughput | 2.2 primitives per cycle or more | 2.36 | testbench `workload`, 041 |
| Static IR drop, 1.67 mW per macro | 3% per rail or less | VDD 2.27%, VSS 2.29% | 041 |
| DRC and LVS | clean | pass; 0 router violations | 041 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; 29 of 30 (one equivalent) and 18 of 20 | 041 |
| Global-route C within 10% of extracted, nets over 20 um | 95% | 51.7% (**not met**) | own check, 039 |
| Power on the workload at 667 ps, TT | (none) | 153.4 mW, of which 115.8 mW in the macros, an estimate | 041 |

The patch joins each read data bit ahead of the response register's load,
copies the word 7 decode three times so that no x1 spare drives more than
three pins, and takes each tap out of its credit flop through a spare
buffer beside it (run 038). Only the changed nets were routed, on M2 to M5,
with every other net held as special wiring, because the router otherwise
moves neighbouring wires on every layer. Bit 7 joins at the register's data
pin instead, since its read data net has wire on M6.


## Release 1.2, the 1.5 GHz grade

Release 1.2 is the same RTL closed at 667 ps (1.5 GHz) at SS, in the
outline, pins and pin order of release 1.1, so that the parent can take
either layout without a change to its floorplan (Sagamore-PRX integration,
Release 1.2). `make final-1500` builds it into `build/1500` with the
grade's constraints (`constraints/prx_1500_func.sdc`,
`constraints/prx_1500_flow.sdc`) and settings (`flow/pnr_1500.toml`), and
`signoff/prx_1500.toml` signs it off under the grade's locked limits, with
a [frozen] table against release 1.1's DEF and a hold goal of 10 ps.

<img src="runs/prx_1500_routed.png" width="320" alt="release 1.2 routed"> <img src="runs/prx_eco1_routed.png" width="320" alt="release 1.1 routed">

Release 1.2 (left) and release 1.1 (right), routed.

| Item | Value |
|---|---|
| Version | 1.2 |
| Commit | 9c74cf4, the commit that run 034 built and signed off (the layout's flow, RTL and constraints are those of 9671ff8) |
| Layout | DEF MD5 `8cd7789dc295`, 193,827 instances with fill, 825 spare cells |
| Sign-off | run 034, 2026-12-21: SIGNOFF PASS prx_1500, 28 checks, the frozen check and the hold goal included; run 036 on a new build machine: SIGNOFF PASS prx_1500, 30 checks, the lock and record checks included |
| Release bars | run 035, 2026-12-21: SIGNOFF PASS prx_1500, 29 checks, every recorded figure within its bound; run 037 on the new build machine: SIGNOFF PASS prx_1500, 30 checks, the lock check included |
| Open | the RC fit target, 51.6% against 95%, and the timing model read-back, 7.9 ps at `src0_valid` in the SS model against 5 ps (own rows in `tb/pending`) |
| Hand-off views | `make views-1500`; read back against runs 034 and 036: layout and slack pass (within 3.5 ps of sign-off), the model check misses at SS, where the router's timer and OpenSTA time one gate differently (run 037; Sagamore-PRX integration, Reading the views back) |

The figures come from run 034, `make signoff` as one call from a clean
clone, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS | 667 ps, slack 0 or more | +33.5 ps | 034 |
| Hold, every mode and corner | 10 ps at FF in both modes, SRAM inputs included (goal) | +10.5 ps (FF, func and shift) | 034 |
| Setup, shift, SS | 10 ns | +4,521.9 ps | 034 |
| Frozen against release 1.1 | ports, pins, pin order and outline unchanged | unchanged | 034 |
| Output drivers | as strong as the port buffer, 120 ps or less at the pin, SS | 0 weaker (1,224 INVx8, 121 BUFx4); worst 104.3 ps (`ras0_valid`) | own check, 034 |
| Worst slew | 320 ps | 278.4 ps at `hold14634/A` (a BUFx2 hold cell behind an INVx1) | 034 |
| Throughput | 2.2 primitives per cycle or more | 2.36 | testbench `workload`, 034 |
| Placed instances | about 85,000 | 85,868, of which 825 spares | 033 |
| Utilization of the L-shaped core | within 54% to 66% after placement | 65.7% | floorplan check, 033 |
| SLVT share | 35% of instances or less | 5.1% of instances (9.5% of logic instances) | own check, 034 |
| Static IR drop, 1.67 mW per macro | 3% per rail or less | VDD 2.27%, VSS 2.29% | 034 |
| DRC and LVS | clean | pass; router and DRC violations 0 | 034 |
| Scan | 16 chains within 10%, shifting | 16 chains of 1,255 or 1,256 flops shift | own check, 034 |
| Port registers against the mean clock arrival | within 33 ps (5% of the period) | 8.4 ps | 034 |
| Technology set-up generated by script (flow item 1) | nothing edited by hand | `flow/tech/make_tech.py` | 034 |
| Global-route C within 10% of extracted, nets over 20 um (flow item 2) | 95% | 51.6% (**not met**) | own check, 034 |
| Stage margins (flow item 3), 110, 70 and 25 ps | no endpoint that meets its stage margin fails | 0 fail of 21,176, 21,234 and 21,390 that met 110, 70 and 25 ps; tail loss 104.1, 55.7 and 14.6 ps at the 99.9th percentile | own check, 034 |
| Equivalence with the RTL | proved | proved | 034 |
| Power on the workload at 667 ps, TT | (none) | 153.4 mW, of which 115.8 mW in the macros, an estimate (release 1.1: 141.8 mW) | 034 |

The grade closes at its cause: the sources' ingress clock gates are held
beside their pins during placement (run 030), the reset synchronizer's last
stage is clocked early (runs 029 and 033), rclk's tree is delayed to gclk's
arrival for hold in shift (run 029), and repair puts SLVT where gate delay
binds (Sagamore-PRX specification, 1.5 GHz grade). Synthesis counts the clock tree
only behind the clock gates (run 028). The grade's stage margins come from
its own runs (run 031). CI runs only sign-off's lock and design checks of
the grade; its flow is left out of CI, which already takes 30 minutes or
more, its whole aim, with the release 1.0 flow (34 minutes 39 seconds in
run 036, 29 minutes 41 seconds for commit 221cb98, 34 minutes 14 seconds
for commit 47f54b1, 42 minutes 46 seconds for commit a92555d).

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1 |
| Commit | 1c989cf (the ECO scripts, on the flow, RTL and constraints of cd78f2a; later commits change CI, records and documents only) |
| Layout | DEF MD5 `7d18269daa72`, 194,137 instances with fill, written by `make eco1` from release 1.0's layout |
| Change from 1.0 | 1,224 output inverters sized from INVx1 to INVx6, 6 port buffers at far output pins, 532 hold buffers, 4 constant outputs routed again; outline, pins, ports, logic and clock tree unchanged (frozen check) |
| Sign-off | run 026, 2026-12-21: SIGNOFF PASS prx_eco1, 29 checks, the frozen check and both ECO goals included |
| Release bars | run 027, 2026-12-21: SIGNOFF PASS prx_eco1, 30 checks, every recorded figure within its bound |
| Open | the RC fit target, 53.3% against 95%, and the timing model read-back with the input driver, up to 7.6 ps at `ras0_credit` against 5 ps (own rows in `tb/pending`) |
| Hand-off views | `make views-eco1`; read back against run 026 (Sagamore-PRX integration, Reading the views back) |

## Release 1.0

Release 1.0 is still built by `make final` and signed off by `make
signoff` (run 034).

| Item | Value |
|---|---|
| Version | 1.0 |
| Commit of the layout | cd78f2a (flow, RTL and constraints) |
| Layout | DEF MD5 `f9aee88f49c4`, 193,614 instances with fill |
| Sign-off | run 023, 2026-12-20: SIGNOFF PASS prx, 28 checks |
| Release bars | run 024, 2026-12-20: SIGNOFF PASS prx, 29 checks, every recorded figure equal to run 023's |
| Not met | the RC fit target, 51.4% against 95%; the output drive (1,224 INVx1 drivers, 409.3 ps at a pin); hold 5.1 ps against the 10 ps margin |

## Targets and results

The figures come from run 026 (the whole sign-off of the release 1.1
layout, and the project's own checks that `make signoff-1.1` runs after it)
unless the row names another run. Release 1.0's figures are in run 023.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS | 741 ps, slack 0 or more; 25 ps kept (ECO goal) | +34.8 ps | 026 |
| Hold, every mode and corner | slack 0 or more; 10 ps at FF in both modes (ECO goal) | +10.5 ps (FF, func and shift); SRAM inputs +14.6 ps, an estimate (run 025) | 026 |
| Setup, shift, SS | 10 ns | +4,444 ps | 026 |
| Output drivers | as strong as the port buffer, 120 ps or less at the pin, SS | 0 weaker; worst 100.8 ps (`ras1_data[116]`); release 1.0: 1,224 weaker, 409.3 ps | own check, 026 |
| Frozen against release 1.0 | ports, logic, clock tree, pins, pin order and outline unchanged | unchanged; 538 cells added, 1,224 resized, 0 removed | 026 |
| Throughput | 2.2 primitives per cycle or more | 2.40 | testbench `workload`, 026 |
| Placed instances | about 85,000 | 85,184 (release 1.0's placement) | 023 |
| Utilization of the L-shaped core | 58% at the first synthesis | 57.9% (62.6% with scan flops) | outline report, 023 |
| SLVT share | 35% of instances or less | 3.3% of instances (6.3% of logic instances) | own check, 026 |
| Static IR drop | 3% per rail or less | VDD 2.13%, VSS 2.08% | 026 |
| DRC and LVS | clean | pass | 026 |
| Scan | 16 chains within 10%, shifting | 16 chains of 1,255 or 1,256 flops, all shift a known pattern, no macro access in shift | own check, 026 |
| Port registers against the mean clock arrival | within 37 ps (sign-off's limit) | 17.7 ps (SS), 12.2 ps (FF) | 026 |
| Technology set-up generated by script (flow item 1) | nothing edited by hand | `flow/tech/make_tech.py` writes it in every build | 026 |
| Global-route C within 10% of extracted, nets over 20 um (flow item 2) | 95% | 53.3% (**not met**; 51.4% on release 1.0) | own check, 026; attempts in runs 012, 017, 018 |
| Stage margins (flow item 3) | no endpoint that meets its stage margin fails | 0 fail of 21,381, 21,364 and 21,385 that met 90, 70 and 25 ps; 99.9% of each stage's tail within its margin | own check, 026 |
| Coverage of lines and branches | 90% | 100% and 100% | 026 |
| Mutants | 85% of 30 and 70% of 20 | 29 of 30 and 18 of 20 | 026 |
| Equivalence with the RTL | proved | proved: 20,101 registers, 1,329 outputs, 3,504 macro inputs | 026 |
| Power on the workload, TT | (none) | 141.8 mW, of which 107.5 mW in the macros, an estimate | 026 |

The RTL and the outline (side 210.06 um, L-shaped die of 33,094 um2) are
frozen; the freeze record in `runs/` lists the two RTL changes made after
it and their reasons. `MAP_PERIOD` is 8, chosen from placed counts (sizing
record in `runs/`). Figures that rest on the SRAM macros are estimates,
because the kit ships only a typical view of them.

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
  of the units.
- Design review (`doc/design_review.rst`): the review table.
- Protocol models (`doc/protocol_models.rst`): the protocol models and what
  they found.
- Project checks (`doc/checks.rst`): the project's own check scripts.
- Sagamore-PRX testbench (`tb/README.rst`): the testbench, its runs and the
  surviving mutants.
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
| `make ci` | The test command: sign-off's function checks (lock, design, bench, mutants, coverage), the lock and design checks of release 1.2 and the lock, design and bench checks of release 1.3, beside the flow through routing and GDS, the floorplan check, sign-off's early check on the placed design, the equivalence proofs, and sign-off's macros, grid, routing and slack checks on the release 1.0 layout. It does not run the release 1.1 ECO, which took it from 29 to 38 minutes (the CI time record in Runs), nor the flow of release 1.2, which would add about 15 minutes of layout and 20 of layout checks; `make signoff` runs both |
| `make synth` | Netlist and cell count in `build/synth/` |
| `make place` | Floorplan and placement in `build/pnr/`, with a database after each stage |
| `make final` | Clock tree, routing, the flow's own repair on the routes, final DEF, database and GDS of release 1.0 |
| `make eco1` | Release 1.1: the ECO on release 1.0's layout, into `build/eco1/`, with both layouts timed |
| `make views` | The hand-off views of release 1.0 in `build/views/`; `make views-check` reads them back |
| `make views-eco1` | The hand-off views of release 1.1 in `build/eco1/views/`; `make views-check-eco1` reads them back |
| `make checks` | The project's own checks on the release 1.0 layout |
| `make checks-eco1` | The project's own checks and the output driver check on the release 1.1 layout |
| `make final-1500` | Release 1.2, the 1.5 GHz grade, from synthesis to GDS in `build/1500/`; `synth-1500`, `place-1500` and the other stage targets stop earlier |
| `make views-1500` | The hand-off views of release 1.2 in `build/1500/views/`; `make views-check-1500` reads them back |
| `make checks-1500` | The project's own checks, the output driver check and the spares check on the release 1.2 layout |
| `make eco1-1500` | Release 1.3: the patched copy in `build/1500/eco1/src`, the reference synthesis, the patch on the spare masters, the spare assignment, the connections, the routing of the changed nets and the layout with its GDS, one database a stage, in `build/1500/eco1/`. `make eco1-1500-timing`, `eco1-1500-masks`, `picture-eco1-1500` and `eco1-1500-mutants` time it, compare its M1 mask, draw it and run the mutants of its new logic |
| `make bench-eco1-1500` | The patched testbench on the patched RTL; `make bench-netlist BENCH_DESIGN=designs/prx_1500_eco1.json BENCH_NETLIST=...` runs it on a netlist |
| `make views-eco1-1500` | The hand-off views of release 1.3 in `build/1500/eco1/views/`; `make views-check-eco1-1500` reads them back |
| `make checks-eco1-1500` | The project's own checks, the output driver check and the spares check on release 1.3 |
| `make signoff` | All four configurations from a clean checkout: the four layouts, their pictures and views one after another, the whole sign-offs side by side (three at a time), the project's own checks of each, then a summary of the eight results, where only SIGNOFF PASS counts as a pass (189 minutes for three configurations in run 034, 194 in run 036; 272 minutes for four in run 040 with `SIGNOFF_PARALLEL=4 ROUTE_SIGNOFF_JOBS=3` and 24 GB of swap, before release 1.3's except list; 127 minutes for four in run 042 with `SIGNOFF_PARALLEL=2 ROUTE_SIGNOFF_JOBS=7` on a faster machine, every configuration SIGNOFF PASS). `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` one run at a time, and `SIGNOFF_RECORD_1500=--record` records release 1.2 alone. `make signoff-1.0`, `signoff-1.1`, `signoff-1.2` and `signoff-1.3` run one configuration |
| `make signoff-1500-release` | The release bars of release 1.2 |
| `make signoff-release` | The release bars of release 1.0 |
| `make signoff-eco1-release` | The release bars of release 1.1 |
| `make signoff-eco1-1500-release` | The release bars of release 1.3 |
| `make bench` | The testbench runs in Verilator |
| `make model` | The protocol models (outside CI) |

A stage reruns only when the content of its inputs changes. The stages are
described in the layout flow document (Sagamore-PRX layout flow).

## Open items

- RC fit (own check, `tb/pending`): 53.3% of the nets over 20 um on
  the release 1.1 layout (51.4% on release 1.0, 51.6% on release 1.2,
  51.7% on release 1.3 with release 1.2's global routes) are
  within 10% of extraction against 95%. Runs 017 and 018 show what limits it: the
  router's estimate reads about 8% over sign-off's extraction at the
  median, and per-layer values cannot follow the coupling in the macro pin
  channels, on clock nets and between raster slices. Sign-off does not
  judge this row, so the release bars pass (runs 024 and 027) with the
  target still missed, and neither release is signed off against the
  requirements.

- Timing models (own check, `tb/pending`): read back against flat timing
  with the specification's driver and loads, release 1.2's SS model reads
  hold at `src0_valid` 7.9 ps more pessimistic than flat (run 034), and
  release 1.1's models read hold at `ras0_credit` 5.4 ps (FF) and 7.2 ps
  (SS) more optimistic and its setup 6.0 and 7.6 ps more pessimistic, over
  the 5 ps tolerance (run 037). Release 1.1's model lumps the wire
  between a south-edge pin and its port buffer into one capacitance.
  Release 1.2's model is written in the router's timer, which reads
  `src0_valid`'s hold 8.4 ps worse than OpenSTA does, because it times an
  AO32x1 whose A2 and A3 share one net 14.0 ps from A2 where OpenSTA gives
  22.8 ps (run 037); the model agrees with the router's flat timing within
  0.5 ps. The integration notes list the inputs to time flat.

Weaknesses found and left as they are:

- Release 1.3's frozen check passes M1 with 83 nets in its except list
  (run 041): the ECO adds or removes 237 VIA12 cuts on cell pins on them,
  which the check counts as M1 changes. The list lets any change of those
  nets on a frozen layer pass with a note, so on those nets M1 rests on
  the project's GDS XOR (`make eco1-1500-masks`, empty in runs 038 and
  041), and M6 to M9 and V5 to V8 on the notes of each run, which show an
  allowance on M1 alone. `make frozen-except-eco1-1500` writes the list
  from the DEF files; sign-off fails a listed name that matches no change
  (seen with six such names in run 041).
- A tap one `gclk` edge late, the bit taken from a flop behind the
  credit check, passes the patched bench (a probe, run 040). A read may
  return the value of any `gclk` edge between its request and its
  acknowledge, and the RTL samples two or more edges after the request,
  so the late value is always one that the interface guide allows. Only a
  check inside the block could tell it; the bench judges at the pins.
- eqcheck did not decide release 1.3's routed netlist against the patched
  RTL (exit 2 after 957 s, and after 2,475 s from reset, with nine compare
  points of the response register open), so the project has no proof of
  its own there. Sign-off's equivalence check proves it (runs 039 and 041).
- Synthesis of the patch takes its arrivals from `eco/prx_credit_patch.sdc`,
  where the word 7 decode is given 480 ps against its 263 ps so that the
  decode lands next to the outputs. That figure steers the structure and is
  no timing of the block (run 038).
- The project's `make bench` target for the patched bench, Verilator with
  two compile jobs, had not finished its C++ compile after 100 minutes,
  while sign-off's own Verilator build of the same bench took minutes
  (run 039). Whether the released bench builds as slowly there was not
  measured.
- Release 1.2 holds 10.5 ps at FF against its 10 ps goal (run 034). The
  routed ECO aims at 11.5 ps by the router's extraction, and sign-off's
  extraction reads about 1 ps less.
- The reset synchronizer's early clock is one tree level up behind a
  BUFx2. Its lead varies with the tree: 35.2 ps without the buffer on run
  032, over sign-off's 33 ps window, and 6.5 ps with it on run 033. The
  flow's clock report flags a register outside 30 ps but does not stop.
- The three sign-offs of `make signoff` side by side needed about 56 GB
  (runs 034 and 036 added 16 GB of swap on the 48 GB machine, and up to
  9 GB of it was in use), and four side by side with three jobs each
  62.8 GB (run 040, with 24 GB of swap). Two side by side with seven
  jobs each needed up to 45.6 GB and 123 MB of swap (run 042). Without
  swap, set `SIGNOFF_PARALLEL=2`.
- CI takes 12 to 43 minutes against its aim of 30 (12 minutes 18
  seconds on a clean clone of commit 7dd89ea in run 042, on a new machine
  where every step took about half its earlier time; 25 minutes 6 seconds
  on a clean clone of commit 0018d95 in run 040, 34 minutes 39 seconds
  in run 036, 29 minutes 41 seconds for commit 221cb98, 34 minutes 14
  seconds for commit 47f54b1, 42 minutes 46 seconds for commit a92555d);
  the routed layout checks are its longest step. The last three commits
  differ only in the README and the tools' notes, so the spread of 13
  minutes comes from the machine that runs CI, whose load is not on record (the CI time record in
  Runs, Landed commits).
- Release 1.2's workload measures 2.36 primitives per cycle where release
  1.1's gives 2.40 on the same RTL, since the bench programs the block on
  rclk at 10 ns and counts gclk cycles.
- The spare flops of release 1.2 are on no scan chain, and none is on
  rclk.
- Synthesis maps 14,737 of the 70,556 standard cells of release 1.2's
  netlist (14,329 of 70,921 in releases 1.0 and 1.1) to gates with two
  inputs on one net, as `scripts/shared_inputs.py` counts them, nearly all
  OA332x1, AO32x1, AO332x1 and OA331x1 standing in for smaller functions
  whose x1 cells are missing once the fractional drive strengths are
  barred. The library's arcs hold the other inputs still while one
  switches, so timers can differ on such a gate: at the AO32x1 on
  `src0_valid`'s hold path the router's timer gives 14.0 ps and OpenSTA
  22.8 ps at SS (run 037). The flow repairs with the router's timer,
  which reads that arc faster, the safe side for hold; which timer is
  nearer the silicon was not studied. The netlists were left as they are,
  since a new mapping would change all three layouts.

- Three mutants survive the bench, each argued equivalent at the ports in
  Sagamore-PRX testbench: the test-mode inverter of the `grst_n` reset select, ROB
  5's SRAM clock gate held open, and the beat-entry load condition of
  source 1.
- The flow itself still keeps 5 ps of hold and the kept INVx1 output
  drivers, so release 1.0 holds 5.1 ps at FF and 409.3 ps at an output pin
  (run 023). A hold margin of 10 ps in the flow cost 2,272 instances and
  still missed at global route (run 022). Release 1.1 mends both by ECO on
  the routed layout (run 025), and the flow was left as it is so that
  `make final` still builds release 1.0.
- In release 1.1 the worst slew in the block is an ECO hold buffer
  (HB1xp67) driving 14.7 fF at 273 ps, against 320 ps (run 026). The ECO
  runs no slew repair after hold repair.
- Release 1.1's output drivers stay by their registers, a median 46.7 um
  from the pin. Only the six over 80 um got a port buffer at the pin, since
  the rows at the south pins had no room for more (run 025).
- The timing models are now written from constraints with the
  specification's BUFx4 on every data input, from the corner's own
  library. The model writer leaves drivers out of its arcs, so the models
  are unchanged, but the session that writes them reads hold as sign-off
  does (10.5 ps at FF on release 1.1, where 4.9 ps at `scan_in[7]` came
  from the missing driver).
- Sign-off's lock check of `signoff/prx_eco1.toml` has no limits item, since
  no locked limits file carries that name. The configuration includes the
  locked `signoff/prx.limits.toml` through the settings it shares with
  release 1.0 (run 026).
- The stage margin check's tail reaches up to about 210 ps of placement
  slack, so its placement figure is set by endpoints that keep over 100 ps
  at sign-off, not by endpoints near the margin (run 022).
- A change of `test_mode` reaches the asynchronous clear of the register
  request by two paths through the reset select, so it can glitch.
  `test_mode` changes only while the clocks are held.
- The SS timing model of an earlier layout read `src0_valid` hold 5.5 ps
  more pessimistic than flat timing; on the release layouts every arc is
  within 0.5 ps.
- The parent must place its bumps on the feed lattice of the M9 straps
  (columns at x = 5 + 20k um, rows at y = 20 + 40k um).
- The routed netlist's proof of one deep gate ends without an answer
  unless it starts from reset (Tools); the proof that CI runs
  starts from reset and passes. CI proves release 1.0's routed netlist;
  release 1.1's is proved by sign-off's `equiv` check (run 026).
- `make bench` builds the testbench in Verilator in 15 to 30 minutes, most
  of it in one 17 MB C++ file. Sign-off's own build of it took under six
  minutes in CI.
