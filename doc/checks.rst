Project checks
==============

Sagamore-PRX is judged by the sign-off command, which checks function,
timing, layout and power from its own configuration. A few targets of the
specification are not measured there. The project's own scripts cover them,
and each one runs as a make target. A layout counts as signed off against
the requirements only when sign-off passes and every one of these scripts
passes on it. Every script fails when it cannot run (a
missing file, a line it cannot parse, a crash), and each one was seen to fail
on a bad input that is kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
   * - ``fourstate``
     - No control output is unknown after both resets, in four-state
       simulation of the RTL and of the synthesized and laid-out netlists
     - None unknown
   * - ``slvt-share``
     - Share of SLVT instances in the laid-out design
     - 35% of instances
   * - ``scan-shift``
     - A known pattern shifts through all 16 chains of the laid-out netlist, and
       no macro is read or written during shift
     - Every chain, every bit
   * - ``rc-fit``
     - Per-layer R and C for M1 to M7 fitted to extraction, and the
       capacitance estimate from the routed layout's global routes against
       extraction
     - The specification's (Timing, Wire estimates)
   * - ``stage-margins``
     - Setup slack lost from each stage to sign-off, in the stage's tail of
       least-slack endpoints, and the flow's margins against the
       specification's table
     - 99.9% of the tail within the margin, no endpoint that met it failing
   * - ``ir-summary``
     - Worst static IR drop on each rail, from sign-off's voltage files
     - 3% of the supply
   * - ``output-drivers``
     - Each output's driver cell, its distance to the pin and the transition
       at the pin at SS, and the driver's drive against the port buffer's
     - 120 ps, and no driver weaker than ``BUFx4_ASAP7_75t_L``
   * - ``spares``
     - The spare cells of the routed layout by kind and region, each free
       spare's inputs on its tie nets and each spare flop clocked (1.5 GHz
       grade)
     - At least one spare, no fault
   * - ``check-floorplan``
     - Outline, notch, pin sides and order, macro placement and scan chains
       of the placed design
     - Every item of the specification's floorplan
   * - ``views-check``
     - Each hand-off view read back by the tool that consumes it, and its
       timing against sign-off's slack (see the integration notes, Views)
     - Within 5 ps of sign-off

Running the checks
------------------

You run one check with its target, for example ``make scan-shift``, or all
of them with ``make checks``. Each target first runs its bad case, which must
fail for the expected reason, and then the check on the design. ``make
checks`` runs every check whose design inputs exist. A check without its
inputs is listed as not run, with the missing files, and only its bad case
runs. It ends with a line such as ``checks: 2 passed, 1 failed, 3 not run``,
and fails on any failed check. With ``CHECKS_STRICT=1`` it also fails on a
check that did not run, which is how it must run for sign-off.
``check-floorplan`` and ``views-check`` are not part of ``make checks``.
``make signoff`` runs ``check-floorplan`` before the sign-off, and you run
``views-check`` after a whole sign-off run, since it compares the views with
that run's slack.

The checks read what the flow left in ``build`` and never start synthesis or
layout. Their reports and logs go to ``build/checks``. You can point a check
at another run with its variable, for example
``make scan-shift CHECKS_SCAN_DEF=build/pnr/prx.final.def``.

.. list-table:: Inputs
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``CHECKS_SYNTH_NETLIST``
     - ``build/synth/prx.synth.v``
     - ``fourstate``
   * - ``CHECKS_SCAN_DEF``
     - ``build/pnr/prx.final.def``, else ``route.def``, else ``place.def``
     - ``fourstate``, ``scan-shift``, ``slvt-share``
   * - ``CHECKS_SCAN_CHAINS``
     - ``build/pnr/reports/scan_chains.rpt``
     - ``scan-shift``
   * - ``CHECKS_ROUTED_DEF``
     - ``build/pnr/prx.final.def``, else ``route.def``
     - ``rc-fit``
   * - ``CHECKS_ROUTED_ODB``
     - The database beside ``CHECKS_ROUTED_DEF`` (``prx.final.odb``)
     - ``rc-fit``
   * - ``CHECKS_GRT_SPEF``
     - ``build/pnr/reports/grt_estimate.spef``, reported where it exists
     - ``rc-fit``
   * - ``CHECKS_FLOW_RC``
     - ``build/pnr/layer_rc.tcl``, the flow's wire values
     - ``rc-fit``
   * - ``CHECKS_STAGE_PLACE``, ``_CTS``, ``_GRT``
     - ``build/pnr/reports/place_endpoints.tsv``, ``cts_endpoints.tsv``,
       ``grt_endpoints.tsv``
     - ``stage-margins``
   * - ``CHECKS_SIGNOFF_DIR``
     - ``build/signoff/prx``
     - ``stage-margins``, ``ir-summary``
   * - ``CHECKS_SIGNOFF_CONFIG``
     - ``signoff/prx.toml``
     - ``ir-summary``
   * - ``OUTPUTS_DEF``, ``OUTPUTS_SPEF``
     - ``CHECKS_ROUTED_DEF`` and ``build/views/prx_SS.spef``
     - ``output-drivers``
   * - ``OUTPUTS_BAD_DEF``, ``OUTPUTS_BAD_SPEF``
     - ``build/pnr/prx.final.def`` and ``build/views/prx_SS.spef``, the
       release 1.0 layout
     - ``output-drivers-bad``

``make checks`` runs the six checks above ``output-drivers`` on the release
1.0 layout. ``make checks-eco1`` runs all seven on the release 1.1 layout
in ``build/eco1``, against the sign-off run of ``signoff/prx_eco1.toml``,
with the release's stage tables and scan chains, since the ECO keeps both.
Its reports go to ``build/checks-eco1``.

Four-state reset
----------------

The testbench ``tb/fourstate_tb.sv`` instantiates ``prx`` with every input
driven to a known value. The sources offer beats through the reset, and both
clocks run (``gclk`` at 741 ps, ``rclk`` at 10 ns). Both resets are asserted
from time zero. ``rrst_n`` is released after six ``rclk`` cycles and
``grst_n`` about 4 ns later. While a reset is asserted, ``src{s}_ready``,
``ras{r}_valid`` and ``reg_ack`` must be 0. After both are released, those
outputs and ``scan_out`` (with ``scan_en`` at 0) must be known at every
falling edge for 64 ``gclk`` and 12 ``rclk`` cycles.

The simulator runs it on the RTL with the clock-gate and macro models of
``sim/``, on the synthesized netlist and on the netlist written from the
layout's DEF (the routed one where it exists). The netlists use the kit's cell models, which
``scripts/scan_shift_cells.py`` copies at run time into ``build/checks/cells``
for the LVT and SLVT flavours. That copy gives flop and latch outputs a delay
of 20 ps, so that a flop behind a clock gate cannot sample the next value of
the flop before it in a simulation without delays. Only the laid-out
netlist has the scan chains on ``scan_out``, because they are stitched after
the first placement.

The bad input ``tests/cases/checks_fourstate_ack_reset.patch`` takes the
reset out of the register port's ``rclk`` request state (``req_open``) in a
copy of the RTL. ``reg_ack`` is then unknown from 92 ns on, and the run
fails (``make fourstate-bad``).

SLVT share
----------

``scripts/slvt_share.py`` reads the components of a DEF, or the cell
instances of a netlist, and counts cells whose names end in ``_SL``. Taps,
fillers and decaps are left out of the base, and macros are kept in it. The
limit comes from the technology set-up, which takes it from the
specification (Timing). The bad input ``tests/cases/checks_slvt_over.def``
has 8 SLVT cells among 20 logic instances and fails at 40.0% (``make
slvt-share-bad``).

Scan shift
----------

``make scan-shift`` writes a netlist from the layout's DEF with OpenROAD
(``scripts/scan_shift_netlist.tcl``) and then takes three steps:

#. ``scripts/scan_shift.py prepare`` traces each chain from ``scan_in[i]``
   to ``scan_out[i]`` through scan inputs, lockup latches, buffers and
   inverters. It compares
   the length, the lockup latches and the first and last flop with the
   flow's chain report, counts the inversions (every SDFH flop inverts,
   because it has only QN, and so do the repair inverters on the path), and
   notes flops whose clock passes a clock gate with a test enable that does
   not come from ``scan_en``. It then writes the shift testbench.
#. The simulator runs the testbench with ``scan_en`` and ``test_mode`` at 1,
   both resets released and both clocks at 10 ns in phase. A different
   pseudo-random bit stream enters each chain for twice the longest chain
   plus eight cycles, so that every chain is loaded, shifted and unloaded.
   Each output must give back the bit that entered the chain's length
   before, inverted where the chain inverts. A monitor bound into every
   ``fakeregfile_128x64`` requires both enables to be 0 at each clock edge
   in shift and counts the edges, so that a macro whose clock stops cannot
   pass unseen. The macro model stops on a same-word read and write. This
   covers the design review's same-word collision in shift (Findings on the
   first plan, DR-4).
#. ``scripts/scan_shift.py judge`` reads the log, measures the delay at
   which each output repeats its input, and writes
   ``build/checks/scan/scan_shift.rpt``.

The bad input ``tests/cases/checks_scan_cut.txt`` is applied to a copy of
the laid-out netlist. It ties the scan input of flop 650 of chain 5 low and
drives the write enable of ``u_rob2.u_header.u_sram`` from ``scan_en``. On
run 009 the trace then reports chain 5 cut after 650 flops, the simulation
gives 629 mismatches on it, and the monitor counts 2,520 enable errors (one
for each shift cycle), so the run fails (``make scan-shift-bad``).

RC fit
------

The check holds the flow's wire estimate at global route to extraction, as
the specification defines the comparison (Timing, Wire estimates). It runs
four steps into ``build/checks/rc``:

1. ``scripts/rc_fit.py extract`` runs inside OpenROAD's Python on the routed
   DEF. It writes each net's routed length on every layer and its vias by
   cut layer (``wires.tsv``), and extracts the parasitics with the
   platform's ``rcx_patterns.rules`` (``extracted.spef``).
2. ``scripts/rc_estimate.tcl`` runs in the router on the routed layout's
   database (``prx.final.odb``). It writes the global routes that the
   database keeps (``global_routes.txt``) and estimates from them with the
   global route stage's set-up (``estimate_slow.spef``). The routes include
   the ECO's reroutes, so the estimate covers exactly the routed netlist.
3. ``scripts/rc_fit.py routes`` turns the global routes into per-layer
   lengths and vias by cut layer (``routes.tsv``).
4. ``scripts/rc_fit.py fit`` compares, fits and judges, and writes
   ``rc_fit.rpt`` and ``layer_rc.tcl``.

.. list-table:: Contents of the report
   :header-rows: 1

   * - Part
     - Contents
   * - Global routes against routed wires
     - Length on each layer and vias on each cut layer, summed over the nets
       that are compared, and the nets whose global route is over 1.5 times
       their routed wire
   * - Fit
     - Per-layer and via capacitance fitted to the global routes, per-layer
       and via resistance fitted to the routed wires, both by least squares
       with no negative value, beside the flow's values
   * - Per-layer estimate
     - The flow's ``set_layer_rc`` capacitance (``CHECKS_FLOW_RC``) applied
       to the global routes, and the fitted values applied to the same
       layout, against extraction
   * - Global route stage
     - The stage's own estimate (``grt_estimate.spef``), where it exists.
       After an ECO that repairs, some of its nets are not in the routed
       netlist.
   * - Estimate
     - The estimate of step 2 against extraction, which decides the result

Capacitance is fitted to the global routes, because an estimate sees only
those. Resistance is fitted to the routed wires, because extraction gives
each layer a fixed resistance per micron, and a fit to the global routes
would fold their length and layer errors into the metal. The technology LEF
gives the vias no resistance, so this extraction takes them as shorts, and
the fitted via resistance means nothing. The check fails,
rather than reads on, when a net's ``*D_NET`` total in either SPEF differs
from the sum of its ground and coupling lines by more than 0.1% (0.001 fF
at least), and when a file or a section is missing.

The flow's per-layer values, ``flow/layer_rc.tcl``, are ``layer_rc.tcl``
from one layout, made with ``CHECKS_RC_SOURCE`` naming that layout's run
record, for example::

    make rc-fit CHECKS_RC_SOURCE="the layout of run 017"
    cp build/checks/rc/layer_rc.tcl flow/layer_rc.tcl

The layout flow takes only their per-layer lines, after the kit's own
values. With the extraction rules in force the global route stage's
estimate does not use them, so they serve the clock tree's wire values and
the estimates of a router that takes no rules. Check fitted values on a
layout other than the one they came from, with ``CHECKS_FLOW_RC`` pointing
at them.

The test input ``tests/cases/checks_rc_fit`` holds 160 synthetic nets made by
its ``make_case.py``, with global routes within 10% of the routed wires on
each layer and one global route three times as long. Its extraction splits
each net's capacitance into ground lines and one coupling to a pair net.
The fit finds the resistance used to make the nets exactly and the per-layer
capacitance within 1.2%. Via capacitance is found only roughly, because it
is small against the 2% noise on each net. ``make rc-fit-bad`` runs three
cases. With ``estimate_pass.spef`` every long net lies within 10% and the
check passes. ``estimate_bad.spef`` misses 31 of the 157 long nets by 18%,
so 80.25% lie within 10% and the check fails. ``extracted_bad_total.spef``
leaves the coupling out of every fourth net's ``*D_NET`` total, and the
check stops on the first such net.

Stage margins
-------------

``scripts/stage_margins.py`` reads the setup margin of each stage from the
specification (Timing, Stage margins). It first compares them with the
``setup_margin`` keys of ``flow/pnr.toml`` (``[place]``, ``[cts]`` and
``[route]``), which the layout stages use, and fails on any difference. The
floorplan step makes the same comparison, so no layout starts with other
margins.

For each stage the check reads the slack of every setup endpoint that the
layout flow writes, and sign-off's endpoint slack of the functional mode at
the slow corner (``timing/func/SS/sta.tsv``). Endpoints are matched by
instance or port, with the worst slack over an instance's pins. A stage
passes when its tail meets the specification's rule (Timing, Stage margins)
and every endpoint that fails at sign-off is in the stage's table.

The report gives, for each stage, how many shared endpoints met the margin,
how many of the tail stayed within it, and the tail's loss at the 99.9th
percentile::

    stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  ...
    place       60.0   10000        9681  1000                1000             48.4  ...

Each stage's table has a header line and one endpoint a line, and lines that
start with ``#`` are skipped::

    endpoint	slack_ps
    u_hub.admit_q[0]$_SDFF_PP0_/D	120.0

``make stage-margins-derive``, with the same variables, prints the loss
distribution of each stage and the margins that it gives, as the
specification derives them.

The test input ``tests/cases/checks_stage_margins`` is written by its
``make_case.py``: 10,000 endpoints, margins of 60, 35 and 15 ps in its own
``margins.rst``, and sign-off tables for one pass and four bad cases. ``make
stage-margins-bad`` runs them all.

.. list-table::
   :header-rows: 1

   * - Case
     - Sign-off table and settings
     - Result
   * - Pass
     - ``signoff_pass.tsv``, ``pnr.toml``
     - Pass
   * - Loss
     - ``signoff_loss.tsv``: 20 endpoints of the placement tail lose 80 ps
       and still meet sign-off
     - Fail, 980 of 1,000 tail endpoints within the margin
   * - Fail
     - ``signoff_fail.tsv``: ``r9020`` met every margin and fails with -3 ps
     - Fail, ``r9020 met the margin``
   * - Few
     - ``signoff_few.tsv``: 300 endpoints
     - Fail, 30 endpoints in the tail, fewer than 1,000
   * - Table
     - ``signoff_pass.tsv``, ``pnr_mismatch.toml`` with a placement margin
       of 0
     - Fail, the settings differ from the table

IR drop per rail
----------------

``scripts/ir_summary.py`` reads every ``NET.voltage.csv`` in sign-off's
``ir`` folder and gives, for each rail, the worst drop in mV and in percent
of the supply, the mean drop and the worst instance with its place. The
supply is the technology set-up's voltage for the corner that the sign-off
configuration names for power, and for the typical corner (0.7 V) where it
names none. A rail whose highest node is not at that supply fails, since the
files would then belong to another corner. Sign-off judges the drop itself, and this summary gives
the figures for each rail. In ``tests/cases/checks_ir/over`` VDD drops
25.0 mV, which is 3.57% of 0.7 V, and the check fails (``make
ir-summary-bad``).

Output drivers
--------------

``scripts/output_drivers.tcl`` reads the routed DEF, the slow corner's
libraries, the layout's extracted parasitics and the functional constraints
(which load each source and raster output with 10 fF and the other outputs
with 5 fF) in OpenROAD. For each output port it writes the cell that drives
the port's net, the distance from the driver's output pin to the port's pin,
the worse of the rise and fall transition at the port and at the driver's
pin, and the load. ``scripts/output_drivers.py`` judges that table. A port
fails when its transition exceeds 120 ps or when its driver is weaker than
the port buffer. A driver's drive is read from the Liberty file: the slope
of its output transition against load, at 40 ps input slew between the two
load points round 10 fF, the worse of rise and fall. A driver whose slope
exceeds the port buffer's (2.73 ps/fF) by more than 5% is weaker. A port
with no driver or with two, a cell that no library holds, an empty or
unparsed table and a missing input all fail.

The bad case is the release 1.0 layout, whose 1,224 kept INVx1 drivers
(9.42 ps/fF) fail on both counts (``make output-drivers-bad``). The
transition is taken at the pin, where the parent meets it. Sign-off's slew
check reads it at the driver's pin, so its figure for ``ras7_data[67]`` on
release 1.0 was 306 ps where this check reads 326 ps.

Spare cells
-----------

``scripts/spares_report.py`` reads a DEF and the cell LEF files and lists
the cells named ``spare_*`` by kind and floorplan region. A spare whose
output is open is free, and each of its inputs must be on the tie net of
its group (``spare_low_*`` or ``spare_high_*``). A spare flop's clock pin
must be on a clock net. The check fails on a DEF with no spares, on a free
spare with an input off its tie net and on a flop with an open or tied
clock. ``make checks-1500`` runs it on the grade's routed layout, and the
bad case, ``tests/cases/spares_untied.def``, has one group whose
``spare_nor2_0/B`` is left open (``make spares-bad``).

Gates with shared inputs
------------------------

``scripts/shared_inputs.py`` counts the standard cells of a gate-level
netlist that have two or more inputs on one net, with each cell's inputs
taken from its LEF, and lists the cells most used so. It leaves out macros,
cells without inputs and the spare cells, whose inputs are tied on purpose.
It is a report and judges nothing: no make target runs it, and it has no
limit. It stops on a netlist without instances or with a cell that no LEF
describes (tried once, in run 037, on a netlist of one unknown cell). Run
037 gives its counts on the netlists of the three releases.

Results
-------

The latest results are those of releases 1.4 and 1.5, from ``make
checks-eco1 CHECKS_STRICT=1`` and ``make checks-1500 CHECKS_STRICT=1``
after their whole sign-offs (runs 049 and 046); the README gives their
figures. The results below are those of release 1.1 (run 026), from ``make
checks-eco1 CHECKS_STRICT=1`` after its whole sign-off, and of release 1.0
(run 023), from ``make checks CHECKS_STRICT=1``. Release 1.2's come from
``make checks-1500 CHECKS_STRICT=1`` in ``make signoff`` (run 034): every
check passes but the RC fit (51.62%). The stage margin check's tail loses
104.1, 55.7 and 14.6 ps against the grade's margins of 110, 70 and 25 ps,
the output drivers' worst is 104.3 ps at ``ras0_valid``, the SLVT share
9.5% of logic instances, the IR drop 2.27% and 2.29%, all 16 chains shift,
and the 825 spares are free and tied. The same call gave releases 1.0 and
1.1 the results below again.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 023)
     - Release 1.1 (run 026)
   * - ``fourstate``
     - Pass
     - Pass, 373 checks on the RTL, the synthesized and the ECO netlist
   * - ``slvt-share``
     - Pass, 6.4% of logic instances
     - Pass, 6.3% (6,366 of 100,710)
   * - ``scan-shift``
     - Pass, 16 of 16 chains
     - Pass, 16 of 16 chains through the hold buffers
   * - ``rc-fit``
     - Fail, 51.4%
     - Fail, 53.3% (7,070 of 13,273)
   * - ``stage-margins``
     - Pass, tail loss 83.5, 48.7 and 11.3 ps
     - Pass, tail loss 83.5, 48.7 and 11.1 ps
   * - ``ir-summary``
     - Pass, 2.13% and 2.08%
     - Pass, 2.13% and 2.08%
   * - ``output-drivers``
     - Fail (its bad case), 1,230 outputs over 120 ps, worst 409.3 ps,
       1,224 INVx1 drivers
     - Pass, worst 100.8 ps, no weak driver

The earliest run of the checks follows.

The checks ran with ``make checks`` on 20 December 2026 on run 009, the
first routed layout (fourth synthesis with ``MAP_PERIOD`` at 8, 70,806
synthesized instances, setup WNS 27.0 ps after routing). The layout checks
read ``build/pnr/prx.final.def`` and the global-route estimate of the same
run.

.. list-table::
   :header-rows: 1

   * - Check
     - Design input
     - Figure
     - Result
   * - Four-state, RTL
     - RTL
     - 373 checks, none unknown
     - Pass
   * - Four-state, synthesized netlist
     - Run 009 synthesis
     - 373 checks, none unknown
     - Pass
   * - Four-state, routed netlist
     - Run 009
     - ``scan_out[11]``, ``[12]``, ``[13]`` and ``[15]`` unknown after reset
     - Fail
   * - SLVT share
     - Run 009
     - 4,159 of 96,749 logic instances, 4.30%
     - Pass
   * - Scan shift
     - Run 009
     - 9 of 16 chains shift (1,255 or 1,256 flops each), no macro enable in
       shift
     - Fail
   * - RC fit, estimate against extraction
     - Run 009
     - 6,330 of 13,167 nets over 20 um within 10%, 48.1%
     - Fail
   * - Stage margins
     - None
     - Not run (see below)
     - Not run
   * - IR drop per rail
     - None
     - Not run, no sign-off run had finished
     - Not run

The routed netlist fails the four-state check because each chain ends on the
QN of a flop, and some of those flops have no reset. In functional mode,
``scan_out`` then stays unknown until the flop first loads.

Scan chains 2, 3, 7, 10, 11, 12 and 13 fail. Their outputs are unknown or
give back the wrong bit, and the trace shows why. 151 flops on those chains
are clocked through 27 of the 395 clock gates whose test enable is tied low.
These are the gates that synthesis inferred (``clockgate$_N``). In shift
their enable comes from shifting flops, so those flops shift only when it
happens to be 1. The lengths, lockup latches and inversions of all 16 chains
agree with the flow's chain report. The placement of run 006 and the routing
of runs 007 and 008 gave the same picture (10 of 16 chains, 151 flops behind
27 gates).

The fitted per-layer values of run 009 are these.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - R flow (ohm/um)
     - R fitted (ohm/um)
     - C flow (fF/um)
     - C fitted (fF/um)
   * - M2
     - 95,012
     - 46.2
     - 29.7
     - 0.185
     - 0.205
   * - M3
     - 193,395
     - 36.3
     - 31.3
     - 0.154
     - 0.162
   * - M4
     - 175,132
     - 20.3
     - 18.0
     - 0.189
     - 0.169
   * - M5
     - 196,197
     - 19.3
     - 19.0
     - 0.172
     - 0.187
   * - M6
     - 135,894
     - 11.9
     - 11.9
     - 0.176
     - 0.177
   * - M7
     - 120,572
     - 12.5
     - 12.5
     - 0.147
     - 0.190

M1 carries no routed signal wire. Resistance fits exactly (R^2 of 1.000),
and capacitance with an R^2 of 0.972 over 69,518 nets. The global-route
estimate has a median of 1.07 times the extracted capacitance, with 10% of
nets below 0.91 and 10% above 1.30, and 76.4% of the long nets lie within
20%. The total capacitance of a net does not follow its per-layer lengths
closely, because its coupling depends on its neighbours. Even the fitted
values, applied to the routed lengths, put only 41.6% of the long nets
within 10% of extraction, so per-layer values alone are unlikely to reach
95%.

The stage margin check did not run on run 009. The sign-off run of run 009
started while the flow ran its clock tree and global route again, and that
run replaced the clock tree and global route tables of run 009 before the
sign-off run ended. The check refuses a stage table that is newer than the
layout that sign-off read.

Weaknesses
----------

- The simulations run without delays. The 20 ps output delay of flops and
  latches only keeps clock gates and buffers on the clock path from racing
  the data. Shift timing and hold are sign-off's.
- The shift bench runs both clocks in phase. A lockup latch is therefore
  exercised only at a shared edge, and a skew between the clocks is not
  simulated.
- The four-state check looks at the outputs for 64 ``gclk`` cycles after
  reset with the block disabled. An unknown that needs traffic to reach an
  output is not seen.
- The stage tables and the sign-off run carry no run name. The stage margin
  check can only refuse a table newer than the layout that sign-off read.
- The output check judges the slow corner and the functional mode only,
  with the specification's port loads and no wire beyond the pin.
- The RC fit leaves out nets without routed wire and fits vias as one
  resistance for each cut layer. OpenRCX merges via resistance into the wire
  segments, so the fitted via values are small and are not the vias' own.
