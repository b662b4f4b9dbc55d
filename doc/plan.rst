Sagamore-PRX specification
==========================

Sagamore-PRX is the desktop GPU's screen-space primitive redistribution
crossbar. It takes primitives from eight geometry engines and delivers each
one to the raster engines that own its screen tiles, in API order at every
raster. It is one flat level, ``prx``, on ASAP7, clocked by ``gclk`` at 741 ps
(1.35 GHz) at the slow corner. The ports and registers are specified in the
interface guide. This page gives the design behind them: units, pipeline,
memories, clocks, floorplan, power and the timing budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Function
   * - ``prx_src``
     - 8
     - Ingress registers at the pins, primitive assembly, six-entry primitive
       queue, beat driver toward the crossbar
   * - ``prx_own``
     - 1
     - Interleave map in flops, per-source ownership cones giving an 8-bit
       destination mask
   * - ``prx_hub``
     - 1
     - Per-source control queues, window and duplicate check, eight
       round-robin allocators, skip-mark broadcast
   * - ``prx_xbar``
     - 1
     - Eight 8:1 beat multiplexers with registered outputs
   * - ``prx_rob``
     - 8
     - Slot state, skip marking, SRAM writes, in-order drain, credit-based
       raster port
   * - ``prx_window``
     - 1
     - Collects the eight drain pointers and forms the window for the hub
   * - ``prx_regs``
     - 1
     - Register port on ``rclk``, handshake crossing to ``gclk``, control and
       status registers
   * - Wrappers
     -
     - ``prx_sram_128x64``, ``prx_clock_gate``, ``prx_sync``,
       ``prx_reset_sync``

The interleave-map period ``MAP_PERIOD`` (4, 8 or 16 tiles per side, set to
8) is the sizing parameter. It changes only ``prx_own`` and the map registers, and
throughput does not depend on it. Its value is set from the measured cell
count so that the placed design comes nearest 85,000 instances (see Size).

Primitive path
--------------

1. ``prx_src`` registers every input beat at the pins. When the header beat
   is registered, the primitive enters the source queue, and its bounding box
   and token go to ``prx_own`` in the same cycle.
2. ``prx_own`` forms a coverage mask of ``MAP_PERIOD`` bits on each axis,
   then ORs, for each raster, the tiles that are both covered and owned by it.
   It takes two stages and returns an 8-bit mask to the hub.
3. ``prx_hub`` keeps a control queue of masks and tokens for each source,
   which mirrors the source queue. The head primitive is admitted when its
   token lies inside every raster's window and has not been admitted before.
   On admission the hub sends a skip mark to every raster outside the mask and
   raises requests at the others.
4. Each raster's allocator picks one requesting source by round robin. A
   grant holds the raster and the source for two cycles (beat 0, then beat 1).
   Rasters that grant the same source in one cycle share one transfer. Grant
   and pointer update close in one cycle inside the hub.
5. The grant schedule reaches the source one cycle ahead. The source drives
   the scheduled beat, and ``prx_xbar`` selects and registers it for each
   granted raster, with the slot index.
6. ``prx_rob`` writes beat 0 into the two attribute SRAMs and beat 1 into the
   header SRAM at slot ``token mod 128``. The slot becomes ready after beat 1.
7. The drain retires up to eight consecutive skipped slots in a cycle and
   starts one ready slot when the raster has credit for both beats. It reads
   the three SRAMs in one cycle and sends beat 0 and then beat 1.
8. Each drain pointer returns to ``prx_window``, which gives the hub the
   oldest pointer and the window limit.

The design pages for the front end (source, ownership, hub and crossbar), the
reorder buffer and the register port give each unit cycle by cycle.

Throughput
~~~~~~~~~~

A random-destination input-queued crossbar with one primitive in service per
source saturates at about 2.47 primitives per cycle (head-of-line blocking,
eight ports, two-beat primitives). One lost cycle per primitive at a source
brings this to about 2.09, and a drain that retires only two slots per cycle to
about 1.86. So every source and raster port must start a new primitive every
second cycle, and the next primitive's mask and admission must be ready before
the current one finishes. A queue entry is out of service for about nine
cycles after its last grant, so the source queue and the hub's control queue
have six entries. The requirement is 2.2 primitives per cycle with
single-owner primitives spread uniformly, and the testbench's workload run
measures it.

Window and fixed latencies
--------------------------

A source may issue token t only while t lies inside every raster's window:
(t - p) mod 2^16 below ``WINDOW_SIZE`` for each drain pointer p. The hub finds
the oldest pointer by serial-number comparison, because the pointers straddle
the wrap from 0xFFFF to 0 once every 65,536 tokens. The interface guide's
admission table gives the outcome for every token.

The drain pointer reaches the admission decision in five edges, counted from
the edge that advances it, against an allowed seven:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ``prx_rob`` pointer output register
   * - 2
     - Repeater register (placed in the ROB band for rasters 4 to 7)
   * - 3
     - ``prx_window`` first minimum stage
   * - 4
     - ``prx_window`` limit register
   * - 5
     - Hub admission decision register

Memories
--------

Each reorder buffer has three ``fakeregfile_128x64`` macros (1R1W, 128 words
of 64 bits, 8.36 x 33.6 um, pins on one long edge on M4): ``u_attr_lo``,
``u_attr_hi`` and ``u_header``. A slot stores 192 bits. They are used only
through ``prx_sram_128x64``, which holds both enables low while its domain's
reset is asserted and while ``test_mode`` or ``scan_en`` is 1. The reset term
matters at power-up, when the ROB registers that drive the enables hold any
value until the synchronous reset acts, and the test term covers scan capture
as well as shift. The kit ships only a typical Liberty view, so the macros are timed with
a 10% derate and every figure that rests on them is an estimate. In functional
mode a read and a write of the same slot in one cycle cannot happen, because a
slot is written only after every raster has drained its previous token and the
hub has seen it. The project's model of the macro stops a simulation on such a
collision.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``gclk``
     - 741 ps
     - 10 ns
     - 22 ps, 8 ps
   * - ``rclk``
     - 10 ns, asynchronous to ``gclk``
     - 10 ns
     - 300 ps, 8 ps

Each domain has its own active-low reset, asserted asynchronously and
released through ``prx_reset_sync``. Every other register resets
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
The exception is the register port's ``rclk`` request level, which
``rrst_n`` clears asynchronously. It powers up at random, and a synchronous
clear would wait for an ``rclk`` edge, so ``gclk`` could leave reset first and
carry out a random access. With the asynchronous clear the two resets can be
released in either order.
``prx_clock_gate`` ORs its domain's reset into the enable, so a synchronous
reset reaches every gated register. ``src{s}_ready``, ``ras{r}_valid`` and
``reg_ack`` are forced low by the asynchronously asserted reset of their
domain. ``grst_n`` is shared with the port logic of the geometry and raster
engines (see Integration).

The only crossing is the register port's four-phase handshake between
``rclk`` and ``gclk``. Address, data and response are held stable in
registers while the request or acknowledge level crosses through a two-flop
synchronizer.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and every clock gate is open. Scan is
full, in 16 chains balanced within 10%, stitched by location after the first
global placement. A chain that crosses between the clock domains does so
through a lockup latch, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a bounding square of side S with its north-east quadrant
removed. The quadrant is kept for the front end's primitive distributor. S
follows from 58% utilization of the L-shaped core (standard cells, taps and
macros). The plan's estimate, about 14,600 um2 of cells and 6,740 um2 of
macros, gives about 220 um. The figure measured at the first synthesis is in
the run records, and S is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Source strip
     - West edge, about 35 um wide, full height
     - ``prx_src`` 0 to 7 in pin order, each over its 27 um of edge
   * - Ownership block
     - West arm, east of the strip, north of the hub
     - ``prx_own`` with the map in its middle
   * - Hub
     - West arm at the inner corner, just north of the south arm
     - ``prx_hub``, ``prx_xbar``, ``prx_window``
   * - ROB band
     - The south arm, east of the source strip
     - ``prx_rob`` r in a slice above raster r's pins. Its two attribute
       macros sit near the south edge face to face across a pin channel, with
       the header macro above them and the ROB logic above the macros.
   * - Register block
     - Along the notch's east-facing edge
     - ``prx_regs``

Source pins span the west edge (source 0 at the north). Raster pins span the
south edge east of the source strip (raster 0 at the west). The register
port, clocks and resets are on the notch's east-facing edge, with ``gclk`` at
its south end. Test pins are on the north edge of the west arm.

Metal directions alternate from M1 vertical, so M4 and M6 are horizontal and
M5 and M7 vertical. The macros block M1 to M4, so over them only M6 runs east.
Crossbar outputs to rasters 4 to 7 therefore run east above the macros on M4
and M6. Signals use M1 to M7, and M8 and M9 carry power only.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9 mesh,
with the block's supply pins on M9. Static IR drop must stay at or below 3% on
each rail. It is analysed with 1.5 mW for each macro and the grid fed at
points on the M9 straps at a 40 um pitch, as the parent level will feed it.

Timing
------

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation and 22 ps of
uncertainty, and hold at FF. LVT is the base, and SLVT is held to 35% of
instances. The longest paths are expected in the ownership cones, the drain
look-ahead, the allocators and the crossbar traversal from the west strip to
the hub. Each crosses at most about 150 um of wire in one cycle.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Budget
   * - Source ports
     - 370 ps in, 370 ps out (ready)
   * - Raster data
     - 333 ps out
   * - Raster credits
     - 333 ps in
   * - Register port
     - 4.0 ns in and out, on ``rclk``
   * - Scan ports (shift)
     - 2.0 ns in and out

Every input meets a port buffer (``BUFx4_ASAP7_75t_L``) by its pin, and the
budgets assume the same cell driving each input. Every output leaves through
a driver at least as strong as that buffer, by the slope of its output
transition against load in the slow corner's Liberty, and its transition at
the pin is 120 ps or less at SS with the port loads of the constraints
(10 fF on source and raster outputs, 5 fF on the others). Release 1.0 missed
this, and release 1.1 meets it by ECO. Hold keeps 10 ps of margin at FF in
both modes, the SRAM inputs included, so that the few ps that flat timing
at the parent can add stay covered. Setup at SS keeps 25 ps.

Stage margins
~~~~~~~~~~~~~

Each implementation stage closes setup with a fixed margin, so that an
endpoint that meets its stage's margin still meets sign-off. The margin is
what the later stages are expected to take away from that stage's estimate.
The layout flow reads the margins from its settings (``setup_margin`` under
``[place]``, ``[cts]`` and ``[route]`` in ``flow/pnr.toml``). Both the
floorplan step and the stage margin check fail when those differ from this
table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - What it covers
   * - Placement
     - 90 ps
     - Clock skew and insertion delay once the tree is built, port delays
       that count from the tree, route detours, and the hold buffers of the
       later stages
   * - Clock tree
     - 70 ps
     - Route detours, hold buffers at global route, and the difference
       between the global route estimate and extraction
   * - Global route
     - 25 ps
     - Detailed routing against the global routes, and the difference
       between the global route estimate and extraction

The margins are measured on routed layouts. The loss of an endpoint is its
setup slack at the stage less its slack at sign-off (functional mode, slow
corner), each taken as the worst over the pins of an instance. The loss
grows with the slack that an endpoint has at the stage, because each later
stage repairs the endpoints that fall under its own margin. An endpoint
near the stage's worst slack therefore loses little, and one with 150 ps
shows what the later stages take away when they leave it alone. Endpoints
with several hundred ps to spare lose far more and still meet sign-off. Over
all endpoints the 99.9th percentile of the loss from placement is 176 ps,
set by the sources' ingress data registers, which have 239 ps or more at
placement and lose about 140 ps once the port delays count from the built
tree.

Each margin is therefore the 99.9th percentile of the loss over the stage's
tail, the 10% of endpoints with the least slack at that stage, rounded up to
5 ps. The tail holds about 2,140 endpoints, so the percentile is the third
worst loss and not the single worst. A tail of fewer than 1,000 endpoints
cannot give it and is not judged. The stage margin check holds every routed
run to the same rule: at least 99.9% of each stage's tail must lose no more
than the margin, and no endpoint that met a margin may fail at sign-off.

The margins were derived from two routed layouts of the flow with margins of
0, 35 and 15 ps, timed by sign-off's slack checks (the stage margin record
among the run records, run 016). Layout A has the committed RTL and layout
B slightly changed RTL. The table takes the larger of the two, because the
clock tree margin of layout A alone (65 ps) misses layout B's loss by
0.1 ps. You repeat the derivation with ``scripts/stage_margins.py derive``
on a routed run and its sign-off slack.

.. list-table:: Loss from stage to sign-off in the tail, ps (run 016)
   :header-rows: 1

   * - Stage
     - Layout
     - Tail slack up to
     - Median
     - 99th percentile
     - 99.9th percentile
     - Worst
   * - Placement
     - A
     - 186.6
     - -0.5
     - 47.0
     - 79.8
     - 80.4
   * - Placement
     - B
     - 174.0
     - 4.8
     - 54.6
     - 69.5
     - 100.4
   * - Clock tree
     - A
     - 174.1
     - -1.8
     - 45.6
     - 60.1
     - 72.6
   * - Clock tree
     - B
     - 163.2
     - 2.0
     - 42.5
     - 65.1
     - 68.3
   * - Global route
     - A
     - 154.4
     - -7.4
     - 6.7
     - 22.0
     - 23.5
   * - Global route
     - B
     - 146.2
     - -8.7
     - 10.2
     - 21.5
     - 27.3

The losses include the repair that the later stages made with the old
margins. With the new margins the later stages repair less, and the losses
can grow, so the margins must be derived again from the first routed run
that uses them.

The first routed run with margins of 80, 70 and 25 ps was the release
layout of run 021. Its tail lost more from placement than run 016 had
shown, and the derivation on it gave 85, 55 and 15 ps. The layout of run
022, built with 85 ps at placement, lost more again and gave 90, 50 and
5 ps. Each step up at placement raised the tail's loss by less than the
margin (83.6 ps at 80, 86.3 ps at 85), so the loss settles below 90 ps if
it keeps that trend. The table keeps the largest figure of each stage over
the four layouts: 90 ps at placement from run 022, and 70 and 25 ps from
run 016 at the later stages, which cover the losses of runs 021 and 022.
On the release layout of run 023, built with these margins, the check
passes at every stage: the tails' 99.9th percentile losses are 83.5, 48.7
and 11.3 ps, and no endpoint that met a margin fails at sign-off.

The largest losses in the placement tail are not at critical endpoints.
The tail reaches up to about 210 ps of placement slack, and the endpoints
that lose most (``u_own.mask`` bits, with about 200 ps at placement) end
with over 100 ps at sign-off. An endpoint near the stage's margin loses far
less, because the later stages repair it.

.. list-table:: Loss from stage to sign-off in the tail, ps
   :header-rows: 1

   * - Stage
     - Run (placement margin)
     - Tail slack up to
     - Median
     - 99th percentile
     - 99.9th percentile
     - Worst
   * - Placement
     - 021 (80 ps)
     - 207.9
     - 15.8
     - 73.6
     - 83.6
     - 90.0
   * - Placement
     - 022 (85 ps)
     - 212.3
     - 23.7
     - 68.5
     - 86.3
     - 92.4
   * - Clock tree
     - 021 (80 ps)
     - 169.1
     - -2.3
     - 35.4
     - 53.2
     - 57.7
   * - Clock tree
     - 022 (85 ps)
     - 170.9
     - -7.3
     - 29.4
     - 46.0
     - 52.0
   * - Global route
     - 021 (80 ps)
     - 162.0
     - -6.5
     - 6.1
     - 12.6
     - 14.5
   * - Global route
     - 022 (85 ps)
     - 149.4
     - -6.6
     - 1.3
     - 4.9
     - 8.8

Wire estimates
~~~~~~~~~~~~~~

Until extraction, the flow times with wire estimates. From placement to the
clock tree they come from per-layer resistance and capacitance, and at
global route from the global routes with the platform's extraction rules.
The capacitance estimate from global routes must lie within 10% of the
extracted capacitance for 95% of the nets compared, which are defined as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Definition
   * - Extraction
     - OpenROAD's extraction of the final DEF with the platform's rules, the
       extractor that sign-off's timing runs
   * - Estimate
     - The estimate from the global routes that the final layout keeps,
       the ECO's reroutes included, made with the global route stage's
       set-up, so that both sides hold the same netlist
   * - Capacitance of a net
     - The sum of the ground and coupling capacitance in the net's own
       section of each SPEF, each coupling counted once for the net, which
       must equal the section's total. Pin capacitance is left out on both
       sides.
   * - Nets compared
     - Every net whose routed wire is longer than 20 um, measured along the
       centre lines of the DEF's wire paths on all layers. A net missing
       from either side counts as outside the 10%.

Size
----

The plan counted about 82,000 synthesized cells, of which about 20,000 are
flip-flops, and about 85,000 placed instances at ``MAP_PERIOD`` = 16. The
measured counts came out higher, so the period was chosen from placed
counts. At 16 the placed design has 93,939 instances, at 8 it has 83,295 and
at 4 it has 79,722. ``MAP_PERIOD`` is 8, the value nearest 85,000 (see the
sizing record among the run records).

1.5 GHz grade
-------------

The 1.5 GHz grade is the same RTL in the same outline, with the same pins in
the same order, so that the parent can place either grade without a change
to its floorplan. gclk runs at 667 ps at SS with the same uncertainties and
5% OCV. rclk, scan shift, the modes and the port budgets in ps are those of
the 1.35 GHz grade, so each port path loses the 74 ps by which the period
shrinks. Its constraints are ``constraints/prx_1500_func.sdc`` and
``constraints/prx_1500_flow.sdc``, which set the period and read the
functional and layout constraints. Shift mode reads
``constraints/prx_shift.sdc`` as it stands. The layout settings are
``flow/pnr_1500.toml``, which gives only what differs from
``flow/pnr.toml``, and ``make final-1500`` builds the grade under
``build/1500``.

Closing the period
~~~~~~~~~~~~~~~~~~

Four classes of path bind at 667 ps. Each is closed where it arises:

.. list-table::
   :header-rows: 1

   * - Paths
     - What binds
     - Fix
   * - ``src*_valid`` to the sources' ingress clock gates
     - Wire. The tree clocks each gate about 100 ps ahead of the mean
       arrival, by the gate and the buffers behind its 130 registers, and a
       gate placed freely sat 60 to 100 um from its pin.
     - Placement. Each gate is held beside its pin, 8 um inside the core,
       during global placement, and its enable logic follows it. Before the
       tree, the layout constraints time the gates 80 ps early.
   * - ``u_grst_sync.sync_q`` to every ``src*_ready`` and ``ras*_valid``
     - Wire. The reset synchronizer forces all 16 outputs low, across both
       arms of the L.
     - Useful skew. The register is clocked one tree level early, about
       25 ps ahead of the mean arrival, inside the 33 ps that sign-off allows
       port registers at this period.
   * - ``u_window.pair_oldest`` to ``u_window.window_limit``, and the source
       queue counts ``u_src*.used_q``
     - Gate delay. The oldest drain pointer is a tree of serial-number
       comparisons over eight rasters, about 25 gates deep.
     - Vt and sizing. Repair swaps the cells of these paths to SLVT: on
       run 031 a third of the window unit's cells were SLVT.
   * - The register port's paths from rclk to gclk, for hold in shift mode
     - Clock balance. rclk's tree of 77 registers was 112 ps ahead of gclk's
       at FF.
     - Six buffers at the root of rclk's tree bring it to gclk's arrival.

The other classes that the 1.35 GHz grade's slack foretold needed no fix
of their own at 667 ps: repair closed them with the stage margins. At the
final stage of run 033 the ownership cones (``u_own.cover_x_q``) keep
38.3 ps, the hub's allocation and admission (``u_hub.g_source.request_q``
and ``admitted_q``) 39.2 ps, the drain look-ahead (``u_rob.near_skipped``)
44.9 ps and the window credit logic 45.1 ps, by the flow's own extraction.
The crossbar's data registers, at the end of the traversal from the west
strip through the hub, keep 77.7 ps.

Synthesis for the grade gives gclk a latency of 1 ps, so that its estimate
counts the clock tree only behind the clock gates. Without it, the estimate
adds the tree to the launch of every port path, reads the reset paths
111 ps short, and relaxes the whole clock.

Vt plan
~~~~~~~

LVT is the base flavour: clock buffers, port buffers and hold cells are
LVT. Synthesis maps at SS with both flavours and takes SLVT where a path
needs it, flip-flops and clock gates included, and repair at each layout
stage swaps cells on failing paths to SLVT, so that SLVT goes where gate
delay binds. On the grade's layout of run 033 SLVT makes 9.5% of the logic
instances (9,926 of 104,069), against 6.3% on release 1.1 and a cap of
35%. Most of them are inverters and buffers (4,380), then simple gates,
636 scan flops and 228 clock gates. The SLVT cells leak 131.0 uW of the
block's 270.4 uW of cell leakage at TT, and would leak 12.9 uW as LVT, so
SLVT costs 118 uW at TT and 674 uW of 2.16 mW at SS (from
``scripts/vt_leakage.py``). The cap leaves room, but the grade's remaining
critical paths are wire-bound (the reset and port paths) and gain little
from it.

Hold and outputs
~~~~~~~~~~~~~~~~

The flow of the grade holds 10 ps of hold at FF in both modes, the SRAM
inputs included: the clock tree and global route stages repair hold to
10 ps, and the routed ECO repairs every endpoint still under 10 ps to
10.5 ps, with the SRAM clock pins at the clocks' own uncertainty, and then
repairs slew and capacitance. Each kept output inverter is sized from INVx1
to INVx6 before placement, and the layout constraints limit the transition
at every output to 100 ps, so that repair buffers the long nets to the
pins. The specification asks 120 ps.

Power and IR
~~~~~~~~~~~~

The grade keeps the 1.35 GHz grid, straps and feed points. For IR analysis
each macro takes 1.67 mW, the 1.5 mW of the 1.35 GHz grade scaled with the
clock. On the testbench workload at 667 ps sign-off gives 153.4 mW at TT,
115.8 mW of it in the macros (141.8 mW for release 1.1), and a static IR
drop of 2.27% on VDD and 2.29% on VSS against 3% (run 034). Both rest on
the macros' typical view and are estimates. A parent that shares the IR
budget between the levels has 0.7% of the supply left for its own drop.

Spare cells
~~~~~~~~~~~

The grade carries spare cells, so that a logic fix found after the base
layers are frozen can be made in metal and vias alone. The 1.35 GHz grade
has none, and its layout is unchanged. Placement creates them right after
its timing-driven global placement and before repair, 1% of the instances
at that point, in groups that each hold the mix below with their own low and
high tie cells.

.. list-table:: One group
   :header-rows: 1

   * - Master
     - Cells
     - Use in a fix
     - Inputs tied
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - Polarity, the most common change
     - Low
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Added gating and enables
     - High, so that either input freed alone gives an inverter
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - Added gating and clears
     - Low
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - With an inverter, a two-way multiplexer
     - ``A1`` and ``A2`` high, ``B1`` and ``B2`` low
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - An or-and term
     - ``A1`` high, the rest low
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - Compares, parity, inversion under control
     - Low, so that either input freed alone gives a buffer
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - Hold fixes and repeaters
     - Low
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - An added state bit or pipeline stage
     - ``D`` low, ``CLK`` on a ``gclk`` leaf

The x1 sizes are the smallest that synthesis may use, so that a patch
synthesized with the project's settings maps onto the spares one for one.
Each input is tied at the level that leaves the most inputs able to switch
the output alone, found from the master's Liberty function. The groups
stand on a square lattice over the logic area of the L, in all twelve
floorplan regions, clear of the macros, their halo, the pin channels and
the notch. The gates and tie cells carry dont_touch, so that repair keeps
them. The flops carry none, because the tree builder stops on a
dont_touch flop. They are clocked by ``gclk`` before the tree is built, so
that the tree takes them as sinks, ``check_setup`` stays clean and a fix
needs no clock wiring. A flop with a tied clock would be an unclocked
register. On run 033 placement created 825 spares in 75 groups at a pitch
of 17.9 um, 0.99% of 83,002 instances. The spare flops are on no scan
chain, and there is none on ``rclk``.

Stage margins of the 1.5 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's margins follow the rule of the 1.35 GHz grade (see Stage
margins), applied to its own runs. Run 031, built with that grade's
margins of 90, 70 and 25 ps, was timed by sign-off's slack checks, and
``scripts/stage_margins.py derive`` gave the 99.9th percentile of each
stage's tail loss:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Derived
     - Tail loss, run 031
   * - Placement
     - 110 ps
     - 105 ps
     - 104.4 ps
   * - Clock tree
     - 70 ps
     - 60 ps
     - 55.8 ps
   * - Global route
     - 25 ps
     - 15 ps
     - 10.6 ps

The placement tail reaches 181 ps of slack at 667 ps, and its largest losses
are the ingress and beat registers of the sources and the crossbar's data
registers, which keep 60 to 90 ps at sign-off. The placement margin takes
one step of 5 ps above the derived value, because the loss grows with the
margin: on the 1.35 GHz grade it rose from 83.6 to 86.3 ps as the margin
went from 80 to 85 ps (runs 021 and 022). The clock tree and global route
keep the 1.35 GHz grade's margins, which are above the derived values, so
that those stages repair as much as before.

Integration
-----------

``grst_n`` must be the reset of the geometry and raster engines' port logic
too, so that neither side keeps half a primitive or a stale credit across a
reset. Raster engines return one credit pulse for each beat that they free,
and their buffer must hold ``RAS_CREDITS`` beats (8 after reset, which covers
the credit round trip at one beat per cycle). Software programs the map,
``BASE_TOKEN`` and ``RAS_CREDITS`` while the block is disabled and idle.
