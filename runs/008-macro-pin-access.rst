Macro pin access in detailed routing
====================================

Run 006 left 3,359 router violations at the macro pins. This run found
their cause on the global routes of run 007 and mended it in the detailed
route stage, ``flow/route.tcl``. Each try below is one detailed route of
the same global routes with 8 threads, stopped once its trend was clear.

Cause
-----

The signal pins of ``fakeregfile_128x64`` are 24 nm squares on the macro's
pin edge, one every 144 nm, on M4. The supply bars start 24 nm inside the
pin's inner end, and every third pin lies in line with a bar. The least
M4 area is 0.002 um2, three and a half times a pin.

The markers of run 006 and of the first try were placed relative to their
macro's pin edge. Almost all lay 40 to 100 nm inside the edge, past the
pins' inner ends:

::

  1874  Fixed Spacing  M4  (wire to the macro's M4 obstruction at 100 nm)
   148  Same Net       M4  (least area, NS Metal in the router's table)
   337  Short          M4  signal against VDD or VSS (run 006)

For example ``net:_022139_`` on ``u_rob0.u_attr_hi.u_sram`` had metal from
47 to 100 nm inside the edge. The router reached each pin with a V4 via
from M5 and a short stub, and brought the net's M4 shape to the least area
with a patch that ran into the macro, onto the bars and up to the
obstruction. A V4 via on the pin adds a 46 nm landing, 11 nm past the
pin's inner end. Where an M5 track runs 8 nm inside the edge (at the
mirrored attribute macros of ROB 2, for example, at x = 90.540 um), the
router also dropped its vias there, 7 nm past the pin.

Tries
-----

=====  ====================================================  ==============
Try    Change                                                Violations
=====  ====================================================  ==============
1      vias on M4 kept inside their pins                     2,717 (pass 5)
2      as 1, and an M4 keep-out inside each macro from the   14,354 (pass 3)
       middle of its pins
3      as 1, and an M4 stub from the middle of each pin      3,450 (pass 7)
       132 nm out into the channel
4      as 3, and a V4 keep-out 100 nm deep along each pin    661 (pass 5)
       edge inside the macro
=====  ====================================================  ==============

The keep-out of try 2 did not stop the patches, which the router needs for
the least area, so the wires broke the keep-out instead. The stubs of try 3
give each pin's net the least area outside the macro, and the patches went
away. The V4 keep-out of try 4 moves the last vias off the pins into the
channel. The stubs stay in the layout as part of each net, and the V4
keep-outs are taken out before the final DEF is written.

Open
----

Try 4 was the last one run here, and its result is given with the full
flow's run.
