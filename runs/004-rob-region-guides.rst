ROB registers guided into their raster slices
=============================================

Cause
-----

In run 001 the ROB logic did not stay in its raster slice. The registers
named ``u_rob2.*`` had their median at x = 141 um, in slice 4, while the
slice above raster 2's pins spans x = 81.6 to 103.8 um. The floorplan plans
each ROB in the slice above its raster's pins, so that its raster outputs
and SRAM pins stay short.

Fix tried
---------

Before timing-driven placement, a placement region was made for each
raster slice of the south arm, and the 4,728 named ROB instances were added
to the region of their raster. The netlist is flat, so only registers and
other named instances could be guided, and their logic was left to follow
them.

Result
------

The placer took each region's area away from the rest of the design. The
top level was left 83.7% full, it raised the target density to 0.84
(GPL-0302), and legalization moved cells up to 203 um.

==============================  =========  =========
Figure                          Run 003    Run 004
==============================  =========  =========
Worst setup slack, slow (ps)    38.7       -735.8
Total negative slack (ps)       0.0        -281,426.9
Instances                       94,809     100,710
Top-level utilization in GPL    58.4%      83.7%
Routable by the check           yes        no
==============================  =========  =========

::

  [INFO GPL-0014] Region name: top-level.
  [INFO GPL-0018] Movable instances area:      12425.353 um^2
  [INFO GPL-0019] Utilization:                    83.657 %
  [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.

A second try marked the regions INCLUSIVE, so that other cells could share
them. The placer still counted the top level as 83.6% full, so that run
was stopped during global placement and its figures were not kept.

The guides were taken out. Keeping the ROB logic in its slice needs a guide
that the placer honours without closing the area to other cells, or
placement by module, which a flat netlist does not give. Timing met without
it in run 003, so it is left open. In run 005 the median registers of
``u_rob0`` and ``u_rob1`` still lie three slices east of their own.
