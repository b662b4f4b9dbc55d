Power grid for the IR drop limit
================================

Sign-off of the grid used in runs 009 and 010 failed the static IR drop
limit of 3% on both rails, with the grid fed at its points on the M9 straps:

::

  FAIL  ir  drop/VDD: 11.533 % (at most 3), 80.7 mV at u_rob7.u_attr_hi.u_sram (203.602, 19.104)
            drop/VSS: 14.378 % (at most 3), 101 mV at u_rob4.u_attr_hi.u_sram (139.558, 18.72)
  note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 19 points of power.sources

This run finds the cause, changes the M8 and M9 straps and the feed lattice,
and repeats the layout flow and the power and IR checks on the new grid.

Cause
-----

The drop is a broad slope from the north arm down to the macro rows, not a
step at the macros. On VSS the cells sit at about 20 mV near the north edge
and at 75 to 100 mV along the attribute macros, and on VDD the cells beside
``u_rob7.u_attr_hi.u_sram`` see 71 mV against 80.7 mV at its pins. Sign-off
analyses 140 mW, of which the 24 macros draw 106 mW (4.4 mW each: 2.9 mW
from Liberty and the 1.5 mW that the limits add). About 150 mA of each
rail's 200 mA is therefore drawn in the macro rows between y = 2 and 72 um,
and each feed point there delivered 15 to 18 mA, against 4 to 5 mA in the
north arm.

Sign-off takes the kit's 0.4 ohm a square for M7, M8 and M9 alike, so a
1.6 um M9 strap has 0.25 ohm per um. A feed point's current ran along its
strap to the next M8 strap of its net, up to 17 um away: at 17.6 mA that is
about 70 mV. The macros' own connections (M4 bars to M5) and the M5 and M6
straps added only a few millivolts, as the trials below show.

Grid trials
-----------

Each trial rebuilt the grid with ``pdngen`` on the routed layout of run 010
(signal wiring removed), gave every instance its power from sign-off's
power report (``power/instances.tsv``) with 1.5 mW added to each macro, set
the kit's sheet and cut resistances (M1 to M9 and V1 to V8), and fed the
net at 1.6 um squares on the feed lattice before ``analyze_power_grid``. On
the old grid this gives 11.43% (80.0 mV) on VDD and 14.22% (99.5 mV) on VSS,
within 1% of sign-off's figures. The scripts are in ``build/ir`` and are not
part of the flow.

Making one layer ideal in turn shows where the VSS drop builds up on the old
grid: 19.1 mV is left with M9 ideal, 88.0 mV with M8 ideal, 97.4 mV with V7
and V8 ideal, and 51.8 mV with M7 ideal. On trial A below, ideal M7 leaves
19.1 mV, ideal M6 and V6 22.2 mV, and ideal M5 and V5 19.0 mV, against 26.0.

=============  ==================  ===========  =============  ======  ======
Trial          M8 (um)             M9 (um)      First column   VDD     VSS
=============  ==================  ===========  =============  ======  ======
Runs 009, 010  1.6 at 20           1.6 at 40    12.16          11.43%  14.22%
A              2.0 at 8            2.0 at 8     12.16                  3.72%
B              2.0 at 6            2.0 at 8     12.16                  1.81%
C              1.5 at 5, centred   2.0 at 8     12.16          3.20%   1.87%
D              1.4 at 5, centred   1.8 at 8     12.16          3.26%   2.02%
E (chosen)     1.4 at 5, centred   1.8 at 8     5.0            2.09%   2.23%
=============  ==================  ===========  =============  ======  ======

Widths are given at their pitch for each net, and the first column is the x
of the westmost power feed column. Trial A put the feed rows between two
ground M8 straps, 4 um from each, and trial B happened to have a ground strap
under the VSS row at y = 20 um: the 12 mV between them is the cost of the
run along M9 from a feed point to its first V8 array. In trial D the VDD
column nearest ``u_rob7.u_attr_hi.u_sram`` was 31 um west of its centre, and
VDD failed there.

Fix
---

M8 and M9 carry no signals, so their straps are made as dense as the rules
allow, and M1 to M7 are left as they were.

- M9 straps are 1.8 um wide at 8 um for each net, power and ground 4 um
  apart. The feed lattice's 40 um is a multiple of 8, so every feed point
  stands on a strap of its net.
- M8 straps are 1.4 um wide at 5 um for each net, placed so that each row of
  feed points (y = 20 + 40k um) lies midway between a power and a ground
  strap. Each feed point then reaches a V8 array of its own net 1.25 um away.
- Both widths stay below the 2.0 um maximum width of M8 and M9, and the gaps
  (2.2 um on M9, 1.1 um on M8) above the 1.0 um spacing of wide metal.
- The feed lattice keeps its pitch of 40 um in both directions, with each
  ground column 20 um east of a power column. Its first power column moved
  from x = 12.16 to 5.0 um (``source_offset``). The power column nearest
  ``u_rob7.u_attr_hi.u_sram`` (centre x = 203.6 um) then moves from 31 um
  to 1.4 um away, and the nearest ground column from 11 um to 19 um. The
  outline holds six power columns at this offset, so VDD has 24 feed points
  instead of 21, and VSS keeps 19.
- ``flow/power_sources.py`` lays the lattice out from ``source_offset``,
  whatever the strap pitch, and stops when a column has no strap of its net
  beneath it. On the floorplan of run 010 with the new settings it stopped
  with ``power_sources: no strap under the feed column at x = 5 um``.

M5, M6 and M7 keep their straps, so the free M6 tracks over the macro rows
(run 009) and the M5 and M7 tracks to the raster pins are unchanged. The
macro grid still joins only M4 to M5.

Results
-------

The whole layout flow ran with the new grid in a separate folder
(``make final PNR_DIR=build/pnr-ir``, 8 threads for routing), and ended with
190,437 instances after 111 s of detailed routing. The floorplan
wrote 24 VDD and 19 VSS feed points, and ``flow/power_sources.toml`` was
written from it (``make power-sources``).

===============================  ==========  =========
Figure                           Run 010     Run 014
===============================  ==========  =========
Worst setup slack, slow (ps)     50.6        53.4
Total negative slack (ps)        0.0         0.0
Worst hold slack (ps)            4.9         5.0
Router violations                0           0
Design area (um2)                21,792.9    21,817.7
===============================  ==========  =========

At the cut between ROB 3 and ROB 4, global routing found the same 900 free
M6 tracks over the macro rows as before, and used 53.8% of them (53.3% in
the layout flow's own run of the same hour, 51.0% in run 009). Global
routing left 111 gcell edges over the adjusted capacity and none over the
real one.

The trial analysis of the routed layout itself, with the grid as routed,
gives 2.09% (14.6 mV) on VDD and 2.23% (15.6 mV) on VSS. Instances that the
power report of run 010 does not name (new buffer names) carry no power in
it, so this figure is close to, but not the same as, sign-off's.

Sign-off's power and IR checks then ran on this layout
(``signoff run signoff/prx.toml -j 4 --only power,ir --out
build/signoff/ir-check -D layout_dir=build/pnr-ir``, 1,591 s), with the
committed feed points:

::

  PASS  power        4 of 4 items passed, 1233 s
  PASS  ir           2 of 2 items passed, 1591 s
          note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 19 points of power.sources
  figures: power_mw=140.06

  drop/VDD: 2.0983 % (at most 3), 14.7 mV at u_rob3.u_attr_lo.u_sram (105.484, 19.104)
  drop/VSS: 2.1604 % (at most 3), 15.1 mV at u_rob5.u_attr_hi.u_sram (160.888, 18.72)

The macros drew 107.1 mW of the 140.1 mW.

=========  ===========================  ===========================
Rail       Grid of runs 009 and 010     Run 014
=========  ===========================  ===========================
VDD        11.533% (80.7 mV)            2.098% (14.7 mV)
VSS        14.378% (101 mV)             2.160% (15.1 mV)
=========  ===========================  ===========================

Sign-off's grid, macros and routing checks passed on the same layout
(``--only grid,macros,routing``, 990 s): every supply pin reaches the grid,
and the router's checker and the trace of wires found no marker, open or
short with the new straps.

::

  PASS  grid         7 of 7 items passed, 101 s
  PASS  macros       7 of 7 items passed, 352 s
  PASS  routing      6 of 6 items passed, 990 s

The worst points now lie at the attribute macros in the middle of the rows,
not at the east end, and each rail stays at or under 6 mV from y = 80 um
northward.

Not checked
-----------

- DRC of the new M8 and M9 straps was not run, since sign-off's DRC ran
  for about 90 minutes on run 010. The router's check leaves spacing between supply wires to
  DRC, and the widths and gaps were chosen from the technology LEF and the
  DRC deck's M8 and M9 rules, and measured in the floorplan's DEF only.
- Of sign-off, only the power, IR, grid, macros and routing checks ran on
  this layout. Timing, DRC, LVS and the rest were not run on it.
- The analysis carries 4.4 mW for each macro, because sign-off adds the
  limits' 1.5 mW to the Liberty figure. Against the 1.5 mW alone the margin
  would be larger.
- Current density is not judged, since the kit states no limits.
- The margin rests on the feed rows lying midway between M8 straps and on
  the first power column at x = 5.0 um. The parent level must place its
  bumps on this lattice (columns at x = 5 + 20k um, alternating power and
  ground, rows at y = 20 + 40k um), and a shift of the lattice needs new M8
  and M9 offsets.
- Sign-off, like the trials, feeds each point over a 1.6 um square, so the
  spreading of a real bump over several straps is not credited.
