Release 1.1: the release bars
=============================

``make signoff-eco1-release ROUTE_SIGNOFF_JOBS=6`` ran ``signoff run
signoff/prx_eco1.toml --release`` on the layout of run 026 (DEF MD5
``7d18269daa72``), in the same clone, pulled to commit 7e9a713, which
carries run 026's record in ``runs/signoff.csv`` and the pending list with
the RC fit row alone. The flow, ECO scripts, RTL and constraints are those
of 1c989cf. It ran on 2026-12-21 with six jobs and took 98 minutes; the
project's checks and the read-back of the views ran beside it for part of
that time.

::

  PASS  lock          1 of 1      PASS  bench        16 of 16
  PASS  placement     4 of 4      PASS  equiv         6 of 6
  PASS  design       14 of 14     PASS  coverage      3 of 3
  PASS  size          2 of 2      PASS  power         4 of 4
  PASS  grid          7 of 7      PASS  ir            2 of 2
  PASS  structure     7 of 7      PASS  routing       6 of 6
  PASS  macros        7 of 7      PASS  gatesim      24 of 24
  PASS  crossings     8 of 8      PASS  drc           3 of 3
  PASS  frozen        6 of 6      PASS  mutants       2 of 2
  PASS  lvs           7 of 7      PASS  exceptions    3 of 3
  PASS  rtl           6 of 6      PASS  clocks       16 of 16
  PASS  parasitics    3 of 3      PASS  constrained  19 of 19
  PASS  electrical   13 of 13     PASS  sdc          21 of 21
  PASS  slack        45 of 45     PASS  goals         5 of 5
  PASS  corners      11 of 11     PASS  record       19 of 19
  SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report gives ``release: true`` and no check not run. ``record``
compared every figure with run 026's row and found each within its bound.
The figures are those of run 026 (its record gives them in full).

The release bars pass although ``signoff/pending`` holds the RC fit row,
which sign-off treats as the project's own. The RC fit misses on this
layout too (53.3% against 95%, run 026), so sign-off passes on release 1.1,
but release 1.1 is not signed off against the requirements. The README says
so beside the release.
