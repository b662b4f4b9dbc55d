Partial blockages at the header macros' pin edges
=================================================

Cause
-----

Run 001 foretold about 2,000 of its 9,399 routing violations within 3 um
of the pin edges of the eight header macros, where placement packs
cells right up to the 210 pins of each macro.

Fix tried
---------

A strip 2.16 um wide along each header's pin edge, just past the halo and
the row end caps, was given a placement blockage with a 40% density cap.
The first try began the strip at the macro edge, over the row end caps, and
``check_placement`` failed with DPL-0033. The strip was then begun 1.296 um
from the macro edge, past the halo and the end caps.

Result
------

Runs 002 and 003 placed the same netlist (the second synthesis, 80,556
instances) with the same scan stitcher, and differ only in the strips.
Run 001 had the first synthesis. The strips moved the crowding a little but
did not remove it, and repair needed more buffers and reached less slack.

=============================  =========  =========
Figure                         Run 002    Run 003
=============================  =========  =========
Header pin-edge strips         yes        no
Worst setup slack, slow (ps)   33.8       38.7
Total negative slack (ps)      0.0        0.0
Worst hold slack, fast (ps)    -9.7       -10.4
Instances                      94,745     94,809
Repair buffers inserted        1,331      717
Foretold routing violations    9,870      9,746
=============================  =========  =========

The strips were taken out of the floorplan. The crowding at the macro pins
is left to the router, which the check expects to close it.
