Release 1.2 on the new build machine: release bars, views, and the model's miss at src0_valid
=============================================================================================

All of this ran in the clone of run 036 (commit 253e040), on its layouts
(release 1.2's DEF MD5 ``8cd7789dc295``) and against its sign-off reports,
on 2026-12-21.

Release bars
------------

``make signoff-1500-release ROUTE_SIGNOFF_JOBS=8`` ran ``signoff run
signoff/prx_1500.toml --release`` into its own folder from 15:54 to
17:18 (84 minutes), once run 036 had ended its sign-offs, beside run 036's
project checks.

::

  PASS  lock         3 of 3      PASS  rtl          6 of 6
  PASS  placement    4 of 4      PASS  coverage     3 of 3
  PASS  size         2 of 2      PASS  crossings    8 of 8
  PASS  design      14 of 14     PASS  bench       16 of 16
  PASS  grid         7 of 7      PASS  power        4 of 4
  PASS  structure    7 of 7      PASS  gatesim     24 of 24
  PASS  macros       7 of 7      PASS  ir           2 of 2
  PASS  frozen       4 of 4      PASS  routing      6 of 6
  PASS  equiv        6 of 6      PASS  drc          3 of 3
  PASS  lvs          7 of 7      PASS  mutants      2 of 2
  PASS  parasitics   3 of 3      PASS  exceptions   3 of 3
  PASS  electrical  13 of 13     PASS  clocks      16 of 16
  PASS  slack       45 of 45     PASS  constrained 19 of 19
  PASS  corners     11 of 11     PASS  sdc         21 of 21
  PASS  goals        4 of 4      PASS  record      19 of 19
  SIGNOFF PASS prx_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

Unlike run 035, the lock check ran, since the clone lay beside the locked
limits. Every recorded figure held within its bound.

Views read back
---------------

``make -k views-check-1500`` read the grade's views back against run 036's
sign-off. The layout part passed (2,709 pins, the L outline, bump ports on
the feed points), the three bad cases failed as they must, and the slack of
the delivered netlist, SPEF and SDC is within 3.5 ps of sign-off in both
modes at every corner::

       mode   corner side       views  sign-off    diff
  ok   func   SS     setup       37.0      33.5    +3.5
  ok   func   SS     hold        23.1      23.1    +0.0
  ok   func   FF     hold        10.5      10.5    -0.0
  ok   shift  FF     hold        10.5      10.5    -0.0

The FF model passed on all 30 arcs. The SS model failed at one, as in run
034::

  FAIL src0_valid       min     -161.8   -169.7    -7.9

``make -k views-check-eco1`` read release 1.1's views back against run
036's sign-off of ``signoff/prx_eco1.toml``: the layout part and the slack
part passed (within 0.4 ps of sign-off), and the models failed at
``ras0_credit`` alone, as the integration notes list::

  FF  FAIL ras0_credit      max      425.7    419.7    -6.0
  FF  FAIL ras0_credit      min      -91.4    -86.0    +5.4
  SS  FAIL ras0_credit      max      447.0    439.4    -7.6
  SS  FAIL ras0_credit      min     -145.7   -138.5    +7.2

The row ``views_model`` in ``tb/pending`` had named only the FF hold; it
now names all four.

Why the SS model misses at src0_valid
-------------------------------------

The model is written in the router's own timer (``flow/views_model.tcl``),
and the model check times the flat block in OpenSTA. Both sessions below
read the grade's netlist, its SS SPEF, the SS libraries and the check's
constraints (``ports_SS.sdc``, port delays from the clock port), and report
the worst hold path from ``src0_valid``.

OpenSTA: -161.8 ps, to ``u_src0.ingress_valid_q``. The router's timer:
-170.2 ps, to ``u_src0.phase_q``, where the model gives -169.7 ps. Both
timers give the same arrival, 63.2 ps, at ``_115905_/A2``; they part at
that gate, and at the hold buffer after it, whose input slew follows from
the gate::

  router's timer                                     OpenSTA
  13.6 v _115905_/A2 (AO32x1_ASAP7_75t_SL)          13.6 v _115905_/A2
  11.0 v _115905_/Y   delay 14.0                    13.9 v _115905_/Y   delay 22.8
  12.0 v hold28553/Y  delay 20.7                    12.0 v hold28553/Y  delay 21.5
  path slack -170.2 ps                              same path -160.7 ps

``_115905_`` has A2 and A3 on one net (``_055416_``). The library's arcs
from A2 carry conditions that hold A3 at 1 while A2 switches, which cannot
happen when both share a net, and the two timers pick different arcs: 14.0
against 22.8 ps. The router's timer then finds this path the worst, 8.4 ps
below OpenSTA's worst, and the model, which agrees with its own timer
within 0.5 ps, carries the difference. The miss is therefore the two
timers' reading of one gate, not the model's abstraction.

Release 1.1's FF miss at ``ras0_credit`` has another cause: there both
timers give the same flat path, -91.5 ps to ``u_rob0.credit_pulse``, with
18.5 ps of wire delay between the pin (21.5 fF) and its port buffer, which
the model lumps into one pin capacitance.

``scripts/shared_inputs.py`` counts such gates, with each cell's inputs
from its LEF::

  netlist                          standard cells  with inputs on one net
  release 1.2, synthesized               70,556      14,737 (20.9%)
  releases 1.0 and 1.1, synthesized      70,921      14,329 (20.2%)
  release 1.2, routed (views)           101,464      14,660 (14.4%)
  release 1.1, routed (views)            99,082      14,217 (14.3%)

Nearly all are OA332x1, AO32x1, AO332x1 and OA331x1. The smaller functions
that they stand in for have no x1 cell once synthesis bars the fractional
drive strengths (the technology set-up's don't-use list). The routed counts
leave out release 1.2's 525 spare cells with tied inputs. The script
stopped, as it should, on a one-line netlist of a cell that no LEF
describes.

Nothing was changed: a new mapping would change all three layouts, and the
flow repairs hold with the router's timer, which reads the arc above the
faster, the safe side. The row ``views_model`` in ``tb/pending`` and the
integration notes give the cause; a parent should time hold at the inputs
with the flat block as well as with the model.
