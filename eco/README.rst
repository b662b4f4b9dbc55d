Credit status patches
=====================

The 1.5 GHz grade has one read-only register that the 1.35 GHz grade lacks:
``CREDIT_STATUS`` at 0x01C (see Credit status in the interface guide). The
released RTL and testbench stay as they are, so the 1.35 GHz grade builds
from them unchanged, and the two patches here add the register and its test
to a copy. Release 1.5 is synthesized, placed and routed from that copy.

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

``make src-1500`` copies ``rtl/`` and ``tb/`` to ``build/1500/src`` and
applies both patches. The design file ``designs/prx_1500.json`` names that
copy, and ``make synth-1500`` and the grade's later stages build from it.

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
``designs/prx_1500.json`` (``+test=credits +credit_status``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make bench BENCH_DESIGN=designs/prx_1500.json BENCH_DIR=build/1500/bench``
     - every run of the design file on the patched RTL, in Verilator
   * - ``make bench-netlist BENCH_DESIGN=designs/prx_1500.json BENCH_DIR=DIR BENCH_NETLIST=NETLIST``
     - the runs on a netlist with the kit's cell models (``BENCH_RUNS=credits`` for the directed test alone)

The directed test failed on release 1.2's routed netlist and passed on the
patched RTL and on release 1.3's routed netlist, and all nine mutants of the
new logic were caught (run 040, with every read judged whole). Release 1.5
runs it in sign-off's bench, gate simulation and mutants (run 043).

Release 1.3, the metal-only ECO
-------------------------------

Release 1.3 added the register to release 1.2's routed layout in metal and
vias alone, on 42 of its spare cells (runs 038 to 042). Release 1.5 has it
from its own synthesis, so the ECO is out of the build and CI. Its files
stay in the tree and run at commit a8f5f9d (``make eco1-1500`` there):
``prx_credit_patch.sv`` (the difference between the two netlists, written on
release 1.2's nets), ``prx_credit_patch.sdc`` (the arrivals that steered the
patch's synthesis), ``credit_ports.tsv`` (the release 1.2 pins that the
patch connects to), ``tools/eco_1500.mk``, ``tools/eco_patch_synth.tcl``,
``flow/eco_assign.py``, ``flow/eco_splice.py``, ``flow/eco_credit_*.tcl``,
``flow/eco_picture.tcl``, ``scripts/frozen_except.py``,
``scripts/mutate_run.py``, ``tests/cases/eco1_1500_mutants.tsv``,
``designs/prx_1500_eco1.json`` and ``signoff/prx_1500_eco1.toml``. The
patches here have moved on since then, so at that commit they are the ones
that the ECO used.
