make signoff and CI again, on a new build machine
=================================================

Both runs took commit 253e040 from a clean clone on a new build machine of
the same kind (15 cores, 48 GB), with nothing from earlier builds: every
layout, view and report below was made from committed files. Sign-off was
``signoff 1.6d``.

make signoff as one call
------------------------

``make signoff`` ran as one call on a clean clone of 253e040, with
``HOME`` unset, on 2026-12-21 from 13:01:29 to 16:15:55 (194 minutes).
The clone lay beside the project's locked limits, so sign-off's lock check
ran in each configuration, where it was not applicable in run 034. A swap
file of 16 GB was added before the call; read five times between 14:06
and 15:54, up to 9 GB of it was in use while the three sign-offs ran side
by side.

.. list-table:: Layouts built by the call
   :header-rows: 1

   * - Configuration
     - DEF MD5
     - Done
   * - Release 1.0 (``make final``)
     - ``f9aee88f49c4``, as runs 023, 026 and 034
     - 13:12, views at 13:16
   * - Release 1.1 (``make eco1``)
     - ``7d18269daa72``, as runs 025, 026 and 034
     - 13:23, views at 13:26
   * - Release 1.2 (``make final-1500``)
     - ``8cd7789dc295``, as runs 033 and 034
     - 13:36, views at 13:40

The three sign-offs ran from 13:41 to 15:52, four jobs each::

  SIGNOFF PASS prx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed its lock check (3 of 3 items, 2 of 2 for release 1.1, which
no locked limits file names) and its record check (19 of 19)
against the figures in ``runs/signoff.csv``: release 1.2's were recorded
by run 034 and held here without ``--record``. The figures of each
configuration equal those of run 034::

  prx       setup_slack_ns=0.034762 hold_slack_ns=0.005137 power_mw=141.25
  prx_eco1  setup_slack_ns=0.034772 hold_slack_ns=0.010518 power_mw=141.81
  prx_1500  setup_slack_ns=0.033489 hold_slack_ns=0.010524 power_mw=153.41
            bench_primitives_per_cycle=2.36 cell_area_um2=15395 period_ns=0.667

Release 1.2's groups, as the call printed them::

  PASS  lock         3 of 3      PASS  parasitics   3 of 3
  PASS  placement    4 of 4      PASS  electrical  13 of 13
  PASS  design      14 of 14     PASS  slack       45 of 45
  PASS  size         2 of 2      PASS  corners     11 of 11
  PASS  grid         7 of 7      PASS  bench       16 of 16
  PASS  structure    7 of 7      PASS  power        4 of 4
  PASS  frozen       4 of 4      PASS  coverage     3 of 3
  PASS  lvs          7 of 7      PASS  rtl          6 of 6
  PASS  crossings    8 of 8      PASS  ir           2 of 2
  PASS  macros       7 of 7      PASS  routing      6 of 6
  PASS  equiv        6 of 6      PASS  gatesim     24 of 24
  PASS  drc          3 of 3      PASS  exceptions   3 of 3
  PASS  clocks      16 of 16     PASS  constrained 19 of 19
  PASS  sdc         21 of 21     PASS  mutants      2 of 2
  PASS  goals        4 of 4      PASS  record      19 of 19

The project's checks then ran on each layout, as in run 034, with the
same verdicts: every check passes on all three except the RC fit, 51.62%
on release 1.2 (7,090 of 13,736 nets over 20 um within 10% of
extraction, against 95%)::

  checks      fourstate slvt-share scan-shift rc-fit stage-margins ir-summary output-drivers spares
  release 1.0 PASS      PASS       PASS       FAIL   PASS          PASS       -              -
  release 1.1 PASS      PASS       PASS       FAIL   PASS          PASS       PASS           -
  release 1.2 PASS      PASS       PASS       FAIL   PASS          PASS       PASS           PASS

The summary now prints one verdict a step (the status file fix of commit
dc0866b, first run here), and the call exits with an error, as it must
while the RC fit misses::

  signoff: results
    release-1.0  pass
    checks-1.0   fail
    release-1.1  pass
    checks-1.1   fail
    release-1.2  pass
    checks-1.2   fail

CI
--

``.ci/run`` ran on another clean clone of 253e040 with ``HOME`` unset,
from 13:02:28 to 13:37:07 (34 minutes 39 seconds), beside the layout steps
of the call above, and exited 0. Its function checks gave SIGNOFF PARTIAL
prx with design, bench, mutants and coverage passing, and release 1.2's
gave SIGNOFF PARTIAL prx_1500 with design passing. In both the lock check
was not applicable, since the CI clone has no locked limits beside it. The
early and routed layout checks gave SIGNOFF PARTIAL prx with 4 checks
passed each.

.. list-table:: Wall time of each CI step
   :header-rows: 1

   * - Step
     - Time
   * - Function checks, beside the layout steps
     - 12 min 59 s
   * - Release 1.2's lock and design checks
     - 12 s
   * - Synthesis, placement, floorplan check
     - 29 s, 1 min 37 s, 6 s
   * - Early sign-off on the placed DEF
     - 13 min 15 s
   * - Clock tree, routing, ECO and GDS
     - 8 min 22 s
   * - Equivalence proofs
     - 2 min 19 s
   * - Routed layout checks
     - 23 min 55 s

CI stays over its 30 minute aim by about five minutes, as in the runs of
the CI time record; the routed layout checks are its longest step.
