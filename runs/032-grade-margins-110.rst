Grade margins of 110, 70 and 25 ps, and the early register's window
====================================================================

This run is the grade's flow with the margins derived on run 031 (110, 70
and 25 ps), the kept output inverters sized to INVx8 and the routed ECO
aimed at 11.5 ps of hold, built on 2026-12-21. The layout has DEF MD5
``638a6116e270``.

.. list-table:: Setup at SS and hold at FF by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Instances
   * - Placement (ideal clocks)
     - +11.0
     - -61.7
     - 85,868
   * - Clock tree
     - +0.1
     - +3.3
     - 100,810
   * - Global route
     - +25.8
     - -2.7
     - 107,544
   * - Final
     - +26.2
     - +5.8 (+11.5 in the ECO)
     - 191,404 with fill

The flow's own clock report put the reset synchronizer's last stage 35.2 ps
ahead of the mean arrival at SS::

  gclk   slow     -35.2  OVER u_grst_sync.sync_q$_DFF_PN0_/CLK at (61.0, 93.3)

Sign-off holds a register on a port path within 5% of the period of the
mean, 33.4 ps at 667 ps, so the clocks check would fail. One tree level had
given 25 to 27 ps on runs 029 to 031 and gave 35 ps here, because the leaf
buffer's delay and wire vary with the tree. The fix puts a BUFx2 between
the parent net and the register's clock pin (``early_buffer`` under
``[cts]``), which takes part of the lead back (run 033).

The whole sign-off of this layout was started and stopped once the window
was known. A copy of the layout went on as a probe (``signoff run
signoff/prx_1500.toml -D grade_dir=...``, four jobs, out of
``build/signoff/1500-probe``) beside the sign-off of run 033, to find any
other failure early; its results are in the record of run 033.

The probe ran 53 minutes and was stopped once the sign-offs of ``make
signoff`` started, so that four whole runs would not share the machine.
Every check that it finished passed::

  PASS  lock         3 of 3      PASS  frozen       4 of 4
  PASS  placement    4 of 4      PASS  lvs          7 of 7
  PASS  design      14 of 14     PASS  crossings    8 of 8
  PASS  size         2 of 2      PASS  parasitics   3 of 3
  PASS  grid         7 of 7      PASS  electrical  13 of 13
  PASS  structure    7 of 7      PASS  slack       45 of 45
  PASS  corners     11 of 11     PASS  rtl          6 of 6
  PASS  macros       7 of 7      PASS  equiv        6 of 6
  PASS  bench       16 of 16

Not run: power, ir, routing, gatesim, drc, mutants, coverage, exceptions,
clocks, constrained, sdc, goals and record. Its worst slack: setup +27.4 ps
(func, SS) and hold +10.8 ps (FF, both modes). The stage margin check on
this run's stage tables against that slack passed at every stage::

  stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  met_but_failed  undecided  verdict
  place      110.0   21390       21176  2139                2139            104.1               0          0  PASS
  cts         70.0   21390       21278  2139                2139             56.2               0          0  PASS
  grt         25.0   21390       21390  2139                2139             15.5               0          0  PASS
