Sagamore-PRX integration
========================

Sagamore-PRX (``prx``) is delivered to the chip as a hard block: a routed,
flat ASAP7 layout on an L-shaped outline, the bounding square of side
210.06 um with its north-east quadrant left out. The quadrant is kept for the
front end's primitive distributor. The block takes primitives from the eight
geometry engines on its west edge and hands them to the eight raster engines
on its south edge. Its register port, clocks and resets face the notch. The
ports and registers themselves are specified in *Sagamore-PRX interface*,
and the design behind them in *Sagamore-PRX specification*.

The layouts handed off are release 1.4 (1.35 GHz) and release 1.5
(1.5 GHz), described in the next section. The sections after it were
written for releases 1.1 to 1.3, and each figure in them comes from the
release that it names: unless a figure names another run, from the release
1.1 layout (DEF MD5 ``7d18269daa72``, runs 025 and 026) and its views. The
outline, pins, pin order, power grid, clock structure and port budgets of
releases 1.4 and 1.5 are those of releases 1.1 and 1.2, so those sections
hold for them, but take each release's own views and rebuild any table
that comes from them.

Releases 1.4 and 1.5
--------------------

Releases 1.4 and 1.5 are both grades laid out again from RTL that mends
the register port's handling of a reset at the edge of an access, stops a
raster port for good after a credit pulse with no beat outstanding, and
mends a simulation assertion (runs 043 to 046). At the pins nothing changes
in normal operation. A raster engine that returns a credit with no beat
outstanding now sees its port start nothing until ``grst_n``, and
``CREDIT_STATUS.NO_CREDIT`` reads 1 for it on release 1.5. Release 1.4 is
the 1.35 GHz grade's layout of the flow changed by the release ECO (``make
eco1``, run 049), which sizes the output drivers as for release 1.1 and
also moves each port buffer that lay over 80 um from its pin to the pin:
those of ``ras0_credit``, ``ras1_credit``, ``ras2_credit``,
``ras7_credit``, ``scan_in[3]``, ``[4]``, ``[7]``, ``[9]`` and ``[15]`` at
the inputs, whose pins now carry the buffer and a short wire in place of
up to 21.6 fF of wire, and those of ``ras0_valid``, ``ras1_valid`` and five
``scan_out`` bits. Release 1.5 has ``CREDIT_STATUS`` from its own
synthesis, as release 1.3 had it by ECO. Sign-off's frozen check holds
release 1.5's ports, pins, pin order and outline to release 1.4's.

.. list-table:: The boundary, releases 1.4 and 1.5 (SS for setup and slew, FF for hold)
   :header-rows: 1

   * - Item
     - Release 1.4 (run 049)
     - Release 1.5 (run 046)
   * - DEF MD5
     - ``f3ad922b93f8``
     - ``01b4063a1071``
   * - Setup inside the block
     - +33.0 ps
     - +25.2 ps
   * - Hold inside the block, both modes
     - +10.5 ps
     - +10.5 ps
   * - Least hold at an output, within the block's budget of 0
     - +30.2 ps (``reg_rdata[27]``)
     - +34.6 ps (``reg_rdata[30]``)
   * - Output drivers
     - INVx6 on 1,255, BUFx4 on 85, BUFx8 on 5 (constant outputs routed
       round the SRAM columns); worst 105.6 ps at the pin
       (``ras0_data[114]``)
     - INVx8 on 1,256, BUFx4 on 89; worst 93.1 ps at the pin
       (``ras2_data[25]``)
   * - Scan chains that cross from ``gclk`` to ``rclk``
     - chain 11
     - chains 11 and 13
   * - Spare cells
     - none
     - 825 in 75 groups, all free
   * - Views read back (``make views-check-eco1``, ``make
       views-check-1500``)
     - layout, slack and models pass; every sampled port within 2.3 ps of
       flat timing, ``ras0_credit`` within 0.2 ps
     - layout and slack pass; the SS and FF models read ``ras0_credit``
       6.0 and 6.3 ps (SS) and 5.1 ps (FF) off flat timing, over the 5 ps
       tolerance, and every other port within 3.8 ps

Release 1.1
-----------

Release 1.1 is the release 1.0 layout changed by an ECO after hand-off
(run 025). Its outline, pins and their order, ports, logic and clock tree
are those of release 1.0, as sign-off's frozen check confirms (run 026). A
parent floorplanned and routed to release 1.0's abstract needs no change,
but it must take the new timing models and parasitics. What changed at the
boundary:

.. list-table:: The boundary, release 1.0 and 1.1 (SS for slew, FF for hold)
   :header-rows: 1

   * - Item
     - Release 1.0 (run 023)
     - Release 1.1 (runs 025 and 026)
   * - Output drivers
     - INVx1 on 1,224 outputs, BUFx4 on 113, INVx4 on 8
     - INVx6 on 1,223, BUFx4 on 114, INVx4 on 8
   * - Drive against the port buffer (2.73 ps/fF)
     - INVx1 9.42 ps/fF, weaker
     - INVx6 1.56 ps/fF, INVx4 2.18 ps/fF
   * - Worst transition at an output pin, with the specification's load
     - 409.3 ps (``ras0_side[28]``, constant), 325.9 ps on a switching
       output (``ras7_data[67]``)
     - 100.8 ps (``ras1_data[116]``)
   * - Least hold at an output, within the block's budget of 0
     - +44.5 ps (``reg_rdata[23]``)
     - +30.6 ps (``ras0_data[65]``)
   * - Hold inside the block, both modes
     - +5.1 ps
     - +10.5 ps
   * - Setup inside the block
     - +34.8 ps
     - +34.8 ps

The output drivers stay next to their registers, a median 46.7 um from
the pin, except six outputs whose driver lay over 80 um away and which now
leave through a port buffer at the pin (``ras7_data[67]``, whose buffer
found room 49 um from the pin, and ``scan_out[0]``, ``[1]``, ``[3]``,
``[4]`` and ``[15]``). With stronger drivers the outputs switch sooner, by
up to about 14 ps at FF, so time the hold of the parent's capturing
registers with the release 1.1 models. The inputs are unchanged.

Release 1.2, the 1.5 GHz grade
------------------------------

Release 1.2 is a second speed grade of the block: the same RTL, outline,
pins and pin order as release 1.1, closed with gclk at 667 ps (1.5 GHz) at
SS. It is a drop-in for release 1.1. Sign-off's frozen check holds its
ports, pins, pin order and outline to release 1.1's DEF (run 034). The
parent changes only the frequency of gclk and takes the grade's views.
Nothing at the pins moves, and the power grid, its M9 straps and the feed
lattice are release 1.1's.

.. list-table:: The boundary, release 1.1 and 1.2
   :header-rows: 1

   * - Item
     - Release 1.1 (run 026)
     - Release 1.2 (runs 033 and 034)
   * - gclk period at SS
     - 741 ps
     - 667 ps
   * - Port budgets, rclk, shift mode
     - as in Timing budgets and the models
     - the same
   * - Output drivers
     - INVx6 on 1,223, BUFx4 on 114, INVx4 on 8
     - INVx8 on 1,224, BUFx4 on 121
   * - Worst transition at an output pin
     - 100.8 ps (``ras1_data[116]``)
     - 104.3 ps (``ras0_valid``)
   * - Hold inside the block at FF, both modes
     - +10.5 ps
     - +10.5 ps
   * - Setup inside the block at SS
     - +34.8 ps
     - +33.5 ps
   * - gclk insertion delay at the registers, SS mean
     - 251.3 ps
     - 261.3 ps
   * - rclk insertion delay at the registers, SS mean
     - 96.1 ps
     - 242.8 ps
   * - Spare cells
     - none
     - 825 in 75 groups (Metal-only ECO with the spare cells)

rclk's tree now starts with six buffers, so that rclk reaches its 77
registers near gclk's arrival (shift mode clocks both in phase). The
register port's budgets count from the registers' mean arrival, so the
parent's timing of that port is unchanged, but the insertion delay that it
sees from its own rclk pin grows. The reset synchronizer's last stage is
clocked one tree level early through a BUFx2, inside sign-off's window for
port registers.

For IR analysis each macro takes 1.67 mW at 1.5 GHz (1.5 mW at 1.35 GHz,
scaled with the clock). On the testbench workload at 667 ps the block takes 153.4 mW at TT, 115.8 mW of it in the macros, against 141.8 mW for release 1.1, and the static IR drop is 2.27% on VDD and 2.29% on VSS (run 034). Both rest on the macros' typical view and are estimates.

Build the grade with ``make final-1500`` and its views with ``make
views-1500``, into ``build/1500``. The views are the same files as in
Views, written from the grade's constraints.

Metal-only ECO with the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 holds 825 spare cells, 1% of its placed instances, in 75
groups on a 17.9 um lattice over its logic area (see *Sagamore-PRX
specification*, Spare cells). You can build a logic fix from them by
changing metal and vias alone. Every cell keeps its master, place and
orientation, so the base layers do not change.

.. list-table:: Names in the layout
   :header-rows: 1

   * - Object
     - Name
   * - Spare cell
     - ``spare_<kind>_<n>``, for example ``spare_nand2_17``
   * - Tie cells of group g
     - ``spare_tie_low_<g>`` and ``spare_tie_high_<g>``
   * - Tie nets of group g
     - ``spare_low_<g>`` and ``spare_high_<g>``

A spare is free while its output is open. ``scripts/spares_report.py``
lists the spares of a DEF by kind and floorplan region, with the free and
used ones, and fails when an input of a free spare is off its tie net.

To make a fix:

1. Write the fix in cells of the spare mix. A patch synthesized with the
   project's don't-use list maps onto them.
2. For each cell of the fix, take the nearest free spare of its kind to the
   pins that it must meet.
3. Open the final database in the router.
4. Clear dont_touch on each spare that you use, since the pins of a
   dont_touch cell cannot be disconnected.
5. Take off the tie net only the inputs that the fix uses. The others stay
   tied at levels that leave a smaller gate, so that a NAND2 with one input
   freed is an inverter.
6. Connect the freed inputs and the output to the nets of the fix, and move
   the loads that the fix takes over. A spare flop is clocked already, so
   you connect only ``D`` and ``QN``.
7. Remove the wires of every net that lost a pin, and route the changed
   nets alone, with every other net held. The router moves neighbouring
   wires to make way, on any layer, so a plain incremental route changes
   the masks of layers that the fix does not need. Release 1.3 does this in
   a scratch session in which every other net is special wiring, and
   splices the routed nets back (``flow/eco_credit_route.tcl`` and
   ``flow/eco_splice.py``).

Do not run detailed placement, repair or filler placement on the patched
database, since each moves, resizes or adds cells. Then compare the DEF's
components with the release's: every instance must keep its master, place
and orientation. Run ``scripts/spares_report.py`` on the new DEF and sign
off the patched layout with a configuration whose [frozen] table keeps the
base layers.

A spare gate has x1 drive, so keep the nets that it drives short, or split
them with a spare buffer. A spare flop takes the clock latency of its
``gclk`` leaf, so check hold on its inputs. The spare flops are on no scan
chain, and there is no spare flop on ``rclk``.

Release 1.3, credit status
--------------------------

Release 1.3 is release 1.2 with one read-only register added,
``CREDIT_STATUS`` at 0x01C (see *Sagamore-PRX interface*, Credit status),
made in metal and vias alone on release 1.2's layout with 42 of its spare
cells (run 038). For software, ``PRESENT`` (bit 8) reads 1 only on release
1.3, and ``NO_CREDIT`` (bits 7:0) tells a raster that waits for credit from
one that waits for a token. Releases 1.0 to 1.2 read 0 there.

For the parent nothing changes at the pins, in the outline or in the
floorplan. Every cell of release 1.2, fill and spares included, keeps its
master, place and orientation, so the base layers are release 1.2's, and
the M1 mask is release 1.2's too. Only the wires and vias of M2 to M5 and
V1 to V4 change, on 89 nets. Sign-off's frozen check holds the base layers,
ports, pins, pin order, outline and the layers M6 to M9 and V5 to V8 to
release 1.2's DEF (run 039), and since run 041 also M1. The check counts
each VIA12 cut that the ECO adds on a spare's pin, or takes away from a
freed tie net, as an M1 change, although the cut's M1 enclosure lies inside
the pin. The 83 nets that carry such cuts are therefore listed in the
configuration's [frozen] except list, and each run prints the 83 changes
that the list allows on M1. The M1 mask itself was compared by XOR of the
two GDS files, which is empty (runs 038 and 041). Take release 1.3's views: its timing at the
boundary is release 1.2's, since no port path goes through the patch, but
its netlist and parasitics differ.

.. list-table:: Release 1.2 and 1.3 (sign-off at SS for setup, FF for hold)
   :header-rows: 1

   * - Item
     - Release 1.2 (run 034)
     - Release 1.3 (run 039)
   * - Setup inside the block
     - +33.5 ps
     - +34.3 ps
   * - Hold inside the block, both modes
     - +10.5 ps
     - +10.5 ps
   * - gclk insertion delay at the registers, SS mean
     - 261.3 ps
     - 261.5 ps
   * - Static IR drop, VDD and VSS
     - 2.27% and 2.29%
     - 2.27% and 2.29%
   * - Power on the workload, TT
     - 153.4 mW
     - 153.4 mW

The views of release 1.3 read back as release 1.2's did (run 039). Layout
and slack pass, within 2.7 ps of sign-off. The FF model passes, and the SS
model misses at ``src0_valid`` by the same 7.9 ps as release 1.2's (see
Reading the views back).

.. list-table:: Spares left after release 1.3, by kind and region (``scripts/spares_report.py``)
   :header-rows: 1

   * - Region
     - AOI22
     - BUF
     - DFFHQN
     - INV
     - NAND2
     - NOR2
     - OAI22
     - XOR2
   * - Source strip
     - 24
     - 24
     - 24
     - 48
     - 48
     - 48
     - 24
     - 24
   * - Ownership block
     - 12
     - 12
     - 12
     - 19
     - 17
     - 22
     - 12
     - 12
   * - Hub
     - 6
     - 6
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
   * - Register block
     - 4
     - 3
     - 5
     - 5
     - 2
     - 7
     - 5
     - 5
   * - ROB bands 0 to 7
     - 28
     - 19
     - 28
     - 56
     - 56
     - 56
     - 28
     - 28
   * - Total
     - 74
     - 64
     - 75
     - 140
     - 135
     - 145
     - 75
     - 75

The register block now has only 2 free NAND2 and 5 free INV, so a next fix
there takes gates from the ownership block's column to the west, as release
1.3 did, or uses the NOR2, AOI22 and OAI22 that are left. Build release 1.3
with ``make eco1-1500`` and its views with ``make views-eco1-1500``, into
``build/1500/eco1``.

Views
-----

``make views-eco1`` writes the views of the release 1.1 layout in
``build/eco1`` into ``build/eco1/views``, and ``make views`` those of the
release 1.0 layout in ``build/pnr`` into ``build/views``. ``make
views-1500`` writes those of the 1.5 GHz grade's layout in
``build/1500/pnr`` into ``build/1500/views``, from the grade's functional
constraints (``constraints/prx_1500_func.sdc``, ``gclk`` at 667 ps) and
the common shift constraints. Each reads the layout as it lies and never
starts the layout flow, so run ``make eco1``, ``make final`` or ``make
final-1500`` first. Each runs again only when the content of the layout,
the constraints or its scripts changes, and took 3 to 4 minutes on 2
threads. ``make signoff`` builds the views of both releases. Point
``VIEWS_DIR`` and the ``VIEWS_ODB``, ``VIEWS_DEF`` and ``VIEWS_GDS``
variables at other folders to make the views of a copy of a layout, and
``VIEWS_SDC_func`` and ``VIEWS_SDC_shift`` at the working constraints of
another grade. The views are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``prx.gds``
     - The layout, merged with the kit's cell layouts (a copy of
       ``prx.final.gds``). The 24 register-file macros stay empty cells,
       because the kit has no layout of them.
     - The layout flow, with KLayout
   * - ``prx.lef``
     - Abstract: outline, every signal pin on its layer, obstructions on M1
       to M7 and V1 to V6, and the M8 and M9 supply straps with a bump port
       at each feed point as the pins ``VDD`` and ``VSS``
     - The router's abstract writer, redrawn on the L outline by
       ``flow/views_lef.py``
   * - ``prx_SS.lib``, ``prx_FF.lib``
     - Timing models of the routed and extracted block, functional mode,
       one corner each
     - The router's model writer (``flow/views_model.tcl``)
   * - ``prx.v``
     - Netlist without taps, fillers and decaps, for timing and equivalence
     - The router (``flow/views_layout.tcl``)
   * - ``prx.lvs.v``
     - Netlist with every instance, taps, fillers and decaps included, and
       the supply connections, for LVS
     - The router (``flow/views_layout.tcl``)
   * - ``prx_SS.spef``, ``prx_TT.spef``, ``prx_FF.spef``
     - Parasitics of the routed layout
     - OpenROAD's extractor with the kit's rules (``flow/views_extract.tcl``)
   * - ``prx_func.sdc``, ``prx_shift.sdc``
     - Stand-alone constraints of each mode
     - ``flow/views_sdc.tcl``, from ``constraints/`` and the layout's clock
       arrivals
   * - ``pins.rst``
     - The pin table of this page, from the DEF
     - ``flow/views_pins.py``
   * - ``views.sha256``, ``layout.sha256``
     - Checksums of the views and of the layout files that they were built
       from
     - ``make views``

The kit's extraction rules hold one model for every corner, so the three
SPEF files hold the same parasitics. The extractor takes the kit's via
resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3
on V8), as sign-off does. The router's own extractor gave 8.8% more total
capacitance than sign-off's on an earlier layout (DEF MD5 ``516fc741ca1b``),
so OpenROAD's extractor is used instead. That comparison was not repeated on
this layout. On this layout ``prx_SS.spef`` differs from the SPEF of the
sign-off slack run only in the date line.

The constraints are the working ones, with every variable and expression
filled in. Sign-off's helper for the mean clock arrival is replaced by the
register that lies nearest the mean arrival at both corners, taken from the
layout's clock arrival table (``reports/final_clock_arrivals.tsv``), so the
files read in any timer without the sign-off installation. Each port budget
is a plain ``set_input_delay`` or ``set_output_delay`` with that register's
clock pin as ``-reference_pin``, and each file ends with
``set_propagated_clock [all_clocks]``.

Outline and notch
-----------------

The outline is the polygon (0, 0), (0, 210.06), (105.03, 210.06),
(105.03, 105.03), (210.06, 105.03), (210.06, 0) in um: 33,094 um2 of block
and 11,031 um2 of notch. The notch is the square from (105.03, 105.03) to
(210.06, 210.06). No shape of the block lies inside it on any layer of the
kit's layer map, and the pins on its edge stop 0.1 um short of it.

The abstract's ``SIZE`` is the bounding square, since LEF gives a block's
size as a rectangle. The kit's technology LEF has its ``OVERLAP`` layer
commented out, so the abstract cannot carry an overlap shape either.
Instead the notch is open in the abstract: every obstruction is one
polygon on the L outline, and no pin or supply shape lies in the notch. A
router therefore sees the notch as free on every layer. A placer that takes
the macro's ``SIZE`` as a blockage keeps cells out of the notch. Place the
distributor's cells there with a region of their own, or remove the
placement blockage over the notch once the block is placed.

The primitive distributor may use the whole notch: its cells, its routing on
M1 to M9, its share of the parent's grid and its own bumps. Keep each
layer's spacing to the block's edge, where the clocks, resets and register
port have pins on M4 and M6 (see Pins). The block's M9 straps stop at
y = 104.03 um in the south arm and its M8 straps at x = 102.332 um in the
west arm, 1.0 um and 2.7 um short of the notch, so the parent's grid in the
notch does not touch the block's.

The GDS carries the outline on the kit's die area layer (235/0). It also
carries the DEF's 17 placement blockages on layer 31/0, which is outside the
kit's layer map. One of them covers the notch. Leave that layer out when you
merge the block, or map it to a layer that your checks ignore.

Pins
----

Every signal pin is a stub 0.4 um long at the edge, 0.024 um wide on M4 and
M5 and 0.032 um on M6 and M7. Source ports use M4 and M6 on the west edge,
with source 0 at the north. Raster ports use M5 and M7 on the south edge,
east of the source strip, with raster 0 at the west. The register port,
clocks and resets use M4 and M6 on the notch's east-facing edge, with
``gclk`` at its south end. The test ports use M5 and M7 on the north edge of
the west arm. The table was generated by ``flow/views_pins.py`` from the
final DEF. Spacing is the distance between the centres of neighbouring pins
on any layer, and the pitch that between neighbours on one layer.

.. Generated by flow/views_pins.py from the release 1.1 DEF (MD5 7d18269daa72); do not edit.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
     - Spacing, median and least (um)
     - Same-layer pitch (um)
   * - west edge
     - ``src7_data``, ``src7_ready``, ``src7_side``, ``src7_valid``
     - 162
     - M4, M6
     - y 3.084 to 28.432
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src6_data``, ``src6_ready``, ``src6_side``, ``src6_valid``
     - 162
     - M4, M6
     - y 28.572 to 53.968
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src5_data``, ``src5_ready``, ``src5_side``, ``src5_valid``
     - 162
     - M4, M6
     - y 54.108 to 79.440
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src4_data``, ``src4_ready``, ``src4_side``, ``src4_valid``
     - 162
     - M4, M6
     - y 79.596 to 104.976
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src3_data``, ``src3_ready``, ``src3_side``, ``src3_valid``
     - 162
     - M4, M6
     - y 105.132 to 130.448
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src2_data``, ``src2_ready``, ``src2_side``, ``src2_valid``
     - 162
     - M4, M6
     - y 130.620 to 155.984
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src1_data``, ``src1_ready``, ``src1_side``, ``src1_valid``
     - 162
     - M4, M6
     - y 156.108 to 181.456
     - 0.156, 0.108
     - 0.320
   * - west edge
     - ``src0_data``, ``src0_ready``, ``src0_side``, ``src0_valid``
     - 162
     - M4, M6
     - y 181.644 to 206.992
     - 0.156, 0.108
     - 0.320
   * - south edge
     - ``ras0_credit``, ``ras0_data``, ``ras0_side``, ``ras0_valid``
     - 162
     - M5, M7
     - x 38.220 to 57.424
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras1_credit``, ``ras1_data``, ``ras1_side``, ``ras1_valid``
     - 162
     - M5, M7
     - x 59.580 to 78.800
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras2_credit``, ``ras2_data``, ``ras2_side``, ``ras2_valid``
     - 162
     - M5, M7
     - x 80.892 to 100.112
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras3_credit``, ``ras3_data``, ``ras3_side``, ``ras3_valid``
     - 162
     - M5, M7
     - x 102.252 to 121.488
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras4_credit``, ``ras4_data``, ``ras4_side``, ``ras4_valid``
     - 162
     - M5, M7
     - x 123.612 to 142.800
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras5_credit``, ``ras5_data``, ``ras5_side``, ``ras5_valid``
     - 162
     - M5, M7
     - x 144.924 to 164.176
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras6_credit``, ``ras6_data``, ``ras6_side``, ``ras6_valid``
     - 162
     - M5, M7
     - x 166.284 to 185.488
     - 0.116, 0.068
     - 0.240
   * - south edge
     - ``ras7_credit``, ``ras7_data``, ``ras7_side``, ``ras7_valid``
     - 162
     - M5, M7
     - x 187.596 to 206.864
     - 0.116, 0.068
     - 0.240
   * - notch, east-facing
     - ``gclk``
     - 1
     - M4
     - y 108.636
     -
     - 
   * - notch, east-facing
     - ``grst_n``
     - 1
     - M6
     - y 109.840
     -
     - 
   * - notch, east-facing
     - ``rclk``
     - 1
     - M4
     - y 111.036
     -
     - 
   * - notch, east-facing
     - ``rrst_n``
     - 1
     - M6
     - y 112.208
     -
     - 
   * - notch, east-facing
     - ``reg_req``
     - 1
     - M4
     - y 113.388
     -
     - 
   * - notch, east-facing
     - ``reg_write``
     - 1
     - M6
     - y 114.576
     -
     - 
   * - notch, east-facing
     - ``reg_addr``
     - 12
     - M4, M6
     - y 115.788 to 128.912
     - 1.196, 1.164
     - 2.384
   * - notch, east-facing
     - ``reg_wdata``
     - 32
     - M4, M6
     - y 130.092 to 167.120
     - 1.196, 1.164
     - 2.400
   * - notch, east-facing
     - ``reg_ack``
     - 1
     - M4
     - y 168.300
     -
     - 
   * - notch, east-facing
     - ``reg_rdata``
     - 32
     - M4, M6
     - y 169.488 to 206.460
     - 1.196, 1.164
     - 2.384
   * - north edge
     - ``scan_en``
     - 1
     - M5
     - x 4.476
     -
     - 
   * - north edge
     - ``test_mode``
     - 1
     - M7
     - x 7.376
     -
     - 
   * - north edge
     - ``scan_in``
     - 16
     - M5
     - x 10.284 to 97.644
     - 5.808, 5.808
     - 5.808
   * - north edge
     - ``scan_out``
     - 16
     - M7
     - x 13.200 to 100.560
     - 5.824, 5.824
     - 5.824

Every pin's layer and place in the abstract equals the DEF's (see Reading
the views back).

Power
-----

The block's supply pins are its M9 straps, which run north to south, 1.8 um
wide, at 8 um for each net, with ``VDD`` and ``VSS`` 4 um apart. Under them
lie M8 straps, 1.4 um wide at 5 um for each net. The abstract gives both as
pins, and adds a bump port (a 1.8 um square on the M9 strap) at each point of
the feed lattice. The parent's bumps must meet the block at these points,
because sign-off analysed the block's drop with the grid fed there.

.. list-table:: Feed lattice
   :header-rows: 1

   * - Net
     - Columns (x, um)
     - Rows (y, um)
     - Points
   * - ``VDD``
     - 5 + 40k: 5, 45, 85, 125, 165, 205
     - 20 + 40k: 20, 60, 100, and 140 and 180 in the west arm
     - 24
   * - ``VSS``
     - 25 + 40k: 25, 65, 105, 145, 185
     - the same rows
     - 19

The lattice comes from ``flow/power_sources.toml``, which the floorplan
writes from the straps of ``flow/pnr.toml`` (``source_offset`` 5.0 um,
``source_pitch`` 40.0 um). A row lies midway between a power and a ground M8
strap, so each point reaches a V8 array of its own net 1.25 um away.

The specification allows 3% static IR drop on each rail of the block, fed at
these points as ideal supplies. The figures below come from the ``ir``
check of the whole sign-off run on this page's layout (run 026), which
passed on both rails:

.. list-table:: Static IR drop, sign-off on the layout with DEF MD5 7d18269daa72
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Mean drop
     - Worst instance
   * - ``VDD``
     - 14.9 mV
     - 2.13%
     - 3.3 mV
     - ``u_rob3.u_attr_lo.u_sram``
   * - ``VSS``
     - 14.6 mV
     - 2.08%
     - 4.0 mV
     - ``u_rob7.u_attr_hi.u_sram``

The figures are that run's ``ir`` results at TT, summarized by
``scripts/ir_summary.py``, at 141.8 mW in total. In that run's power table
the 24 macros draw 71.5 mW, and the 1.5 mW a macro that the specification
adds for want of a power view brings them to 107.5 mW of the 141.8 mW (see
Estimates). Release 1.0 gave the same drop at 141.3 mW (run 023). The drop
is counted from the feed points, so the parent's own drop from its supply
to the feed points comes on top. Hold the parent's drop at the feed points
to the chip's limit less the block's 3%.

Clocks
------

``gclk`` (741 ps in functional mode) and ``rclk`` (10 ns, asynchronous to
``gclk``) each enter on one M4 pin on the notch's east-facing edge, at
y = 108.636 and 111.036 um. Each drives its own tree inside the block, and
the block needs no clock from the parent other than these. The port budgets
count from the mean clock arrival at the block's registers, so balance the
parent's tree to the insertion delay below, at the registers that face the
block.

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Spread
     - Port registers
     - Their spread
     - Farthest port register from the mean
   * - ``gclk``
     - slow
     - 20,037
     - 251.3
     - 222.9 to 281.0
     - 2,313
     - 241.3 to 267.1
     - +15.8
   * - ``gclk``
     - fast
     - 20,037
     - 149.6
     - 132.9 to 167.3
     - 2,313
     - 139.6 to 160.4
     - +10.8
   * - ``rclk``
     - slow
     - 77
     - 96.1
     - 95.0 to 97.1
     - 74
     - 95.0 to 97.1
     - -1.1
   * - ``rclk``
     - fast
     - 77
     - 56.6
     - 55.2 to 58.5
     - 74
     - 55.2 to 58.5
     - +1.9

The table is release 1.0's ``reports/final_clock.rpt``, written by
``flow/clock_report.py`` from the final stage's arrivals (mean of early and
late arrival at each clock pin, with clocks propagated). Port registers are
those on paths from or to the ports, and the specification holds them within
30 ps of the mean, which the report passes. The 48 macro clock pins arrive
at 227.0 ps on average at the slow corner and 137.5 ps at the fast one.

The timing models give each clock pin's tree as ``min_clock_tree_path`` and
``max_clock_tree_path``. At the smallest input slew of their tables they
read 197.9 to 268.3 ps (rise) for ``gclk`` in ``prx_SS.lib`` and 121.7 to
163.0 ps in ``prx_FF.lib``, and 72.9 to 78.6 ps and 46.2 to 51.8 ps for
``rclk``. The ``gclk`` pin loads 8.1 fF (SS) and 8.5 fF (FF), and ``rclk``
9.6 fF and 10.0 fF.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in the block: ``grst_n`` for
``gclk`` and ``rrst_n`` for ``rclk``. Assert both together at power-up, and
hold ``grst_n`` for at least four ``gclk`` cycles and ``rrst_n`` for four
``rclk`` cycles (*Sagamore-PRX interface*, section Clocks and resets).

``grst_n`` must also reset the port logic of the geometry and raster
engines, so that neither side keeps half a primitive or a stale credit
across a reset (*Sagamore-PRX specification*, section Integration). Route
it to the block and to the engines from one source, and release it in the
same ``gclk`` cycle at both ends.

The two resets may be released in either order, because the register
port's request level is cleared asynchronously while ``rrst_n`` is
asserted.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``grst_n``
     - ``src{s}_ready`` and ``ras{r}_valid`` fall at once, every primitive
       in flight is dropped, the ``gclk`` registers return to reset
       (``ENABLE`` 0, map, window, ``BASE_TOKEN`` and ``RAS_CREDITS``
       at their reset values), and every SRAM read and write enable is held
       low. A register access in progress is acknowledged after the reset
       ends.
   * - ``rrst_n``
     - ``reg_ack`` falls at once and the access in progress is abandoned.
       An abandoned write takes full effect or none. The ``gclk`` domain
       keeps running.

The full list of outcomes is in *Sagamore-PRX interface*, section Resets in
operation. Both reset pins are timed with a maximum delay from the pin
(1,111 ps for ``grst_n``, 14 ns for ``rrst_n``) and no hold check, since
their release is synchronized.

Raster credits
--------------

Each raster port sends a primitive as two beats in consecutive cycles and
never waits for the raster. It starts a primitive only when two more beats
fit under ``RAS_CREDITS``, and the raster returns one credit pulse on
``ras{r}_credit`` for each beat that it frees. The raster engine's buffer
must therefore hold ``RAS_CREDITS`` beats: 8 after reset, which covers the
credit round trip at one beat a cycle. If your raster needs a longer round
trip, raise ``RAS_CREDITS`` (2 to 63) and its buffer together, while the
block is disabled and idle. The protocol is in *Sagamore-PRX interface*,
sections Raster ports and Registers, and the sizing rule in *Sagamore-PRX
specification*, section Integration.

Timing budgets and the models
-----------------------------

The block was closed to these port budgets, which count from the mean
clock arrival at its registers. An input budget is the time that the parent
may take from its launching edge to the block's pin. An output budget is the
time that the parent needs from the pin to its capturing edge, setup
included. The rest of the cycle belongs to the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Parent's share (max)
     - Block's share at 741 ps
     - Least external delay (min)
   * - ``src{s}_valid``, ``src{s}_data``, ``src{s}_side``
     - ``gclk``
     - 370 ps in
     - 371 ps
     - 0
   * - ``src{s}_ready``
     - ``gclk``
     - 370 ps out
     - 371 ps
     - 0
   * - ``ras{r}_valid``, ``ras{r}_data``, ``ras{r}_side``
     - ``gclk``
     - 333 ps out
     - 408 ps
     - 0
   * - ``ras{r}_credit``
     - ``gclk``
     - 333 ps in
     - 408 ps
     - 0
   * - ``reg_*``
     - ``rclk``
     - 4.0 ns in and out
     - 6.0 ns
     - 0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``gclk``
     - 370 ps in and out
     - 371 ps
     - 0
   * - ``scan_in``, ``scan_out`` (shift, 10 ns)
     - ``gclk``
     - 2.0 ns in and out
     - 8.0 ns
     - 0

The constraints also assume a ``BUFx4_ASAP7_75t_L`` driving every input,
10 fF on the source and raster outputs and 5 fF on ``reg_ack``,
``reg_rdata`` and ``scan_out``, 22 ps of setup and 8 ps of hold uncertainty
on ``gclk`` (300 ps and 8 ps on ``rclk``), and 5% on-chip variation on cells
and nets, as the specification's sign-off limits give them.

The Liberty models are written from the routed block with its extracted
parasitics, under the functional constraints with the specification's
loads on the outputs and its ``BUFx4_ASAP7_75t_L`` on each data input,
taken from the library of the model's own corner. The clock ports get no
driver. The model writer leaves every driver out of the arcs: the release
1.1 models came out the same, byte for byte, with no driver, with the
driver on the data inputs and with it on every input. The arcs are tables
of the transition at the pin and of the output load, so they depend
neither on the driver nor on the budgets. Written from the release 1.1
layout under the 1.5 GHz grade's constraints (``gclk`` at 667 ps), the
models came out the same again.

At the parent, give each input of the model its real driver, or the
specification's BUFx4 with ``set_driving_cell`` until the driver is known,
and give each output its real load. An undriven input has an ideal edge at
the pin, and the model then reads hold there several ps worse than the
flat block with the driver (at FF, 8.8 ps at ``scan_in[7]`` and 12.7 ps at
``ras0_credit``). With the driver, the model reads within 0.5 ps of the
flat block at most inputs. It reads better where the input's wire inside
the block is long, because your timer takes the pin for one lumped
capacitance. Time hold at these inputs with the flat block:

.. list-table:: Inputs whose hold reads over 2 ps better through the model than flat, with the driver (release 1.1)
   :header-rows: 1

   * - Input
     - Pin capacitance in the FF model (fF)
     - FF (ps)
     - SS (ps)
   * - ``ras1_credit``
     - 18.7
     - 5.8
     - 8.6
   * - ``ras0_credit``
     - 21.6
     - 5.4
     - 7.2
   * - ``scan_in[4]``
     - 15.2
     - 3.8
     - 5.2
   * - ``scan_in[13]``
     - 15.2
     - 3.6
     - 4.8
   * - ``scan_in[2]``
     - 13.2
     - 3.4
     - 3.7
   * - ``scan_in[5]``
     - 11.2
     - 3.2
     - 3.7
   * - ``ras2_credit``
     - 11.3
     - 3.2
     - 3.5
   * - ``ras4_credit``
     - 12.7
     - 3.1
     - 3.2
   * - ``src7_data[31]``
     - 11.2
     - 2.6
     - 2.5
   * - ``ras6_credit``
     - 11.7
     - 2.1
     - 2.0
   * - ``src7_data[21]``
     - 9.1
     - 2.0
     - 2.0

These figures come from every data input of the release 1.1 views, timed
in OpenSTA flat and through the model in the wrapper of the model check,
with the same drivers and loads, outside the check (see Reading the views
back). At FF 63 of the 1,096 data inputs read hold more than 0.5 ps better
through the model, and none more than 0.5 ps worse. At SS 75 read better
by more than 0.5 ps, and ``src2_valid`` reads 2.2 ps worse. At the four
inputs where it was tried (FF), the router's own timer gave the same
figures as OpenSTA on both sides, to 0.1 ps. Setup at the same inputs
reads worse through the model, by up to 6.4 ps at FF and 9.6 ps at SS
(``ras1_credit``).

Hold inside the block is met by 10.5 ps at FF in both modes (run 026),
against 5.1 ps in release 1.0, because hold inside a block can read a few
ps worse in flat timing at the parent than alone. Time hold at the parent
with the flat block as well as with the model. The margin holds with the
specification's BUFx4 driving each input. In OpenSTA with ``prx_func.sdc``
of the release 1.1 views, ``scan_in[7]`` has 12.6 ps of hold at FF, and
4.9 ps with an ideal edge at its pin.

The model writer leaves out the path exceptions that name ``-to`` or
``-through``. Here those are the bounds on the crossings between ``rclk``
and ``gclk`` inside the block, which no port arc passes. The models describe
the functional mode only. For shift, time the block flat with ``prx.v``,
the SPEF and ``prx_shift.sdc``.

Scan and test mode
------------------

Scan is full, in 16 chains of 1,255 to 1,256 flops, stitched by location
after the first placement (``reports/scan_chains.rpt`` of the layout). A
chain that passes from the ``gclk`` domain to the ``rclk`` domain does so
through a lockup latch of its own (``DLLx1_ASAP7_75t_L``): chain 11 in
release 1.4, chains 11 and 13 in release 1.5, and chains 10 to 13 in
release 1.1.
Each ``scan_out`` leaves through an AND gate with ``scan_en``, so it stays
at 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``gclk`` 741 ps, ``rclk`` 10 ns, asynchronous
   * - Shift
     - 1
     - 1
     - Both at 10 ns, in phase
   * - Capture
     - 0
     - 1
     - From the tester

In shift both clocks must run, in phase, since those chains end in the
``rclk`` domain. ``scan_en`` opens every clock gate. ``test_mode`` hands
each reset from its synchronizer straight to its pin, so the tester controls
the resets during test. The SRAM wrapper holds both enables of every macro
low while ``test_mode`` or ``scan_en`` is 1 or ``grst_n`` is asserted,
so the macros are neither read nor written in shift or capture.

Estimates
---------

The kit ships only a typical Liberty view of ``fakeregfile_128x64``, and no
layout or power view. The following figures rest on it and are estimates:

- Every timing path into or out of the 24 macros, at every corner. Sign-off
  and the constraints take them from the typical view with a 10% derate,
  and sign-off notes this on its slack check.
- The timing models' arcs where such a path sets them.
- The power and IR drop, which add 1.5 mW for each macro.
- The GDS, in which the macros are empty cells, so DRC and LVS at the
  parent cannot see inside them.

Reading the views back
----------------------

``make views-check`` reads each view with the tool that consumes it and
fails when a view is missing or unreadable, or when the slack differs from
sign-off's. It first runs three bad cases, which must fail: a truncated
abstract (``tests/cases/views_truncated.lef``), a read-back 6 ps away from
sign-off's setup slack (``tests/cases/views_slack``), and the working
constraints, which source sign-off's helper and which the check on the
stand-alone constraints must catch.

.. list-table::
   :header-rows: 1

   * - Part
     - Tool
     - Checks
   * - ``views-check-layout``
     - KLayout (Python module)
     - In the abstract, every DEF signal pin by name, layer and place, each
       on an edge of the outline, obstructions on M1 to M7 equal to the L
       outline, nothing in the notch, supply pins on M8 and M9 and a bump
       port at every feed point. In the GDS, one top cell, the extent, the L
       outline on the die area layer, a label for every signal pin, and no
       shape of the kit's layers in the notch.
   * - ``views-check-timing``
     - OpenSTA (``sta``)
     - That no constraint file sources another file. Then ``prx.v``, the
       SPEF and the SDC of each mode and corner against
       sign-off's worst setup and hold slack, within 5 ps. The sign-off
       report is ``build/signoff/prx/report.json``, or the one named by
       ``VIEWS_SIGNOFF_REPORT``.
   * - ``views-check-model``
     - OpenSTA (``sta``)
     - Slack through 15 sample ports of the model in a wrapper against the
       flat block, within 5 ps, at SS and FF. Both sides have the
       specification's driver on each data input and its loads, and count
       the port delays from the clock pin. The report ends with the worst
       hold of the sampled ports on each side.

Run ``make -k views-check`` to see every part even when one fails. Each part
writes its report into ``build/views/check``: ``layout.rpt``,
``slack.rpt``, ``model_SS.rpt`` and ``model_FF.rpt``.

The OpenSTA read-back needs one change to the kit's libraries. The kit's
clock gates pass the clock under the condition ``(ENA) + (!ENA * SE)``, and
OpenSTA passes no rising edge through a gate whose ``SE`` is held at 1. In
shift the registers behind every clock gate would then go untimed. The
check reads run-time copies of the sequential libraries in which that arc
has no condition (``scripts/views_check.py libs``), as sign-off times them.
Do the same when you time the block flat in shift mode.

Results
~~~~~~~

The views of the release 1.1 layout (DEF MD5 ``7d18269daa72``) were read
back with ``make -k views-check-eco1`` in the clone of run 026, against
that run's whole sign-off (``build/signoff/prx_eco1/report.json``, SIGNOFF
PASS prx_eco1). The read-back took 21 minutes on 2 threads, beside the
release bars of run 027, and every part passed, the three bad cases
failing as they must. Release 1.0's views passed the same read-back against
run 023 (run 024).

The model check was then changed to drive the inputs on both sides, as
below, and run again. The views were rebuilt from the same layout with
``make views-eco1`` in a build folder of their own (3.4 minutes on 2
threads), and read back with ``make -k views-check-eco1`` against a copy of
the release 1.1 sign-off report (SIGNOFF PASS prx_eco1, with run 026's
figures) in 18.7 minutes on 2 threads. The models, SPEF and stand-alone
constraints came out the same as before. The three bad cases failed as
they must, the layout check and the slack read-back passed again with the
figures below, and the model check failed at ``ras0_credit``.

Every part of the layout check passed: 2,709 of 2,709 signal pins in the
abstract on the DEF's layer and place (34 on the north edge, 83 on the
notch, 1,296 each on the south and west edges), the obstructions on M1 to
M7 equal to the L outline, no abstract shape in the notch, 82 supply pin
shapes on M8 and 94 on M9, 24 ``VDD`` and 19 ``VSS`` bump ports on their
feed points, and 2,709 pin labels in the GDS. The GDS has no shape of the
kit's layers in the notch. ``prx.gds`` is a copy of the GDS that
sign-off's DRC and LVS read (MD5 ``6dc9a3155d73``), and ``prx_SS.spef``
differs from the SPEF of sign-off's slack check only in the date line.

.. list-table:: Worst slack, read back against sign-off (ps, run 026)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - SS
     - 34.8
     - 34.8
     - 21.8
     - 21.8
   * - func
     - TT
     - 134.6
     - 134.2
     - 15.3
     - 15.3
   * - func
     - FF
     - 179.0
     - 178.9
     - 10.5
     - 10.5
   * - shift
     - SS
     - 4,443.7
     - 4,443.7
     - 21.8
     - 21.8
   * - shift
     - TT
     - 4,512.0
     - 4,512.0
     - 15.3
     - 15.3
   * - shift
     - FF
     - 4,546.6
     - 4,546.6
     - 10.5
     - 10.5

Every figure is within 0.4 ps of sign-off's; functional setup at TT reads
0.4 ps above it.

The model check compares 15 ports, setup and hold, at SS and FF (60 arcs),
with the specification's driver on each data input on both sides. Both
sides are timed with the input and output delays counted from the clock
pin, not from the mean register arrival, so input hold and output setup
slack are negative by about the insertion delay. That is expected and is
no miss. 56 of the 60 arcs agree within 2.1 ps. The four arcs of
``ras0_credit`` differ by more than the 5 ps tolerance, because the model
lumps the 21.6 fF of its pin (see Timing budgets and the models).

.. list-table:: Model check with the drivers, release 1.1 (ps)
   :header-rows: 1

   * - Port
     - Corner
     - Hold, flat
     - Hold, model
     - Setup, flat
     - Setup, model
   * - ``scan_in[7]``
     - FF
     - -117.0
     - -115.6
     - 411.9
     - 410.6
   * - ``scan_in[7]``
     - SS
     - -172.9
     - -171.4
     - 434.2
     - 432.8
   * - ``ras0_credit``
     - FF
     - -91.4
     - -86.0
     - 425.7
     - 419.7
   * - ``ras0_credit``
     - SS
     - -145.7
     - -138.5
     - 447.0
     - 439.4

``scan_in[7]`` has the worst hold of the sampled ports on both sides at
both corners, and reads 1.4 ps better through the model at FF and 1.5 ps
at SS. Run 026's check, with an ideal edge at the inputs on both sides,
found all 56 arcs of 14 ports within 0.5 ps, but that comparison left the
driver's effect out.

On an earlier layout (DEF MD5 ``516fc741ca1b``) the SS model gave hold from
``src0_valid`` 5.5 ps worse than the flat block. The cause was not found
on that layout; on the 1.5 GHz grade the same arc's difference comes from
the two timers' delays at a gate with two inputs on one net (see What was
not checked). On both releases that arc agrees within 0.1 ps with
an ideal edge, and reads 1.0 ps (FF) and 1.2 ps (SS) better through the
model with the driver. Because the cause is unknown, time hold at the
parent with the flat block as well as with the model.

The model's own session gives the worst hold at SS as 18.0 ps, at the
output ``ras0_data[65]``, where sign-off and the read-back give 21.8 ps.
It does so with and without the drivers, and the difference was not looked
into.
Each timing read-back lists 270 drivers without parasitics, the same in every
mode and corner, which were not looked into.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Sign-off's DRC and LVS ran on this layout's GDS (``prx.gds``) in run
  026 and passed; ``prx.lvs.v`` itself was not read by an LVS tool.
- The abstract was read in KLayout only. An earlier layout's abstract was
  read once by OpenROAD's LEF reader outside the check. No parent was
  placed or routed with either.
- The models were read only through the wrapper of the model check.
  Outside the check every input was compared once, with the drivers (see
  Timing budgets and the models). The reset pins then read their
  maximum-delay slack larger through the model, by 132 ps (``grst_n``) and
  57 ps (``rrst_n``) at FF and by 230 ps and 94 ps at SS, against bounds of
  1,111 ps and 14 ns. That was not looked into. The outputs were compared
  only at the sampled ports.
- The 1.5 GHz grade's views were read back from its own layout against
  the sign-off of run 034, and again on a new build machine against run
  036 (run 037): the layout and slack parts pass (slack within 3.5 ps of
  sign-off), and the model part fails at SS, where the model reads hold at
  ``src0_valid`` 7.9 ps more pessimistic than flat. Its FF model is within
  3.6 ps. The models are written in the router's timer, and flat timing
  here is OpenSTA's. On the grade the router's timer reads the hold from
  ``src0_valid`` at -170.2 ps under the check's constraints, to
  ``u_src0.phase_q`` through ``_115905_``, an AO32x1 whose A2 and A3 share
  one net; it times that gate 14.0 ps from A2, where OpenSTA gives
  22.8 ps and reads the same path at -160.7 ps. The model agrees with the
  router's timer within 0.5 ps. Synthesis gives about 14,000 gates such
  shared inputs (Sagamore-PRX, Open items), so a parent that reads the
  models should also time hold at the inputs with the flat block.
- No timing model of shift mode or of TT was written.
- The stand-alone constraints were read by OpenSTA only.
