# Sagamore-PRX

Sagamore-PRX is the GPU's screen-space primitive redistribution crossbar. It
takes primitives from eight geometry engines and delivers each one, in API
order, to the raster engines that own its screen tiles: eight source ports,
an interleave-map ownership test, an 8x8 multicast crossbar with a
round-robin allocator per raster, and eight reorder buffers with 128-slot
windows on 24 register-file macros. It is one flat level, `prx`, on ASAP7,
at 741 ps (1.35 GHz) at the slow corner, in an L-shaped outline whose
north-east quadrant is left to the front end's primitive distributor.

![prx floorplan: L outline, notch, the 24 macros in the raster slices, and the pins by side](runs/prx_overview.png)

The picture is drawn by `flow/overview.py` from the final DEF: source pins
on the west edge, raster pins on the south edge, the register port, clocks
and resets on the notch's east-facing edge, and the test pins on the north
edge of the west arm. The routed layouts are in `runs/prx_eco1_routed.png`
(release 1.1) and `runs/prx_routed.png` (release 1.0), drawn by
`flow/picture.tcl`.

## Status

Release 1.1 is the current release. It is the release 1.0 layout changed by
an ECO (`make eco1`, run 025) that gives every output a driver as strong as
the port buffer and at least 10 ps of hold at FF in both modes, the SRAM
inputs included. The RTL, constraints and flow of release 1.0 are
unchanged, and `make signoff` from a clean checkout builds both layouts
and signs off both configurations: release 1.0 with `signoff/prx.toml` and
release 1.1 with `signoff/prx_eco1.toml`, which holds the layout to release
1.0 by sign-off's frozen check. The whole sign-off of release 1.1 gave
**SIGNOFF PASS prx_eco1, 29 checks passed** (run 026), and its release
bars (`signoff run --release`, run 027) gave **SIGNOFF PASS prx_eco1, 30
checks passed**, the recorded figures included.

Neither release is signed off against the requirements. They count a design
as signed off when one run gives SIGNOFF PASS at every level and the
project's own scripts pass on it, and the RC fit check (flow item 2) fails
on both layouts: 51.4% of the nets over 20 um within 10% of extraction on
release 1.0 (run 023) and 53.3% on release 1.1 (run 026), against 95%,
after the three attempts of runs 012, 017 and 018. Sign-off itself passes
on both (runs 023 and 026), because it does not judge the project's own
row in `tb/pending`. Of the other own checks, all pass on both
layouts except the output driver check, which release 1.0 fails; that is
what the ECO mends.

Sign-off is the installed command `signoff`, which the project needs and
does not contain. Only its SIGNOFF PASS counts as signed off by sign-off.

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1 |
| Commit | 1c989cf (the ECO scripts, on the flow, RTL and constraints of cd78f2a; later commits change CI, records and documents only) |
| Layout | DEF MD5 `7d18269daa72`, 194,137 instances with fill, written by `make eco1` from release 1.0's layout |
| Change from 1.0 | 1,224 output inverters sized from INVx1 to INVx6, 6 port buffers at far output pins, 532 hold buffers, 4 constant outputs routed again; outline, pins, ports, logic and clock tree unchanged (frozen check) |
| Sign-off | run 026, 2026-12-21: SIGNOFF PASS prx_eco1, 29 checks, the frozen check and both ECO goals included |
| Release bars | run 027, 2026-12-21: SIGNOFF PASS prx_eco1, 30 checks, every recorded figure within its bound |
| Open | the RC fit target, 53.3% against 95% (own row in `tb/pending`) |
| Hand-off views | `make views-eco1`; read back against run 026 (`doc/integration.rst`) |

## Release 1.0

Release 1.0 is still built by `make final` and signed off by the first half
of `make signoff`.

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

- `doc/plan.rst`: the specification, with floorplan, clocking, power, timing
  budgets, stage margins and what the RC fit compares.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: the notes for chip integration, with the hand-off
  views and how they were read back.
- `doc/flow.rst`: how to run each stage of the flow, its settings and its
  technology set-up.
- `doc/front.rst`, `doc/rob.rst`, `doc/regs.rst`: the design of the units.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they found.
- `doc/checks.rst`: the project's own check scripts.
- `tb/README.rst`: the testbench, its runs and the surviving mutants.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Building

You need the installed tools named in `tools/README.rst`, the ASAP7 platform
under `$FLOW_HOME`, and the sign-off command `signoff`. Make `build` a link
to a folder of your own (for example `ln -s /var/cache/prx-build build`), or
let make create the folder.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, mutants, coverage) beside the flow through routing and GDS, the floorplan check, sign-off's early check on the placed design, the equivalence proofs, and sign-off's macros, grid, routing and slack checks on the release 1.0 layout. It does not run the release 1.1 ECO, which took it from 29 to 38 minutes (`runs/ci-time.rst`); `make signoff` runs it |
| `make synth` | Netlist and cell count in `build/synth/` |
| `make place` | Floorplan and placement in `build/pnr/`, with a database after each stage |
| `make final` | Clock tree, routing, the flow's own repair on the routes, final DEF, database and GDS of release 1.0 |
| `make eco1` | Release 1.1: the ECO on release 1.0's layout, into `build/eco1/`, with both layouts timed |
| `make views` | The hand-off views of release 1.0 in `build/views/`; `make views-check` reads them back |
| `make views-eco1` | The hand-off views of release 1.1 in `build/eco1/views/`; `make views-check-eco1` reads them back |
| `make checks` | The project's own checks on the release 1.0 layout |
| `make checks-eco1` | The project's own checks and the output driver check on the release 1.1 layout |
| `make signoff` | Both releases from a clean checkout: GDS and views, the whole sign-off and the project's own checks of each, then a summary of the four results; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. `make signoff-1.0` and `make signoff-1.1` run one half |
| `make signoff-release` | The release bars of release 1.0 |
| `make signoff-eco1-release` | The release bars of release 1.1 |
| `make bench` | The testbench runs in Verilator |
| `make model` | The protocol models (outside CI) |

A stage reruns only when the content of its inputs changes. The stages are
described in `doc/flow.rst`.

## Open items

- RC fit (own check, `tb/pending`): 53.3% of the nets over 20 um on
  the release 1.1 layout (51.4% on release 1.0) are within 10% of
  extraction against 95%. Runs 017 and 018 show what limits it: the
  router's estimate reads about 8% over sign-off's extraction at the
  median, and per-layer values cannot follow the coupling in the macro pin
  channels, on clock nets and between raster slices. Sign-off does not
  judge this row, so the release bars pass (runs 024 and 027) with the
  target still missed, and neither release is signed off against the
  requirements.

Weaknesses found and left as they are:

- Three mutants survive the bench, each argued equivalent at the ports in
  `tb/README.rst`: the test-mode inverter of the `grst_n` reset select, ROB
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
- Hold from `scan_in[7]` reads 4.9 ps at FF in the session that writes the
  timing model, which has no driving cell on the inputs. With the
  specification's BUFx4 driving the input it is over 10 ps.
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
  unless it starts from reset (`tools/README.rst`); the proof that CI runs
  starts from reset and passes. CI proves release 1.0's routed netlist;
  release 1.1's is proved by sign-off's `equiv` check (run 026).
- `make bench` builds the testbench in Verilator in 15 to 30 minutes, most
  of it in one 17 MB C++ file. Sign-off's own build of it took under six
  minutes in CI.
