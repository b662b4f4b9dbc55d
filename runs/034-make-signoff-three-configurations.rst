make signoff as one call: releases 1.0, 1.1 and 1.2
===================================================

``make signoff SIGNOFF_RECORD_1500=--record`` ran as one call on a clean
clone of commit 6c9e014, with ``HOME`` unset, on 2026-12-21 from 06:43 to
09:52 (189 minutes). At 06:52, while the release 1.0 flow was routing and before any
step of the 1.5 GHz grade had started, commit 9c74cf4 was pulled into the
clone: it gives the grade's output driver check release 1.0's layout as its
bad case, where the check had taken the grade's own layout (see below). It
changes nothing else. The call built the three layouts one after another,
ran the three whole sign-offs side by side with four jobs each, recorded the
grade's figures in ``runs/signoff.csv``, and then ran the project's checks
of each configuration.

.. list-table:: Layouts built by the call
   :header-rows: 1

   * - Configuration
     - DEF MD5
     - Done
   * - Release 1.0 (``make final``)
     - ``f9aee88f49c4``, as runs 023 and 026
     - 06:52, synthesized netlist ``e7d5ecf3c206``
   * - Release 1.1 (``make eco1``)
     - ``7d18269daa72``, as runs 025 and 026
     - 06:58
   * - Release 1.2 (``make final-1500``)
     - ``8cd7789dc295``, as run 033
     - 07:13, views and floorplan check at 07:17

The three sign-offs ran from 07:17 to 09:27. Side by side they needed more
than the machine's 48 GB: a swap file of 16 GB was added at 07:34, and up
to 10.3 GB of it was used. Each configuration's sign-off took 2 hours
10 minutes, where one alone took 98 minutes (run 027).

::

  SIGNOFF PASS prx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_1500: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone has no locked limits beside it, so sign-off's lock check was not
applicable there. In the working tree ``signoff lock`` passes with 8 locked
files. The record check of release 1.2 wrote its 17 figures, which this
commit adds to ``runs/signoff.csv``. Releases 1.0 and 1.1 passed their
record checks against the committed figures.

Release 1.2's sign-off
----------------------

::

  PASS  placement    4 of 4      PASS  bench       16 of 16
  PASS  design      14 of 14     PASS  power        4 of 4
  PASS  size         2 of 2      PASS  parasitics   3 of 3
  PASS  grid         7 of 7      PASS  electrical  13 of 13
  PASS  structure    7 of 7      PASS  slack       45 of 45
  PASS  frozen       4 of 4      PASS  corners     11 of 11
  PASS  lvs          7 of 7      PASS  routing      6 of 6
  PASS  crossings    8 of 8      PASS  ir           2 of 2
  PASS  macros       7 of 7      PASS  gatesim     24 of 24
  PASS  equiv        6 of 6      PASS  drc          3 of 3
  PASS  coverage     3 of 3      PASS  exceptions   3 of 3
  PASS  rtl          6 of 6      PASS  clocks      16 of 16
  PASS  constrained 19 of 19     PASS  sdc         21 of 21
  PASS  mutants      2 of 2      PASS  goals        4 of 4
  figures: bench_primitives_per_cycle=2.36 bench_cycles=2180 synth_cells=70558
    die_area_um2=44125 core_area_um2=42329 cell_area_um2=15395
    wire_length_um=9.4433e+05 power_mw=153.41 period_ns=0.667
    setup_slack_ns=0.033489 hold_slack_ns=0.010524

The frozen check held the ports, pins, pin order and outline to release
1.1's DEF. The goals check held hold at 10.524 ps (at least 10 ps), with
the specification's throughput and die area.

.. list-table:: Release 1.1 (run 026) and release 1.2 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Period of gclk
     - 741 ps
     - 667 ps
   * - Setup slack, func SS
     - +34.8 ps
     - +33.5 ps
   * - Hold slack at FF, func and shift
     - +10.5 ps
     - +10.5 ps
   * - Hold slack at SS and TT
     - +21.8 ps, +15.3 ps
     - +23.1 ps, +15.0 ps
   * - Setup slack, shift SS
     - +4,444 ps
     - +4,521.9 ps
   * - Worst slew against 320 ps, SS
     - 273 ps (an ECO hold buffer)
     - 278.4 ps at ``hold14634/A``, a BUFx2 hold cell behind an INVx1
   * - Port registers against the mean arrival
     - 17.7 ps
     - 8.4 ps
   * - gclk latency at the registers, SS
     - 250.7 ps
     - 261.5 ps
   * - Clock pin slew
     - 39.8 ps
     - 41.3 ps
   * - Cell area
     - 15,141.5 um2
     - 15,394.9 um2
   * - Wire length
     - 945,333 um
     - 944,329 um
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS
     - 2.13%, 2.08%
     - 2.27%, 2.29% (1.67 mW a macro)
   * - Power on the workload, TT
     - 141.8 mW, 107.5 mW in the macros, leakage 3.3 mW
     - 153.4 mW, 115.8 mW in the macros, leakage 3.3 mW
   * - Throughput, workload
     - 2.40 primitives per cycle
     - 2.36 primitives per cycle
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The workload's throughput is measured in gclk cycles, and its register
programming runs on rclk at 10 ns, so it changes slightly with gclk's
period. The same three mutants survive as in release 1.1.

The project's checks
--------------------

``make checks-1500 CHECKS_STRICT=1`` in the call, on release 1.2::

  fourstate PASS        stage-margins PASS
  slvt-share PASS       ir-summary PASS
  scan-shift PASS       output-drivers PASS
  rc-fit FAIL           spares PASS

- ``stage-margins`` passes at every stage: the 99.9th percentile of the
  tail's loss is 104.1, 55.7 and 14.6 ps against margins of 110, 70 and
  25 ps, and no endpoint that met a margin fails (sign-off's worst
  +33.5 ps).
- ``output-drivers``: 1,345 outputs, none over 120 ps, the worst 104.3 ps
  at ``ras0_valid`` (its port buffer), 1,224 INVx8 and 121 BUFx4, none
  weaker than the port buffer. Its bad case, release 1.0, failed.
- ``spares``: 825 free spares (150 NAND2, NOR2 and INV, 75 of each other
  kind) with 150 tie cells, no fault.
- ``slvt-share``: 9.5% of the logic instances (5.1% of all).
- ``ir-summary``: 15.89 mV (2.27%) on VDD at ``u_rob1.u_attr_lo.u_sram``,
  16.03 mV (2.29%) on VSS.
- ``scan-shift``: all 16 chains shift, no macro enable in shift.
- ``rc-fit``: 7,090 of 13,736 nets over 20 um within 10% of extraction
  (51.62%) against 95%, the one listed miss, as on releases 1.0 and 1.1.

The checks of releases 1.0 and 1.1 gave what runs 023 and 026 gave, with
only the RC fit failing. ``make signoff`` then failed as it must while the
RC fit misses, and its summary printed each step's whole output, since the
status files took it. The verdict of each step was the last line of its
file::

  release-1.0  pass     checks-1.0  fail
  release-1.1  pass     checks-1.1  fail
  release-1.2  pass     checks-1.2  fail

Commit dc0866b writes only the verdict into each status file. That fix was
not run in a whole ``make signoff``.

The grade's views, read back in the working tree on the same DEF against
this run's report (``make -k views-check-1500``, 5 minutes on 2 threads):
the abstract and GDS pass (2,709 pins on the DEF's layer and place, the L
outline, bump ports on all 43 feed points), the slack of the delivered
netlist, SPEF and SDC is within 3.5 ps of sign-off in both modes at SS, TT
and FF, and the FF model is within 3.6 ps of flat timing on 30 arcs. The SS
model reads hold at ``src0_valid`` 7.9 ps more pessimistic than flat, over
the 5 ps tolerance, so the model check fails. That miss is listed in
``tb/pending``.

The grade's output driver check first took the grade's own layout as its
bad case, since the bad case followed the layout folder of the make that
ran it, and the grade's DEF with release 1.0's parasitics failed for the
wrong reason (1,288 ports not judged). Commit 9c74cf4 names release 1.0's
layout and parasitics.
