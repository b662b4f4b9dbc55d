Clock tree and global route
===========================

The placement of run 006 (93,939 instances) was taken through the new clock
tree and global route stages, ``flow/cts.tcl`` and ``flow/route_global.tcl``,
run by hand outside make. The run set the tree's settings and showed that
hold buffers on the long nets into the macros cost setup at global route.

Clock tree
----------

Both trees are built from LVT buffers (BUFx4 to BUFx12f, BUFx16f at the
root), with clock wires estimated as M5 and the skew bounded to 20 ps. The
macro clock pins stay on the tree. Each ROB's SRAM clock gate drives only its
six macro clock pins, so the tree builder balances that branch against the
registers, and the trap of a separate macro tree did not arise. The
macros' clock pins see 236 to 278 ps (early to late) at the slow corner,
against a register mean of 255 ps.

::

  clock  corner sinks       count     min    mean     max   skew
  gclk   slow   registers   20789   250.1   254.8   264.0   13.9
  gclk   slow   ports        2313   252.8   255.7   261.5    8.7
  gclk   fast   registers   20789   146.0   151.7   159.6   13.6
  rclk   slow   registers      77   133.9   136.1   141.7    7.8

  Port registers against the mean register arrival (window 30 ps)
  gclk   fast      +7.9  ok   u_rob7.ras_data[67]$_DFF_P_/CLK
  gclk   slow      +6.7  ok   u_rob6.ras_data[11]$_DFF_P_/CLK

The figures are the mean of early and late arrival, as sign-off counts
them, from ``flow/clock_report.py`` on the stage's arrival table.

After the tree the constraints are read again with the tree built, so that
the port delays count from the mean arrival. Setup repair with the 35 ps
margin then reached 50.6 ps, and hold repair added 11,410 buffers at 8,334
endpoints. These are the shift paths (the layout constraints leave
``scan_en`` free) and the macro inputs, which need 50 ps of hold. The stage
ended at 49.1 ps setup and 5.8 ps hold (fast), with 107,289 instances.

Global route
------------

The placement's routability check named only the macro pin channels as
crowded. The layer adjustments take 0.4 and 0.3 off M2 and M3, where the
cells' pins and the rails are, 0.2 off M4 and 0.1 off M5 to M7. The first
pass left 325 gcell edges over the adjusted capacity, all within the
capacity held back, so no edge was over its real capacity.

Setup repair with the 15 ps margin reached 20.9 ps, but hold repair then
added 2,500 buffers, and after the incremental reroute the worst setup
slack was -46.7 ps (TNS -62.5 ps). The worst path runs from
``u_xbar.g_raster[0].data_q[63]`` to ``u_rob0.u_attr_lo.u_sram/wdata_in[63]``
through an INVx1 and a hold cell (HB4xp67) that drives 25.5 fF, with 492 ps
of slew and 399 ps of delay. The crossbar's registers sit in the hub, and
the net runs about 100 um to the macro.

The stage now repairs in two rounds, each of setup, then hold, then
legalization and the incremental reroute, so that the second round mends
what the hold buffers took. Hold repair draws only on the hold cells (LVT
buffers up to BUFx8 and the HB delay cells), and setup repair keeps the full
set of cells.

Cut between ROB 3 and ROB 4
---------------------------

``flow/cut_report.py`` counts the global routes across x = 126.04 um in
the south arm. Of 1,326 nets crossing, 971 run east (the design review
estimated about 956).

::

  layer  part          tracks  used  eastbound  use
  M4     macro rows      1400    10          6    0.7%
  M4     logic            771   407        252   52.8%
  M6     macro rows       900   452        444   50.2%
  M6     logic            494   251        180   50.8%
  M6     under straps     234

Half of the free M6 tracks are used over the macro rows, below the review's
estimate of 67 to 92%, because a quarter of the eastbound nets take M4 in
the logic region above the macros.

Antennas
--------

``check_antennas`` found no violation. The ASAP7 technology LEF has no
antenna rules, so this check shows nothing, and the antenna risk of the
design is unchecked.
