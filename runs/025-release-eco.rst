Release 1.1: the ECO on the release layout
==========================================

Release 1.0 (run 023's layout, DEF MD5 ``f9aee88f49c4``) hands the parent
1,224 outputs driven by the INVx1 that synthesis put after each output
register, which the port buffer step keeps from repair, and hold at FF of
only 5.1 ps. Release 1.1 changes that layout by an ECO, as a block is
changed after hand-off: ``make eco1`` (``flow/eco1.tcl``) on the database
that ``make final`` builds, into ``build/eco1``. It ran on 2026-12-21 at
commit 2973c53, in 46 s on 8 threads for the ECO session and 6 minutes for
the whole target with both extractions, the GDS and the timing reports.
Building again from the same inputs gave the same DEF (MD5
``7d18269daa72``).

Before the script was written, the release was timed in the router with
OpenROAD's extraction of its DEF, under the layout constraints, which check
both modes' paths at once. It read setup +33.8 ps at SS and hold +5.1 ps at
FF, and 391 endpoints under 10 ps of hold, the same count that run 023's
sign-off gives in each mode. 216 of them are ``u_hub`` token stores, and
most of the rest are scan inputs of source entry stores.

What was changed, and why
-------------------------

Output drivers. The kept INVx1 sits next to its register, a median 44 um
from its pin. A port buffer at every output pin was tried first, as each
input has one. The pins of the raster outputs lie along the south edge,
many of them under the SRAM columns, where the core has no rows, and
legalization moved 1,297 cells over 12 rows, one 64.7 um from its pin. That
trial also ran the unrestricted hold repair below, and its detailed route
was stopped at over 5,000 violations. The ECO therefore sizes each kept
INVx1 in place. INVx4 is the least inverter as strong as the port buffer by
Liberty drive (2.18 ps/fF against 2.73 for BUFx4; INVx3 gives 2.91). With
INVx4 the worst sized output read 108 to 124 ps at the pin in two trials,
since the rerouted port nets wind past the columns, so the ECO takes INVx6
(1.56 ps/fF), which adds 1.1 fF on each register's output. Six outputs
whose driver lies over 80 um from the pin got a BUFx4 port buffer at the
pin: ``ras7_data[67]`` (139 um) and ``scan_out[0]``, ``[1]``, ``[3]``,
``[4]`` and ``[15]`` (up to 168 um). The buffer of ``ras7_data[67]`` found
room only 47.0 um from its pin.

Constant outputs. Four constant outputs (``ras0_side[28]``, ``[29]``,
``ras1_side[24]``, ``[28]``) were routed in the release through up to
237 um of wire to a pin 8 to 38 um from the buffer, round the SRAM
columns, and read up to 409 ps at the pin. A port buffer beside the column
routed no shorter in a trial. Routing those four nets again in the ECO
brought them to 45 to 76 ps.

Hold. The router's repair by default also pads endpoints that meet the
margin, and gave 2,641 buffers for the 391 endpoints. Restricted to the
endpoints under the aim and with no cell moves (``tools/eco_repair.tcl``),
aimed at 10 ps it gave 398 buffers, and two endpoints read 9.9 ps once
routed and extracted. Aimed at 10.5 ps it repairs the 522 endpoints under
that with 532 HB1xp67 cells, and all read 10 ps or more once routed. Setup
repair was not needed, and hold repair keeps 25 ps of setup.

Legalization and routing. Every cell of the release is locked while the
new and resized cells are legalized. 482 of those moved over 12 rows
(3.24 um), at most 47.0 um, and all of them 3,666 um together.
The wires of every net on a new or resized cell are taken off, with the
four constant nets, and only those are routed again, after incremental
global routing. The rows are filled again as in the release flow.

Results
-------

The timing rows are the router's timing with OpenROAD's extraction of each
layout (``reports/eco1_release.rpt`` and ``eco1_after.rpt``); the output
rows are ``make output-drivers`` on each layout; the sign-off rows are
``signoff run signoff/prx_eco1.toml --only frozen,slack,electrical`` on the
ECO layout and run 023 on the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS (router, extracted)
     - +33.8 ps
     - +33.8 ps
   * - Hold, FF (router, extracted)
     - +5.1 ps
     - +10.5 ps
   * - Endpoints under 10 ps of hold at FF
     - 391
     - 0
   * - Hold at the SRAM inputs, FF (an estimate)
     - +11.4 ps
     - +14.6 ps
   * - Sign-off setup, SS (both modes' worst)
     - +34.8 ps
     - +34.8 ps
   * - Sign-off hold at FF, func and shift
     - +5.1 ps and +5.1 ps
     - +10.5 ps and +10.5 ps
   * - Sign-off worst slew, SS
     - 306 ps (INVx1 at ``ras7_data[67]``)
     - 273 ps (an ECO hold buffer, ``hold15195``)
   * - Worst output transition at the pin, SS
     - 409.3 ps (``ras0_side[28]``, constant)
     - 100.8 ps (``ras1_data[116]``)
   * - Outputs over 120 ps at the pin
     - 1,230
     - 0
   * - Output drivers weaker than the port buffer
     - 1,224 (INVx1)
     - 0
   * - Output drivers
     - 1,224 INVx1, 113 BUFx4, 8 INVx4
     - 1,223 INVx6, 114 BUFx4, 8 INVx4
   * - Driver to pin, median and largest
     - 43.8 um and 167.8 um
     - 46.7 um and 64.4 um
   * - Cells added, resized, removed
     -
     - 538 (532 hold buffers, 6 port buffers), 1,224, 0
   * - Instances with fill
     - 193,614
     - 194,137
   * - Nets routed again
     -
     - 3,526 (sign-off's frozen check counts 4,122 nets whose wires differ)
   * - Router violations
     - 0
     - 0

Sign-off's frozen check passed all six kept items (ports, logic, clock
tree, pins, pin order, outline) with 538 cells added, 0 removed, 1,224
resized, 1,153 moved and 4,122 nets rerouted. It counts more moved cells
and rerouted nets than the ECO's own summary, since fill cells come and go
and the router also reroutes some neighbours of the changed nets.

::

  PASS  frozen       6 of 6 items passed, 335 s
  PASS  electrical   13 of 13 items passed, 711 s
  PASS  slack        45 of 45 items passed, 715 s
  figures: period_ns=0.741 setup_slack_ns=0.034772 hold_slack_ns=0.010518

What was not done
-----------------

- The worst slew in the block is now an ECO hold buffer (HB1xp67) driving
  14.7 fF at 273 ps, within the 320 ps limit. The ECO runs no slew repair
  after hold repair.
- The output figures are the slow corner's, at the specification's port
  loads, with none of the parent's wire.
- The sized drivers stay a median 46.7 um from their pins. Only the six
  drivers over 80 um got a buffer at the pin, since the rows at the south
  pins have no room for more.
