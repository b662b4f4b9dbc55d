Sign-off of the release layout
==============================

This was the whole sign-off of the first release 1.0 layout. Its placement
tail missed the stage margin check, and run 022 derived the margins again,
so release 1.0 moved to the layout of run 023. ``make signoff`` ran on a clean
clone of commit 1c6cbc9 on 2026-12-20. It synthesized the RTL, built the
layout, its pictures and its views and ran the floorplan check, all from
committed files. The layout (DEF MD5 ``299d7a1fd41b``, 192,823 instances
with fill) is the same, byte for byte, as those of run 020 and of two CI
runs, which were separate builds of the same flow.

The first attempt passed ``--record`` and ``--release`` together, which
sign-off refuses, because a release compares with the record. The sign-off
step was therefore run again in the same clone with six jobs and
``--record`` alone, and then the project's checks as ``make signoff`` runs
them. It took 95 minutes.

::

  PASS  placement     4 of 4      PASS  bench        16 of 16
  PASS  size          2 of 2      PASS  power         4 of 4
  PASS  design       14 of 14     PASS  ir            2 of 2
  PASS  structure     7 of 7      PASS  gatesim      24 of 24
  PASS  grid          7 of 7      PASS  routing       6 of 6
  PASS  macros        7 of 7      PASS  drc           3 of 3
  PASS  lvs           7 of 7      PASS  mutants       2 of 2
  PASS  electrical   13 of 13     PASS  exceptions    3 of 3
  PASS  parasitics    3 of 3      PASS  clocks       16 of 16
  PASS  slack        45 of 45     PASS  constrained  19 of 19
  PASS  corners      11 of 11     PASS  sdc          21 of 21
  PASS  crossings     8 of 8      PASS  goals         3 of 3
  PASS  rtl           6 of 6      N/A   record  (17 figures written)
  PASS  coverage      3 of 3
  PASS  equiv         6 of 6
  figures: bench_primitives_per_cycle=2.4 synth_cells=70923
    die_area_um2=44125 core_area_um2=42329 cell_area_um2=15010
    wire_length_um=9.4064e+05 power_mw=141.19 period_ns=0.741
    setup_slack_ns=0.038739 hold_slack_ns=0.001559
  SIGNOFF PASS prx: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the locked limits beside it;
the project's copy of them equals the lock (CI and the earlier runs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - This run
   * - Setup slack, func SS
     - +36.5 ps
     - +38.7 ps
   * - Hold slack, worst (func and shift FF, a scan path)
     - +2.8 ps
     - +1.6 ps
   * - Setup slack, shift SS
     - +4,459 ps
     - +4,434 ps
   * - IR drop, VDD and VSS
     - 2.48%, 2.16%
     - 2.13%, 2.14%
   * - Port register skew against the mean arrival, gclk
     - 12.4 ps (FF)
     - 12.9 ps (SS), 9.2 ps (FF), limit 37 ps
   * - Power on the workload, TT
     - 140.5 mW
     - 141.2 mW
   * - Mutants caught
     - 26 of 30, 16 of 20
     - 29 of 30, 18 of 20 (survivors 11, 90 and 95)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Equivalence with the RTL
     - proved
     - 20,101 registers, 1,329 outputs, 3,504 macro inputs proved

The project's own checks ran after the sign-off, as ``make signoff`` runs
them (``make checks CHECKS_STRICT=1``)::

  fourstate PASS        rc-fit FAIL
  slvt-share PASS       stage-margins FAIL
  scan-shift PASS       ir-summary PASS

``rc-fit`` gives 7,001 of 13,371 nets over 20 um within 10% of extraction
(52.4%), against 95%, as runs 017 and 018 explain. ``stage-margins`` finds
no endpoint that met its margin and fails at sign-off (0 of 21,383, 21,347
and 21,389 at placement, clock tree and global route), which is the
requirement. Its own tail rule fails at placement::

  stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  met_but_failed
  place       80.0   21391       21383  2140                2132             83.6               0
  cts         70.0   21391       21347  2140                2140             53.2               0
  grt         25.0   21391       21389  2140                2140             12.6               0

Run 016 derived the margins from layouts built with 0, 35 and 15 ps, and
said that they must be derived again from the first run that uses them.
This run gives 85 ps for placement. The margin was not changed, because the
release layout comes from the flow as it stands.

The views that ``make signoff`` built were read back afterwards in the same
clone with ``make views-check`` against this run's slack. Every part passed
in 18 minutes: the abstract and GDS in KLayout (2,709 of 2,709 pins, the L
outline, nothing of a kit layer in the notch), the stand-alone constraint
files, OpenSTA's slack from the delivered netlist, SPEF and SDC against the
run's (func SS setup 38.7 ps, FF hold 1.6 ps), and the SS and FF timing
models against flat timing. The three bad cases failed, as they must.

Not run
-------

No ``--release`` run was made. With the RC fit's own row open in
``signoff/pending`` it would not pass, and a whole run takes about 95
minutes, which did not fit after this one.
