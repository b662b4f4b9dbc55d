Release 1.2: the release bars
=============================

``make signoff-1500-release ROUTE_SIGNOFF_JOBS=8`` ran ``signoff run
signoff/prx_1500.toml --release`` in the clone of run 034, on the same
layout (DEF MD5 ``8cd7789dc295``), on 2026-12-21 from 09:27, once run
034 had recorded release 1.2's figures in ``runs/signoff.csv``. The
clone's project checks ran beside it until 09:52.

::

  PASS  placement    4 of 4
  PASS  size         2 of 2
  PASS  grid         7 of 7
  PASS  design       14 of 14
  PASS  structure    7 of 7
  PASS  frozen       4 of 4
  PASS  equiv        6 of 6
  PASS  macros       7 of 7
  PASS  crossings    8 of 8
  PASS  lvs          7 of 7
  PASS  parasitics   3 of 3
  PASS  electrical   13 of 13
  PASS  slack        45 of 45
  PASS  corners      11 of 11
  PASS  coverage     3 of 3
  PASS  bench        16 of 16
  PASS  rtl          6 of 6
  PASS  power        4 of 4
  PASS  routing      6 of 6
  PASS  gatesim      24 of 24
  PASS  ir           2 of 2
  PASS  drc          3 of 3
  PASS  mutants      2 of 2
  PASS  exceptions   3 of 3
  PASS  clocks       16 of 16
  PASS  constrained  19 of 19
  PASS  sdc          21 of 21
  PASS  goals        4 of 4
  PASS  record       19 of 19
  SIGNOFF PASS prx_1500: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check held all 19 recorded figures of release 1.2 within their
bounds, so the release bars pass on the layout of run 034. The lock check
was not applicable in the clone, which has no locked limits beside it. The
run took 93 minutes with eight jobs.

