Release 1.3 patch
=================

Release 1.3 is release 1.2, the 1.5 GHz grade, with one read-only register
added: ``CREDIT_STATUS`` at 0x01C (see Credit status in the interface guide).
The change is made in metal and vias alone on release 1.2's routed database.
Every cell of release 1.2, fill and spares included, keeps its place and its
master, and the patch is built from the grade's spare cells.

The released RTL, testbench and flows stay as they are, so make still builds
releases 1.0 to 1.2 unchanged. This folder holds what release 1.3 changes:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change: a ``no_credit`` output on each ROB slice, the
       inverse of its registered credit check, and the word 7 term in the
       register port's read mux.
   * - ``tb.patch``
     - The testbench and reference model change, with the directed test
       ``credit_status``.
   * - ``prx_credit_patch.sv``
     - The difference between the two netlists, written on release 1.2's
       nets: the response register's next value, the word 7 decode, and
       the eight taps.
   * - ``credit_ports.tsv``
     - The pins of release 1.2 that the patch's ports connect to, with the
       function that each net carries there.

Building release 1.3
--------------------

``make eco1-1500-src`` copies ``rtl/`` and ``tb/`` to
``build/1500/eco1/src`` and applies both patches. The design file
``designs/prx_1500_eco1.json`` names that copy.

``make eco1-1500`` builds the rest, one database a stage under
``build/1500/eco1``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Output
     - What it does
   * - Reference
     - ``synth/prx.synth.v``
     - The patched RTL, synthesized with the grade's settings. It is the
       reference of the equivalence check.
   * - Patch
     - ``patch/prx_credit_patch.v``
     - The difference, synthesized with every master barred but the spare
       masters without the flop, since no register is added.
   * - Assignment
     - ``patch/assignment.tsv``
     - Each patch gate takes the nearest free spare of its master, and
       swaps between spares of one master follow while they shorten the
       patch's wire. The table gives each spare's group, place and
       farthest pin. It is written before routing.
   * - Connect
     - ``pnr/connect.odb``
     - The chosen spares are freed from their tie cells and connected, and
       each response register's data pin moves to the patch. A net that
       loses a pin loses its wire. A net that only gains a pin keeps it.
   * - Route
     - ``pnr/route_scratch.def``
     - In a scratch session every other net becomes special wiring, which
       the router keeps as it stands, and the changed nets are routed on
       M2 to M5 with each VIA12 inside its pin.
   * - Layout
     - ``pnr/prx.final.def``, ``.odb``, ``.v``, ``.gds``
     - The changed nets' wiring is spliced into the connected layout, whose
       wiring is checked for opens and written out with its GDS.

Testbench
---------

The patched reference model predicts every read of 0x01C from the
registered credit check as the interface guide defines it, with the
guide's timing at the pins: per raster, the primitives whose beat 0 the
port drives up to one edge after the read's edge, and the credit pulses
sampled up to one edge before it, against ``RAS_CREDITS``, recorded at each
``gclk`` edge. A read samples one edge between request and acknowledge, so
the whole value must be one that the model gives at an edge of the access,
also in traffic. A read within two edges of a ``gclk`` reset is judged only
where its raster was quiet around the access. Besides, a read must give
the model's value wherever that value holds from eight edges before the
access to eight after it. The credit status test fails if any of its reads
was not judged whole. ``PRESENT`` and the reserved bits are always judged. The
released tests that read 0x01C now expect 0x100 through the model. One
released check also changes: ``reg_ack`` while ``rrst_n`` is asserted is
judged from 50 ps after the reset edge, as the other reset checks are. At
15 ps the released ``rrst`` run failed on release 1.2's routed netlist,
whose cell models take 20 ps from a flop's clear to its output.

The directed test ``credit_status`` runs at ``RAS_CREDITS`` 2, 8 and 63. At
each count it runs traffic with every raster returning credits and reads
the register in traffic, then withholds the credits of a chosen set of
rasters (0x69, 0x96 and 0xC3) until their ports stop, reads the register
twice with the stopped rasters' drain pointers unchanged, returns the
credits, lets every port drain and reads 0x100. It also writes 0x01C and
checks that nothing changes and no ``ERROR`` bit is set. Sign-off allows
twelve bench runs, so the test follows the credits test in one entry of
``designs/prx_1500_eco1.json`` (``+test=credits +credit_status``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make bench-eco1-1500``
     - every run of the design file on the patched RTL, in Verilator
   * - ``make bench-poppy BENCH_DESIGN=designs/prx_1500_eco1.json BENCH_DIR=build/1500/eco1/bench-poppy``
     - the same runs in the simulator, four-state
   * - ``make bench-netlist BENCH_DESIGN=designs/prx_1500_eco1.json BENCH_DIR=DIR BENCH_NETLIST=NETLIST``
     - the runs on a netlist with the kit's cell models (``BENCH_RUNS=credits`` for the directed test alone)
   * - ``make eco1-1500-mutants``
     - the directed test on each mutant of ``tests/cases/eco1_1500_mutants.tsv``, which must fail

Runs 039 and 040 give the results: the directed test fails on release
1.2's routed netlist and passes on the patched RTL and on release 1.3's
routed netlist, and all nine mutants of the new logic are caught (run 040,
with every read judged whole).

``make eco1-1500-timing`` extracts release 1.2 and release 1.3 the same way
and times release 1.2, the connected layout on placement estimates, and
release 1.3, with every changed net's slack, slew, length and layers.
``make eco1-1500-masks`` compares the M1 mask of the two GDS, and
``make picture-eco1-1500`` draws the changed nets on both layouts.
``make frozen-except-eco1-1500`` writes the [frozen] except list of the
sign-off configuration again: the nets with a VIA12 cut at a place where
release 1.2 had none, or none where it had one, since sign-off's frozen
check counts such a cut as an M1 change though the M1 mask stays the same.
Sign-off fails a listed name that matches no change, so the list cannot
go stale unseen.
``make signoff-eco1-1500`` runs the whole sign-off of
``signoff/prx_1500_eco1.toml``.

Why the wiring is held this way
-------------------------------

The router moves neighbouring wires to make way, on every layer, and
neither a fixed wire type nor dont_touch stops it. The clock trunks run on
M4 to M7 and release 1.2 holds 10.5 ps of hold against the 10 ps goal, so a
moved neighbour could change the M6 and M7 masks or break the goal with
only spare buffers to repair it. Special wiring is never moved, so the
scratch session turns every net that the patch does not touch into special
wiring first. Only the changed nets are taken back from it.
