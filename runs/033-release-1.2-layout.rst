The release 1.2 layout
======================

This run is the grade's flow at commit 9671ff8, with the BUFx2 in front of
the early reset register's clock pin, built by ``make final-1500`` on
2026-12-21. The layout has DEF MD5 ``8cd7789dc295``, and the clean clone of
``make signoff`` (run 034) built the same DEF. Placement is run 032's, to
the bit, since nothing before the clock tree changed.

.. list-table:: Setup at SS and hold at FF by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - TNS
     - Hold
     - Instances
     - Design area (um2)
   * - Placement (ideal clocks)
     - +11.0
     - 0
     - -61.7
     - 85,868
     - 20,571.7
   * - Clock tree
     - -16.3
     - -39.5
     - +4.6
     - 100,884
     - 21,823.7
   * - Global route
     - +25.9
     - 0
     - +1.6
     - 107,764
     - 22,236.2
   * - Final (the flow's extraction)
     - +32.6
     - 0
     - +4.0 (+11.5 in the ECO)
     - 193,827 with fill
     - 22,252.0

The reset synchronizer's last stage is clocked 6.5 ps ahead of the mean
arrival at SS (254.8 against 261.3 ps), where run 032 had 35.2 ps. The
reset paths to the ports then missed after the tree (``src0_ready``
-16.3 ps) and met after global route (``src6_ready`` +32.6 ps at the final
stage, the worst endpoint). The flow's clock report put every port
register within 10.0 ps of the mean.

Global route left 99 gcell edges over the adjusted capacity by 102 tracks,
each with free tracks, so none over the real capacity. Router violations:
0. Wall time of the stages after placement: clock tree 61 s, global route
121 s, detailed route 202 s, ECO 36 s and final 24 s, on 8 threads.

Placement created 825 spares in 75 groups at a pitch of 17.9 um. The
floorplan check passed 65 items (utilization of the L-shaped core 0.657,
within 0.54 to 0.66). The whole sign-off and the project's checks of this
layout are run 034.
