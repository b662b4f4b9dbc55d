Sign-off of release 1.1
=======================

This is the whole sign-off of the release 1.1 layout. ``make signoff-1.1
SIGNOFF_RECORD=--record ROUTE_SIGNOFF_JOBS=6`` ran on a clean clone of
commit 1c989cf on 2026-12-21. From committed files it synthesized the RTL,
built the release 1.0 layout (the same DEF as run 023, MD5
``f9aee88f49c4``), ran the ECO of run 025 on it (the same DEF as run 025,
MD5 ``7d18269daa72``), drew it, built its views, ran the whole sign-off of
``signoff/prx_eco1.toml`` with six jobs and then the project's checks on
the ECO layout (``make checks-eco1 CHECKS_STRICT=1``). It took 134
minutes, of which the sign-off took 104, while a CI run and the read-back
of the views shared the machine for part of it.

::

  PASS  lock          1 of 1      PASS  coverage      3 of 3
  PASS  placement     4 of 4      PASS  bench        16 of 16
  PASS  size          2 of 2      PASS  equiv         6 of 6
  PASS  design       14 of 14     PASS  power         4 of 4
  PASS  grid          7 of 7      PASS  ir            2 of 2
  PASS  structure     7 of 7      PASS  routing       6 of 6
  PASS  frozen        6 of 6      PASS  gatesim      24 of 24
  PASS  lvs           7 of 7      PASS  drc           3 of 3
  PASS  crossings     8 of 8      PASS  mutants       2 of 2
  PASS  macros        7 of 7      PASS  exceptions    3 of 3
  PASS  rtl           6 of 6      PASS  clocks       16 of 16
  PASS  electrical   13 of 13     PASS  constrained  19 of 19
  PASS  parasitics    3 of 3      PASS  sdc          21 of 21
  PASS  slack        45 of 45     PASS  goals         5 of 5
  PASS  corners      11 of 11
  N/A   record  (17 figures written to runs/signoff.csv)
  figures: bench_primitives_per_cycle=2.4 synth_cells=70923
    die_area_um2=44125 core_area_um2=42329 cell_area_um2=15142
    wire_length_um=9.4533e+05 power_mw=141.81 period_ns=0.741
    setup_slack_ns=0.034772 hold_slack_ns=0.010518
  SIGNOFF PASS prx_eco1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The ``goals`` check holds the configuration's own goals with the
specification's: hold 0.010518 ns (at least 0.010) and setup 0.034772 ns
(at least 0.025). The ``lock`` check has one item where release 1.0's has
two, since no locked limits file carries the name ``prx_eco1``. The
configuration includes ``signoff/prx.limits.toml`` through the settings
that it shares with release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 023)
     - Release 1.1 (this run)
   * - Setup slack, func SS
     - +34.8 ps
     - +34.8 ps
   * - Hold slack at FF, func and shift
     - +5.1 ps, +5.1 ps
     - +10.5 ps, +10.5 ps
   * - Hold slack at SS and TT
     - +19.4 ps, +9.5 ps
     - +21.8 ps, +15.3 ps
   * - Least output hold at FF (budget 0)
     - +44.5 ps
     - +30.6 ps (``ras0_data[65]``)
   * - Worst slew against 320 ps, SS
     - 306 ps (``ras7_data[67]``, a kept INVx1)
     - 273 ps (``hold15195``, an ECO hold buffer driving 14.7 fF)
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 538, 0, 1,224, 1,153; 4,122
   * - Cell area
     - 15,020.7 um2
     - 15,141.5 um2
   * - Wire length
     - 941,480 um
     - 945,333 um
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS
     - 2.13%, 2.08%
     - 2.13%, 2.08%
   * - Port register skew against the mean arrival, gclk (limit 37 ps)
     - 17.6 ps (SS), 12.1 ps (FF)
     - 17.7 ps (SS), 12.2 ps (FF)
   * - Power on the workload, TT
     - 141.2 mW
     - 141.8 mW, 107.5 mW of it in the macros
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Equivalence with the synthesized netlist
     - proved
     - 20,101 registers, 1,329 outputs, 3,504 macro inputs proved

The project's own checks on the ECO layout::

  fourstate PASS        rc-fit FAIL
  slvt-share PASS       stage-margins PASS
  scan-shift PASS       ir-summary PASS
  output-drivers PASS

``output-drivers`` gives 1,345 outputs judged, none over 120 ps, the worst
100.8 ps at ``ras1_data[116]`` (INVx6, 56 um from its pin), and no driver
weaker than the port buffer: 1,223 INVx6, 114 BUFx4 and 8 INVx4. Its bad
case, the release 1.0 layout, failed as it must with 1,230 outputs over
120 ps (409.3 ps at ``ras0_side[28]``) and 1,224 INVx1 drivers.

``rc-fit`` gives 7,070 of 13,273 nets over 20 um within 10% of extraction
(53.3%) against 95%, and 54.7% from the global route stage's own estimate
of release 1.0. The row stays in ``signoff/pending`` with release 1.0's
figures, after the three attempts of runs 012, 017 and 018.

``stage-margins`` passes at every stage against this run's slack (the
stage tables are release 1.0's): 99.9th percentile loss 83.5, 48.7 and
11.1 ps against 90, 70 and 25 ps, and no endpoint that met a margin fails.
``slvt-share`` gives 6,366 SLVT of 100,710 logic instances (6.3%), since
the ECO's cells are LVT or keep their flavour. ``scan-shift`` shifts all 16
chains through the hold buffers, with no macro enable in shift.
``ir-summary`` gives 14.92 mV (2.13%) on VDD and 14.58 mV (2.08%) on VSS.

``make signoff-1.1`` summed up its two steps as ``release-1.1 pass`` and
``checks-1.1 fail``, the failure being the RC fit alone.

Hand-off views
--------------

``make views-eco1`` built the six views in this run. ``make -k
views-check-eco1`` read them back against this run's report, beside the
release bars of run 027, in 21 minutes, and passed every part: the
abstract and GDS in KLayout (2,709 of 2,709 pins on the DEF's layer and
place, the L outline, nothing in the notch, bump ports on all 43 feed
points), the stand-alone constraint files, the slack of the delivered
netlist, SPEF and SDC in OpenSTA within 0.4 ps of sign-off's in both modes
at SS, TT and FF, and the SS and FF timing models within 0.5 ps of flat
timing on 56 arcs. The three bad cases failed, as they must.
Sagamore-PRX integration, Reading the views back, gives the tables.

Not run here
------------

The first half of ``make signoff`` (release 1.0's whole sign-off and
checks) was not run again in this clone: the clone built the same release
DEF as run 023, whose sign-off and checks stand. ``make signoff`` as a
whole, both halves in one call, was therefore not run end to end.
