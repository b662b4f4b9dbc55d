First placement of the synthesized netlist
==========================================

The first synthesis of the full design (79,237 instances, 20,697 flops,
12,494 um2 of standard cells and 24 register file macros) was taken
through the floorplan and placement stages. The run fixed the outline and
checked that the floorplan, the pins, the grid and the scan chains hold on
the real netlist.

Outline
-------

``flow/size_outline.py`` sized the bounding square for 58% utilization of
the L-shaped core, with cells, taps and macros counted. The side came out
at 216.71 um and was rounded up to the row grid, so the committed side is
217.08 um. The least side that holds the raster slices and their macros is
208.50 um, so the area sets the outline, not the macros.

::

  standard cell area um2       12493.8
  macro area um2               6741.5
  side for the target um       216.71
  side on the row grid um      217.08
  utilization at committed     0.578
  with scan flops swapped      0.623

The swap to scan flops adds 4.5 points before any repair. After placement
the L-shaped core is 64.6% full.

Results
-------

Timing is at the slow corner with ideal clocks, 5% derates and the 22 ps
setup uncertainty of the layout constraints.

::

  worst setup slack (slow)  46.4
  total negative slack      0.0
  worst hold slack (fast)   -9.7
  instances                 92658
  design area               21619.8

The worst path runs inside ``prx_window``, from ``pair_oldest[43]`` to
``window_base[1]``, with 644.7 ps of arrival against 691.1 ps required.
The hold line is the worst of both corners. The hold misses are at SRAM
address and data inputs, which are left to
hold repair after the clock tree.

All 20,693 plain flops were swapped and stitched into 16 chains of 1,293
and 1,294 flops, with two lockup latches where chains 11 and 13 pass from
``gclk`` to ``rclk`` flops. Timing-driven placement and repair added 2.1%
SLVT cells (1,669 of 88,539 standard cells).

The routability check on a copy of the placement foretold 9,399 detailed
routing violations among 91,437 nets, with 4% of the die asking for more
than 100% of its tracks. The tightest spots are the pin channels between
the attribute macros and the pin edges of the header macros.

::

  [INFO GRT-9041] The design will route. A first detailed routing leaves
  9399 violations among 91437 nets, 1.0 a net where they lie ... The
  tightest area, (43.3, 5.7) (45.6, 8.0) um, asks for 123% ...

Not checked
-----------

The routability figure came from a separate session on the saved database,
since the stage did not yet run the check. ``signoff run --early`` was not
run on this placement. The ROB registers do not all stay in their own
raster slice (run 004 tried to guide them).
