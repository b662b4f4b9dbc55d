Scan through the inferred clock gates
=====================================

This run took the netlist of run 009 through the whole flow again, with the
scan changes below and the clock tree and estimate changes of runs 011 and
012. Its layout is the one that the checks and the layout sign-off of run 013
read. Its power grid is still that of run 009, since the grid of run 014
came later.

Cause
-----

On run 009 ``make scan-shift`` passed 9 of 16 chains. Synthesis inferred 27
clock gates (``clockgate$_N``, ICGx1) and tied their test enable low, so in
shift the 151 flops behind them are clocked only while the functional enable
happens to be 1. The 368 clock gates of the RTL's own wrapper take their test
enable from ``scan_en`` and were not affected.

The four-state check of the routed netlist found ``scan_out[11]``, ``[12]``,
``[13]`` and ``[15]`` unknown after reset. Chains 11 to 13 end on the register
port's held write data and address (``u_regs.hold_wdata``,
``u_regs.hold_addr``), and chain 15 on ``u_rob7.ras_data``, which have no
reset. A chain's output then stays unknown in functional mode until its last
flop first loads.

Fix
---

- The scan swap at the floorplan (``flow/scan_swap.tcl``) now finds every
  clock gate whose test enable is driven by the tie-low cell and connects it
  to ``scan_en``. The log of this run reads
  ``scan: 27 clock gates take their test enable from scan_en``.
- The stitcher (``flow/scan_stitch.tcl``) puts an AND2x2 between each chain's
  last flop and its ``scan_out``, with ``scan_en`` on the other input, so that
  the port reads 0 in functional mode and passes the chain in shift. The cell
  is set in ``flow/pnr.toml`` (``[scan] output_gate``). The gates are named
  ``scan_out_gate_N``.

The gates join the layout before timing-driven placement, so they are placed,
sized and timed with the rest. The inversions of each chain do not change.

Results
-------

Run 010 also read the layout constraints as changed during this work, which
keep hold checked across the register port's crossings.

======================  ========  ========  =========  ==========  ==========  ========
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Instances   Area (um2)  Wall (s)
======================  ========  ========  =========  ==========  ==========  ========
Placement               36.8      0.0       -9.7       83,485      20,265.1
Clock tree              60.8      0.0       5.5        96,111      21,397.8    39
Global route            41.8      0.0       6.2        102,748     21,792.9    66
Detailed route                                                                 123
ECO                     50.6      0.0       4.9                                13
Final                   50.6      0.0       4.9        190,293     21,792.9    18
======================  ========  ========  =========  ==========  ==========  ========

Setup is at the slow corner and hold at the fast corner, from each stage's
own reports. The router ended with 0 violations on 932,866 um of wire and
1,117,555 vias, and the ECO stage found setup and hold met. The whole flow
from synthesis to GDS took 8 minutes.

The checks on run 010's routed netlist:

::

  fourstate: netlist of build/pnr/prx.final.def
  FOURSTATE PASS

  scan_shift: FAIL cannot cut chain 5 at flop 650: cut after 1256 flops:
    net _007444_ reaches no scan input

=========================================  ==========================  ===========================
Check                                      Run 009                     Run 010
=========================================  ==========================  ===========================
Four-state, routed netlist                 4 scan outputs unknown      Pass
Clock gates with SE not from scan_en       27 (151 flops)              0
Chains traced by the project's check       16 of 16                    0 of 16, each ends at its
                                                                       AND gate
Chains that shift, tracer through AND2     not run                     16 of 16, no macro enable
=========================================  ==========================  ===========================

The project's scan check (``scripts/scan_shift.py``) follows a chain only
through buffers, inverters and lockup latches, so it stops at the new
gates and reports every chain cut, and ``make scan-shift`` fails, its bad
case included. A copy of the script outside the project, which also passes
an AND2 whose other input comes from ``scan_en``, traced all 16 chains with
0 flops behind a gate without ``scan_en``, and the simulator shifted all 16
with 0 mismatches and 0 macro enables in shift. The same copy on the bad
input cut chain 5 after 650 flops, with 629 mismatches and 2,520 enable
errors, as the check's own record gives for run 009. The check must learn
the gate before ``make scan-shift`` can pass, and it stays a listed miss
until then.
