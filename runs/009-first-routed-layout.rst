First routed layout
===================

This run took the current RTL through the whole layout flow with make
(``make final picture-final``): synthesis, floorplan and placement at the
committed outline of 210.06 um, clock tree, global route, detailed route,
the ECO stage, fill, the final DEF and ODB, and the GDS. It is the first run
whose layout went to sign-off.

.. image:: prx_routed.png

Results
-------

The netlist had 70,806 instances (20,090 flops). Setup is at the slow
corner, and hold is the worst of both corners, from each stage's own
reports. The last row is the extracted layout.

===============  ========  ========  =========  ==========  ===========  ========
Stage            WNS (ps)  TNS (ps)  Hold (ps)  Instances   Area (um2)   Wall (s)
===============  ========  ========  =========  ==========  ===========  ========
Placement        41.1      0.0       -9.7       83,875      20,299.2
Clock tree       23.7      0.0       5.0        96,030      21,370.2     39
Global route     26.3      0.0       6.2        100,714     21,637.8     36
Detailed route                                                           532
ECO              27.0      0.0       4.0                                 12
Final            27.0      0.0       4.0        188,621     21,637.8     20
===============  ========  ========  =========  ==========  ===========  ========

The final count includes 87,907 fill and decap cells. The router ended with
0 violations and check_wiring with 0 faults, on 931,309 um of wire and
1,126,487 vias. Global routing left 345 gcell edges over the adjusted
capacity and none over the real one. The ECO stage found setup and hold met
on the extracted routes and changed nothing.

The clock tree's arrivals on the extracted layout, from
``build/pnr/reports/final_clock.rpt``:

::

  clock  corner sinks       count     min    mean     max   skew
  gclk   slow   registers   20037   238.5   246.9   261.7   23.2
  gclk   slow   ports        2313   238.8   245.6   253.3   14.5
  gclk   slow   macros         48   244.3   251.5   259.4   15.1
  gclk   fast   registers   20037   139.0   146.1   155.7   16.7
  rclk   slow   registers      77   138.5   141.3   143.2    4.7

  Port registers against the mean register arrival (window 30 ps)
  gclk   fast      +6.0  ok   u_src1.ingress_data_q[11]$_DFF_P_/CLK
  gclk   slow      -8.1  ok   u_rob4.ras_valid_q$_SDFF_PP0_/CLK

At the cut between ROB 3 and ROB 4 (x = 122.53 um on this outline), 938 of
1,139 crossing nets run east, and they use 51.0% of the free M6 tracks over
the macro rows, 45.3% of M6 and 49.9% of M4 in the logic region above.

Changes from runs 007 and 008
-----------------------------

- Fill goes in before detailed routing, decap cells first. Filling after
  routing with the two plain fillers alone would have added about 288,000
  instances, and the decap cells' M1 shapes are then known to the router.
  Gaps between SLVT cells need SLVT fillers, so both flavours are listed
  (the first try stopped with DPL-0050).
- The macro pin stubs and V4 keep-outs of run 008. The router needed 532 s,
  against 131 s for the same change without fill in run 008, and spent most
  of the time past the first zero count in shortening late nets.

Weaknesses
----------

- Hold repair after the clock tree added 10,697 buffers and took setup from
  49.4 ps to 23.7 ps, below the clock tree's margin of 35 ps. The global
  route stage repairs in two rounds and ended above its margin of 15 ps,
  but the clock tree stage does one.
- Hold is met by 4.0 ps on the extracted layout, with a repair margin of
  5 ps. Sign-off's figures are in the sign-off record.
- ``u_rob4.ras_valid_q`` and other raster port registers of the eastern
  ROBs are placed in the hub, far from their pins.
- The ASAP7 LEF has no antenna rules, so the antenna check shows nothing.

Sign-off
--------

``signoff run signoff/prx.toml -j 4`` was started on this layout, with the
grid fed at the M9 points of the included feed-point file. When this record
was written the run had reported these lines and was still going, so the
timing, routing, power, IR drop, DRC and LVS checks are not judged here:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 86 s
  PASS  size         2 of 2 items passed, 92 s
  PASS  structure    7 of 7 items passed, 105 s
  FAIL  design       13 of 14 items passed, 110 s
          fail files: 1 named files do not exist: flow/prx.cfg
  PASS  grid         7 of 7 items passed, 112 s
  PASS  macros       7 of 7 items passed, 209 s

The design check fails on a file that ``design.json`` names and the tree
does not hold, which no layout change mends. It stands in the pending list.
The rest of the run's verdict is in ``build/signoff/prx/report.json`` and
``build/pnr/logs/signoff.log``, and its misses still have to be entered in
the pending list.
