Spare cells, sign-off's slack and the grade's stage margins
===========================================================

This run added the spare cells to the layout of run 030 (``count_share``
0.01 under ``[spares]``) and was built on 2026-12-21 with the 1.35 GHz
grade's stage margins of 90, 70 and 25 ps. Placement created 825 spares in
75 groups at a pitch of 17.9 um (1.00% of 82,683 instances)::

  spares: 825 cells (1.00% of 82683) in 75 groups at a pitch of 17.9 um: nand2 150,
    nor2 150, inv 150, buf 75, aoi22 75, oai22 75, xor2 75, dffhqn 75

.. list-table:: Setup at SS and hold at FF by stage (ps), run 030 and this run
   :header-rows: 1

   * - Stage
     - Run 030
     - This run
     - Hold, this run
   * - Placement (ideal clocks)
     - +7.8
     - -2.1
     - -63.6
   * - Clock tree
     - +1.8
     - -11.3
     - +4.1
   * - Global route
     - +29.7
     - -3.9 (``ras1_valid``, the next +27.9)
     - +4.7
   * - Final
     - +27.6
     - +27.8
     - +5.4 (+10.6 in the ECO)

At global route one path missed, from the reset synchronizer to
``ras1_valid``, whose port buffer stood away from its pin and drove 30 fF
with 86 ps of slew. The routed layout met it. Router violations: 0. The
DEF has MD5 ``3c692683ec06``.

Sign-off's slack checks
-----------------------

``signoff run signoff/prx_1500.toml --only slack,electrical,clocks`` with six
jobs gave::

  PASS  electrical   13 of 13 items passed, 740 s
  PASS  slack        45 of 45 items passed, 742 s

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - +29.7
     - +25.8
     - +14.6
     - +9.6
   * - shift
     - +4,534.9
     - +25.8
     - +14.6
     - +9.6

Hold at FF reads 9.6 ps, under the 10 ps that the grade asks, at four scan
inputs (``u_src0.phase_q``, ``u_src0.g_entry[1].header_store[62]`` and two
more, 9.62 to 9.99 ps) that the ECO repaired to 10.5 ps by the router's
extraction. The ECO now aims at 11.5 ps.

The output driver check, on parasitics extracted by OpenROAD as for the
views, passed with 1,345 outputs and the worst at 118.6 ps
(``ras0_data[46]``, INVx6 21.4 um from its pin, 27.3 fF of winding route
to a pin under the SRAM column). The kept inverters now take INVx8.

Stage margins
-------------

``scripts/stage_margins.py derive`` on this run's stage tables and
sign-off's SS timing::

  stage  set       endpoints  stage_max_ps  loss_p50  loss_p90  loss_p99  loss_p99.9  loss_max
  place  tail           2139         181.2      28.8      56.9      91.6       104.4     106.1
  cts    tail           2139         126.2      20.9      26.9      45.4        55.8      56.6
  grt    tail           2139         100.6      -1.9       1.0       3.8        10.6      14.3
  derived margins (p99.9 of the tail's loss, rounded up to 5 ps): place 105 ps, cts 60 ps, grt 15 ps

The check failed at placement under the margins of this run (2,115 of
2,139 tail endpoints within 90 ps) and passed at the clock tree and global
route. The grade now takes 110, 70 and 25 ps. The reasons are in the
specification (Stage margins of the 1.5 GHz grade).
