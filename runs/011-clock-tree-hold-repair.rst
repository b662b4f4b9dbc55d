Hold repair after the clock tree
================================

In run 009, hold repair after the clock tree added 10,697 buffers and took
setup from 49.4 to 23.7 ps, below the stage's margin of 35 ps. This run found
where the hold cells went and why they cost setup. Each trial below repeats
the clock tree stage by hand (``clock_tree_synthesis`` to legalization, 4
threads) on the placement of run 009's netlist, and the flow of run 010 then
took the chosen changes.

Where the hold misses are
-------------------------

After the tree and setup repair, and before hold repair, the endpoints
below the hold margin of 5 ps at the fast corner were these:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Under 5 ps
     - Sum of shortfall (ps)
     - Worst (ps)
   * - Data inputs of flops
     - 20,093
     - 1,067
     - 57,389
     - -60.3
   * - Scan inputs of flops (shift paths)
     - 20,086
     - 5,761
     - 22,140
     - -38.0
   * - SRAM write data
     - 3,072
     - 1,748
     - 26,716
     - -31.9
   * - SRAM addresses
     - 672
     - 92
     - 627
     - -15.6

Of the 1,067 data inputs, 1,066 are fed from the ports. Three kinds of
path account for the misses:

- The source ports. Each of the 1,024 ingress data flops
  (``u_srcN.ingress_data_q``) misses by 15 to 60 ps, and the register port's
  held address and data by 19 to 38 ps. Their input delay is 0 ps at the
  mean clock arrival. Against that the flop's own clock counts late and the
  reference early, with 5% derates on each (about 15 ps together at 150 ps
  of latency), and the 8 ps of hold uncertainty and the flop's 6 ps of hold
  time come on top. The ingress flops are clocked from 144.8 to 156.3 ps at
  the fast corner, around the register mean of 149.6 ps, so the worst ones
  lose up to 7 ps more. For example ``src1_data[107]`` arrives at 140.5 ps,
  and ``u_src1.ingress_data_q[107]`` requires 183.4 ps.
- The shift paths. Each flop's output drives the next flop's scan input
  directly. Of the 5,761 scan inputs under the margin, 1,800 miss hold and
  the rest lie between 0 and 5 ps.
- The SRAM inputs, which need 50 ps of hold. The SRAM clock pins are on
  the register tree and arrive 3.5 ps after the register mean at the fast
  corner (153.1 against 149.6 ps), so the tree is not the cause.

The number of hold cells follows the number of endpoints (7,523 in run 009,
with 1.4 cells each) more than their shortfall. A trial without HB1xp67 and
BUFx2 added 10,580 cells in place of 10,612 and 0.5% more area, so it was
not kept.

Why setup dropped
-----------------

Hold repair ran without a setup margin, so it could take every path down to
0 ps of setup. In run 009 the worst path after the stage ran from
``u_window.pair_oldest[22]`` to ``u_window.window_limit[12]``. The hold
cell ``hold14882`` (HB1xp67) went in right after the flop, in front of
every load of its net, and added 35.3 ps to the path. Which of those loads
needed it was not traced.

Trials
------

=====  ==============================================  ==========  ==========  =========
Trial  Change                                          Hold cells  Setup (ps)  Hold (ps)
=====  ==============================================  ==========  ==========  =========
009    stage of run 009 (8 threads)                    10,697      23.7        5.0
1      hold repair keeps the stage's setup margin      10,612      49.9        5.0
2      as 1, without HB1xp67 and BUFx2                 10,580      49.9        5.0
3      as 1, SRAM clock gates one tree stage earlier   10,254      54.2        5.0
=====  ==============================================  ==========  ==========  =========

Setup is at the slow corner and hold at the fast corner, both on placement
estimates.

Fix
---

``flow/cts.tcl`` now passes the stage's setup margin to hold repair, so that
hold cells do not take a path below 35 ps. It also moves each ROB's SRAM
clock gate (``u_robN.u_sram_gate.u_icg``) from its leaf net to the input of
the buffer that drives that net, so that the 48 SRAM clock pins are clocked
one stage before the registers (14.5 ps at the fast corner and 25.6 ps at
the slow corner in trial 3). The SRAM writes have over 250 ps of setup
slack before hold repair, so the earlier edge costs them nothing that
matters, and it gives the SRAM reads the same time more. A second round of
setup repair was not needed.

Results
-------

The clock tree stage of run 010 (8 threads, on run 010's placement):

::

  worst setup slack (slow)  60.8
  total negative slack      0.0
  worst hold slack (fast)   5.5
  instances                 96111
  design area               21397.8

  [INFO RSZ-0046] Found 7719 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 10891 hold buffers.

======================================  =========  =========
Figure                                  Run 009    Run 010
======================================  =========  =========
Setup after setup repair (ps)           49.4       67.6
Setup at the end of the stage (ps)      23.7       60.8
Hold at the end of the stage, fast      5.0        5.5
Endpoints under the hold margin         7,523      7,719
Hold cells                              10,697     10,891
SRAM clock pins, mean at fast (ps)      153.1      141.2
Registers, mean at fast (ps)            149.6      150.4
======================================  =========  =========

The stage now ends 26 ps above its margin. The number of hold cells did not
fall. Run 010's placement left more endpoints under the hold margin than
run 009's, which outweighs the 360 cells that the earlier SRAM clock saved
in trial 3. The hold cells are what the constraints ask for: an input delay
of 0 ps at the ports, 50 ps of hold at the SRAMs, and a 5 ps margin on every
shift path. Run 010 also read the layout constraints that now keep hold checked
across the register port's crossings, so its figures include those paths.

The global route stage had the same fault. In a first pass of run 010 its
second round ended at 48.4 ps, and the incremental reroute after it took
``ras0_data[22]``, driven by an INVx1 from ``u_rob0.ras_data[22]``, round
crowded gcells, to 40.5 fF, 536 ps of slew and 3.8 ps of setup. Hold repair
there now keeps the stage's 15 ps margin too, each round starts with
``repair_design``, and a third round mends what the second reroute took.
In each round the tool also pads about 2,200 endpoints that meet hold
narrowly (RSZ-9495), so the third round adds that many cells.

The layout sign-off of that first pass then found four HB1xp67 hold cells
from the last round over the slew limit at SS (up to 434 ps against 320 ps).
Each sat by the crossbar's driver and drove a net of about 100 um to an SRAM
write data pin of ROB 4 or 5 (``hold30495`` drove 32.8 fF to
``u_rob5.u_attr_hi.u_sram/wdata_in[62]``). The stage now ends with two
passes of ``repair_design`` and an incremental reroute, which in a trial on
those routes left no slew or load violation and did not move setup or hold.

The global route stage of run 010 ended at 41.8 ps setup and 6.2 ps hold
(fast), with 102,748 instances.

Open
----

- About 10,900 hold cells after the tree remain. Fewer would need a
  smaller hold margin on the shift paths alone, or the chains reordered
  after the tree so that each scan input follows a flop on the same clock
  leaf. Neither was tried.
- The earlier SRAM clock is kept by moving the gate's clock pin in the
  database after the tree is built. Any later rebuild of the tree must do
  the same.
