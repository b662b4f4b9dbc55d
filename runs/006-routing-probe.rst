Routing probe of the placement
==============================

Cause
-----

The floorplan makes the notch unusable with a polygon die, and the macro
grid joined the macros' M4 supply bars up to M7. Neither can be judged at
placement, so the placement of run 005 was routed in a separate session
(global route, then detailed route with 4 threads, no clock tree), only to
see what the floorplan leaves to the router. Its routes were not kept.

The router left 7,125 violations after 6 rounds and reported two causes
that no wire can mend:

::

  [WARNING DRT-9950] 166 violations lie between ports or fixed metal and a
  notch of the die, which counts as an obstruction (first: gclk). No wire
  mends them.
  [WARNING DRT-9910] 7125 violations are left after 6 rounds; this layout
  does not close.

- Every pin on the notch's east-facing edge touched the notch, which the
  router treats as an obstruction, and broke end-of-line spacing on M4 and
  M6 (166 markers, two for each of the 83 pins).
- The macro grid's M5 to M6 and M6 to M7 connects stacked vias on the thin
  M4 supply bars of the macros, and their V6 cuts broke cut spacing (3,549
  markers).

Fix
---

The notch-edge pins now stop 0.1 um short of the notch edge, and the macro
grid joins only M4 to M5. The core straps already run on over the macros
and join M5 to M9 there. Run 006 placed the third synthesis with both
changes and was routed the same way.

=====================================  =========  =========
Figure                                 Run 005    Run 006
=====================================  =========  =========
Worst setup slack, slow (ps)           48.1       26.9
Total negative slack (ps)              0.0        0.0
Instances                              94,642     93,939
Router violations left                 7,125      3,363
Of these, V6 cut spacing               3,549      0
Of these, at the notch edge            166        0
Of these, others in the macro band     3,364      3,359
Of these, elsewhere                    46         4
=====================================  =========  =========

The slack moved by 21 ps although only the pins and the grid changed, so a
change of that size can come from small floorplan changes alone.

Open
----

Of the 3,363 markers left in run 006, 3,359 lie in the macro band, most of
them on M4 at the macro pins. There the LEF leaves 24 nm between the end of
each signal pin and the end of the next supply bar, and the router's wires on
the pins short to the bars or break their end-of-line spacing (in run 005, for example
``net:_022139_ net:VSS`` at (50.484, 2.208) on M4, beside the pins of
``u_rob0.u_attr_hi.u_sram``). This is left to the routing stage. The pins
now lie 0.1 um inside the notch edge rather than on it, which the parent's
router must reach. The clock tree was not built for either probe.
