Placement margin of 85 ps and the constant outputs' buffers
===========================================================

Run 021 was the first layout built with the stage margins of run 016 (80,
70 and 25 ps). Its placement tail lost 83.6 ps at the 99.9th percentile,
more than the 80 ps margin, so the project's stage margin check failed
there, and deriving again on it gave 85, 55 and 15 ps (``make
stage-margins-derive`` in the clone of run 021). This run is the layout of
commit 62a1386, which sets 85 ps at placement and keeps 70 and 25 ps at
the later stages. ``make signoff SIGNOFF_RECORD=--record`` ran on a clean
clone with six jobs on 2026-12-20. The layout has DEF MD5
``7364ef90c8e8``.

The sign-off was stopped after 34 minutes and 18 checks, once the two
findings below were known and the next layout was built, so that two whole
runs would not share the machine. It gave no verdict and wrote no record.

Sign-off checks that ran
------------------------

::

  PASS  lock          2 of 2     PASS  corners      11 of 11
  PASS  placement     4 of 4     PASS  crossings     8 of 8
  PASS  size          2 of 2     PASS  equiv         6 of 6
  PASS  design       14 of 14    PASS  macros        7 of 7
  PASS  grid          7 of 7     PASS  coverage      3 of 3
  PASS  structure     7 of 7     PASS  bench        16 of 16
  PASS  lvs           7 of 7     PASS  rtl           6 of 6
  PASS  parasitics    3 of 3     PASS  power         4 of 4
  PASS  slack        45 of 45
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _121701_/Y 0.3389 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _121701_/Y 0.3389 ns (at most 0.32)

Not run: drc, ir, gatesim, mutants, routing, exceptions, clocks,
constrained, sdc, goals and record.

Worst slack from sign-off's timing facts: setup +33.2 ps (func, SS), hold
+5.4 ps (FF, both modes).

Slew at a constant output
-------------------------

``_121701_`` is the ``BUFx2`` between the tie of ``ras1_side[26]`` and its
port. Synthesis puts such a buffer behind each of the 56 constant outputs.
The placement stage keeps a port's own buffer or inverter dont_touch (run
020), so no repair could size it, and on this placement its wire to the pin
gave 339 ps on the 10 fF port load, against 320 ps. On run 021 the same
cells passed. The fix is in the cause, the kept cell's size: a kept buffer
on an output port now takes the port buffer's cell, ``BUFx4``, before
global placement (commit f4a68a4). A placement of the fixed flow reported
56 such buffers resized among the 1,288 kept cells. The other kept cells
are inverters and the input ports' buffers; 1,224 ``INVx1`` drive output
ports and passed the slew limit on this run.

Stage margins
-------------

``make stage-margins`` on this run::

  stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  met_but_failed  verdict
  place       85.0   21391       21383  2140                2137             86.3               0  FAIL
  cts         70.0   21391       21346  2140                2140             46.0               0  PASS
  grt         25.0   21391       21390  2140                2140              4.9               0  PASS

No endpoint that met its margin fails at sign-off, but the tail rule missed
again at placement. ``make stage-margins-derive`` gives::

  stage  set       endpoints  stage_max_ps  loss_p50  loss_p90  loss_p99  loss_p99.9  loss_max
  place  tail           2140         212.3      23.7      48.7      68.5        86.3      92.4
  cts    tail           2140         170.9      -7.3      12.2      29.4        46.0      52.0
  grt    tail           2140         149.4      -6.6      -1.0       1.3         4.9       8.8

  derived margins (p99.9 of the tail's loss, rounded up to 5 ps): place 90 ps, cts 50 ps, grt 5 ps

The five largest losses in the placement tail::

  loss   endpoint                           placement  sign-off
  92.4   u_own.mask[56]$_DFF_P_                 201.7     109.3
  89.4   u_own.mask[57]$_DFF_P_                 197.7     108.3
  86.3   u_own.mask[59]$_DFF_P_                 198.8     112.5
  84.6   u_window.pair_oldest[47]$_DFF_P_       196.9     112.3
  82.2   u_own.mask[41]$_DFF_P_                 197.0     114.8

These endpoints have about 200 ps at placement and keep over 100 ps at
sign-off. The tail (the 10% least-slack endpoints) reaches up to 212 ps of
placement slack, so its 99.9th percentile is set by such endpoints, which
no later stage repairs, and not by endpoints near the margin. Raising the
margin by 5 ps raised that percentile by 2.7 ps (83.6 ps at 80, 86.3 ps at
85).

The specification's table now takes 90 ps at placement, the derivation on
this run, and keeps 70 and 25 ps at the later stages, which cover the
losses of runs 021 and 022 (commit cd78f2a). The next layout carries both
changes.

A trial not taken
-----------------

A build of commit 62a1386 with a hold margin of 10 ps in place of 5 ps at
the clock tree and global route stages, judged at global route, added
2,272 instances (2,496 hold buffers in the last repair round alone) and
still ended at -1.2 ps of hold at FF with "Unable to repair all hold checks
within margin". The flow keeps 5 ps. Sign-off hold on this run was +5.4 ps
and on run 021 +1.6 ps, both on scan shift paths between neighbouring
flops.
