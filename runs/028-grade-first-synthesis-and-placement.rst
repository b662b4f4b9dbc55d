First synthesis and layout of the 1.5 GHz grade
===============================================

This run is the first build of the 1.5 GHz grade (gclk 667 ps at SS) from
the unchanged RTL, with the 1.35 GHz grade's stage margins (90, 70 and
25 ps), a hold margin of 10 ps from the clock tree on, and the kept output
inverters sized to INVx6 before placement. ``make final-1500`` ran on
2026-12-21 with the pinned thread counts.

Synthesis
---------

The first synthesis at 667 ps (70,220 cells) found the clock out of reach
by 111 ps in its layout estimate and relaxed the whole clock, on a path
from the reset synchronizer's last stage to ``src5_ready``: it arrived at
185.8 ps where the estimate needed it at 75.3 ps. The log lines are in
``tools/README.rst``, The 1.5 GHz grade.

The estimate adds a clock tree of 153 ps to the launching register and none
to the output, but the port budgets count from the registers' mean clock
arrival, so the tree cancels at the ports. The release 1.0 synthesis showed
the same path 97 ps short at 741 ps, and that layout met it with 34.8 ps to
spare. Synthesis of the grade now gives gclk a latency of 1 ps, so that it
counts the tree only behind the clock gates (``SYNTH_CLOCK_LATENCY`` in the
grade's make variables). It then met 667 ps with 18 ps to spare by its
estimate, with the window credit path (``u_window.pair_oldest`` to
``u_window.window_limit``) as its worst. A trial with the tree's latency set
to zero met it too, with 14 ps, and left the reset path worst.

.. list-table:: Synthesized netlist
   :header-rows: 1

   * - Figure
     - 1.35 GHz (release 1.0)
     - 1.5 GHz grade
   * - Instances
     - 70,947
     - 70,582
   * - Flip-flops and clock gates
     - 20,090 and 384
     - 20,090 and 384
   * - Cell area
     - 11,283.1 um2
     - 11,263.5 um2
   * - SLVT share of instances
     - 3.6%
     - 4.2%

Layout
------

The first placement missed by 102.2 ps at ``ras7_data[72]``, whose kept
output inverter was the LVT ``INVx1_ASAP7_75t_L`` and drove 47.5 fF with
606 ps of slew. Synthesis leaves the LVT inverter at placement, and release
1.0's SLVT ones come from later repair, so the size map now names both
flavours. With it the placement met its margin but for 73 endpoints, and
the run went on to the final stage.

.. list-table:: Worst setup slack at SS and worst hold at FF by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - TNS
     - Hold
     - Instances
   * - Placement
     - +12.0
     - 0
     - -18.6 (ideal clocks)
     - 84,820
   * - Clock tree
     - -33.6
     - -255.9
     - +2.2
     - 99,744
   * - Global route
     - -18.7
     - -91.4
     - +1.4
     - 106,631
   * - Final (the flow's extraction)
     - -6.3
     - -8.1
     - +2.2
     - 190,446 with fill

Paths
-----

Three classes missed once the tree stood:

- The sources' ingress clock gates (``u_src*.u_ingress_gate.u_icg``), whose
  enable comes from ``src*_valid``. The tree clocks each of them about
  100 ps ahead of the mean arrival, by the gate and the three buffer levels
  behind it for 130 registers, and the gate's setup is 39 ps. The gate sat
  95 to 100 um from its pin, with two repair buffers between the pin and the
  port buffer. After the tree: -33.6 ps; final: -6.3 ps.
- The reset synchronizer's last stage to every ``src*_ready`` and
  ``ras*_valid``, which it forces low across both arms of the L, through an
  inverter chain and the port buffer. After the tree: -31.9 ps
  (``src0_ready``); final: -1.8 ps (``src7_ready``).
- The window credit logic, ``u_window.window_limit``, and the source queue
  counts ``u_src*.used_q``, between -2.3 and +10 ps after the tree.

Hold
----

The routed ECO, now asked for 10.5 ps, reached only +2.2 ps, and the
repair reported hold that it could not mend within the margin. The worst path ran from ``u_regs.hold_addr`` on rclk to
``u_regs.response`` on gclk, which shift mode times as synchronous: rclk's
tree of 77 registers reached them 112 ps before gclk's at FF. The ECO also
reported 1,224 outputs with no slew limit, the slowest at 288.6 ps
(``ras0_data[94]``), although each is now driven by an INVx6.

The layout constraints took ``build/pnr/layer_rc.tcl``, since make passed
the 1.35 GHz path down to the grade's make. The file has the same content,
and the grade's make variables now name the grade's own copy.
