Placement of the second synthesis
=================================

Cause
-----

The netlist was synthesized again during run 002 (80,556 instances, 20,794
flops, 12,632 um2 of standard cells, against 79,237, 20,697 and 12,494 um2
in run 001). The scan stitcher had also changed. A flop now counts as a
possible synchronizer first stage when a flop of the other clock lies
within three gates of its data input, since the acknowledge synchronizer's
first stage sits behind its reset gate and the earlier trace through
buffers and inverters alone missed it. Run 003 places this netlist with the
floorplan of run 001, as the reference for run 002.

Results
-------

::

  worst setup slack (slow)  38.7
  total negative slack      0.0
  worst hold slack (fast)   -10.4
  instances                 94809
  design area               21770.9
  routable                  1

The summary's hold line took the worst of both corners, so its -10.4 ps is
at the slow corner. Read again from the saved database, hold at the fast
corner alone is -9.7 ps, and the summary now names each corner. The worst
setup paths still run inside ``prx_window``, from
``pair_oldest[5]`` to ``window_limit[15]``. The 16 chains hold 1,299 and
1,300 flops, with two lockup latches. 2.7% of the standard cells are SLVT.
The L-shaped core is 65.0% full, and ``scripts/check_floorplan.py`` passes
all 60 of its checks on the placed DEF.

The outline script now asks for a side of 217.62 um for 58%. The side
stays at 217.08 um, where the synthesized netlist fills 58.2% of the core,
until the RTL is frozen.

::

  [INFO GRT-9041] The design will route. A first detailed routing leaves
  9746 violations among 93520 nets, 1.2 a net where they lie ...

``signoff run --early`` on this placed DEF passed all five of its checks
(lock, the tap rule, exceptions, constrained endpoints and the SDC), with
90,370 timed endpoints. Three placements of this netlist wrote the same DEF
(sha256 330d2dc4). Their inputs differed only in comments and report lines,
and one of them ran in another build folder, so with the pinned thread
counts the runs repeat exactly.

Not checked
-----------

Nothing was routed, and the clock tree was not built, so hold and the port
budgets that follow the tree are open.
