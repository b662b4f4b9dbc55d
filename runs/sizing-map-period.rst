Sizing the interleave map
=========================

The interleave-map period ``MAP_PERIOD`` is the design's sizing parameter.
It was synthesized at 4, 8 and 16 and each netlist was placed with the flow
of run 006, so that the placed instance count (taps, repair and scan buffers
in, fill out) could be compared with the plan's 85,000.

.. list-table::
   :header-rows: 1

   * - ``MAP_PERIOD``
     - Synthesized instances
     - Flops
     - Placed instances
     - Worst setup slack, SS (ps)
     - Distance from 85,000
   * - 16
     - 80,315
     - 20,794
     - 93,939
     - +26.9
     - +8,939
   * - 8
     - 70,274
     - 20,090
     - 83,295
     - +53.3
     - -1,705
   * - 4
     - 67,172
     - 19,882
     - 79,722
     - +26.1
     - -5,278

The 16 row is run 006 (third synthesis, 80,293 instances, placed with 8
threads). The 8 and 4 rows placed the netlists of the same synthesis script
(build folders ``synth-mp8`` and ``synth-mp4``) with 4 threads, in
``pnr-mp8`` and ``pnr-mp4``. Their RTL was one revision older than run 006's
in the front end, which moved the count by under 0.3%.

``MAP_PERIOD`` is set to 8, the value whose placed count comes nearest
85,000. The ownership block then holds 64 map entries, and every figure from
here on is at 8 unless a record says otherwise.

Outline at the chosen period
----------------------------

The outline was first sized on the synthesis at 16 (217.08 um). At 8 the
netlist has 11,295.6 um2 of standard cells, 6,741.5 um2 of macros and about
112 um2 of taps, and 58% of the L-shaped core then needs a side of
210.04 um, 210.06 um on the row grid. That is above the 208.5 um that the
macros need in the south arm, so the side is now 210.06 um.
