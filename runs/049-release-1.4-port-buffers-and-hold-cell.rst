Release 1.4: port buffers at their pins, and a hold cell off the reset path
===========================================================================

Run 049 is release 1.4's ECO (``make eco1``) made again on the unchanged
layout of the flow of run 043 (DEF MD5 ``fbb3b961d76f``), and its whole
sign-off; run 050 is its release bars. They ran on 2026-12-23 on the
15-core build machine with ``signoff 1.6d`` and eight router threads.
Release 1.5 was not run again and keeps the figures of runs 045, 046 and
048.

Two project figures of release 1.4 (run 044) were worse than release 1.1's:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (runs 026, 037)
     - Release 1.4, run 044
   * - Timing models against flat timing at ``ras0_credit`` (SS setup, SS
       hold, FF setup, FF hold), 5 ps
     - 7.6, 7.2, 6.0 and 5.4 ps
     - 9.9, 8.8, 6.5 and 5.8 ps
   * - Stage margins, global route tail within 25 ps, 99.9% asked
     - pass
     - 2,135 of 2,140, 28.5 ps at the 99.9th percentile

Cause
-----

``ras0_credit``. Release 1.1 was built again at commit a8f5f9d (``make
eco1`` in a worktree, 04:27 to 04:37; the flow and the ECO came out at DEF
MD5 ``f9aee88f49c4`` and ``7d18269daa72``, those of releases 1.0 and 1.1),
and its pin net compared with release 1.4's, both from OpenROAD's
extraction of the ECO layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port buffer from the pin
     - Wire C
     - Wire R
     - R times C
   * - Release 1.1
     - 77 um, at (61.0, 54.5)
     - 21.0 fF
     - 2.16 kOhm
     - 45 ps
   * - Release 1.4, run 044
     - 128 um, at (71.6, 94.8)
     - 21.6 fF
     - 2.70 kOhm
     - 58 ps

The flow's placement puts each port buffer with the logic it feeds, and
nothing holds an input's buffer by its pin; in both layouts the buffer of
``ras0_credit`` sits near ``u_rob0``. The model lumps the pin's wire into a
capacitance, which is the same in both, and leaves out its resistance: in
flat timing the edge slows from 81.4 ps at the pin to 114.9 ps at the
buffer (SS, run 044's views). The wire's RC rose by 29%, and the model's
miss by 30% (7.6 to 9.9 ps).

``ras1_valid``. Its port buffer lay 108 um from the pin, and release 1.4's
ECO put a second port buffer at the pin behind it, so that the path took
one more buffer and the far wire's delay into it: on the views' timing the
port's slack fell from 142.2 ps on the flow's layout to 57.3 ps (sign-off
58.0 ps against 103.6 ps at global route).

The four map entry flops of ``u_own``. Run 043's record said that release
1.4's ECO moves them; it does not. Their slack is 83.2 ps on the views'
timing both before and after that ECO. They lose it in the flow's routed
ECO stage (``flow/eco.tcl``, part of ``make final``, after detailed
routing),
whose hold repair added ``hold32172`` (HB1xp67) in front of these four
flops for the shift-mode path from the register port's write data register
``u_regs.hold_wdata[25]`` (``rclk``, whose tree reaches it at 74.7 ps at FF
against 165.7 ps for the entry flops' ``gclk``). The cell follows the NAND
``_097695_`` where the func path from the reset select joins that path,
and it added 65 ps at SS to the func path.

What the ECO does now
---------------------

``flow/eco1.tcl`` and ``flow/eco1_settings.tcl``:

- A port buffer of the flow that lies over 80 um from its pin moves to the
  pin, at inputs and outputs: nine inputs (``ras0_credit``, ``ras1_credit``,
  ``ras2_credit``, ``ras7_credit``, ``scan_in[3]``, ``[4]``, ``[7]``,
  ``[9]``, ``[15]``) and seven outputs (``ras0_valid``, ``ras1_valid``,
  ``scan_out[1]``, ``[3]``, ``[6]``, ``[14]``, ``[15]``). Each now lies 2.4
  to 6.5 um from its pin, but those whose pins lie under the SRAM columns,
  where legalization found room 29 to 50 um away (``ras1_credit``,
  ``ras1_valid``, ``ras7_credit``, ``ras2_credit``, the last moved 47.9 um
  by legalization, ``DPL-9537``).
- The driver of each moved output buffer, which now drives the wire, takes
  twice its drive: ``remap13841`` AND2x2 to AND2x4 (``ras1_valid``),
  ``remap13079`` NOR2x1 to NOR2x2 (``ras0_valid``), three AND2x2 scan output
  gates to AND2x4, a BUFx3 to BUFx6f and an INVx1 to INVx2.
- An output whose far driver is no buffer gets a port buffer at the pin, as
  before: ``ras7_data[66]`` alone.
- ``hold32172`` is taken out, and the same cell is put at input A of
  ``_097695_``, where only the path from the write data register passes.

A first layout moved the buffers without sizing the drivers: OpenSTA on its
extraction gave ``ras1_valid`` 75.6 ps and ``ras0_valid`` 53.9 ps of
setup, the latter's NOR2x1 now driving the 125 um wire, and replacing the
drivers in that session gave 111.4 and 100.6 ps. The layout signed off has
the sizing.

The ECO's summary::

  start:  setup (slow) 32.7 ps, hold (fast) 7.1 ps, 459 endpoints under 10.0 ps of hold, 579 under the repair's aim
  output drivers resized 1256
  port buffers moved to the pin: 16, 9 of them at inputs;  output port buffers added 1, constant outputs routed again 5
  hold cells moved 1
  placed:  setup (slow) -136.4 ps, hold (fast) 10.5 ps, before legalization and routing
  cells added 591, resized 1283, of 191258 release instances with fill
  nets rerouted 3771
  router violations 0

The setup figure before legalization and routing times the moved cells'
nets without wires and is not the layout's; after routing and extraction
the ECO's own timing gave 32.7 ps of setup and 10.5 ps of hold, with no
endpoint under 10 ps. The ECO's session took 18 s, and ``make eco1`` with
its extractions, GDS and reports 2 minutes 49 seconds. The new layout has
DEF MD5 ``f3ad922b93f8`` and 191,578 instances with fill; its picture is
``runs/prx_eco1_routed.png``.

The ECO's comments were reworded after this layout was made. ``make eco1``
with the committed scripts (commit 2da255b), run again into a folder of
its own from 05:44 to 05:48, gave the same DEF and database (equal
SHA-256) and a GDS that differs only in the date fields of its library
and cell headers (1,176 bytes of 144,706,970).

Sign-off
--------

``make signoff-eco1 ROUTE_SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` ran
from 04:54 to 05:28 (33 minutes 36 seconds), beside ``make views-eco1``::

  SIGNOFF PASS prx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 044
     - Run 049
   * - Setup, func, SS
     - +33.0 ps
     - +33.0 ps (``u_window.pair_oldest[51]`` to ``window_limit[13]``)
   * - Hold, FF, func and shift
     - +10.5 ps
     - +10.5 ps
   * - Setup, shift, SS
     - +4,488.4 ps
     - +4,488.4 ps
   * - Worst slew and load, SS
     - 274.1 ps, 14.8 fF (``hold14670/Y``)
     - 273.6 ps, 14.75 fF (``hold14670/Y``)
   * - Port registers against the mean clock arrival, SS
     - 19.1 ps
     - 18.9 ps (limit 37.1 ps)
   * - Static IR drop
     - VDD 2.13%, VSS 2.09%
     - VDD 2.13%, VSS 2.09%
   * - Power on the workload, TT (estimate)
     - 141.8 mW
     - 141.9 mW
   * - Frozen check against the flow's layout
     - ports, logic, clock tree, pins, pin order, outline: 0 changes
     - the same, 0 changes; sign-off counts 591 cells added, 1 removed,
       1,283 resized and 4,164 nets routed again
   * - Equivalence with the RTL
     - 20,107 registers, 1,329 outputs, 3,504 macro inputs
     - the same
   * - Goals, hold 10 ps and setup 25 ps
     - pass
     - pass

``--record`` renewed release 1.4's rows of ``runs/signoff.csv``; four
figures moved (cell area, power, setup slack in the sixth digit, wire
length 932,399 to 932,660 um).

Project checks and views
------------------------

``make checks-eco1 CHECKS_STRICT=1`` ran after the sign-off, and ``make
-k views-check-eco1`` on the new views against it.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 044
     - Run 049
   * - Stage margins
     - FAIL at global route: 2,135 of 2,140 tail endpoints within 25 ps,
       28.5 ps at the 99.9th percentile
     - PASS: 2,140 of 2,140 at every stage; 74.2, 45.5 and 11.8 ps at the
       99.9th percentile against 90, 70 and 25 ps; 0 endpoints that met a
       margin fail
   * - Views: timing models against flat timing, 5 ps
     - FAIL at ``ras0_credit``: 9.9 and 8.8 ps (SS), 6.5 and 5.8 ps (FF)
     - PASS: ``ras0_credit`` 0.2 and 0.1 ps (SS), 0.1 and 0.1 ps (FF); the
       worst port 2.3 ps (``ras6_credit`` SS setup, ``src7_data[0]`` FF
       setup)
   * - Output drivers
     - pass, worst 106.2 ps
     - pass, worst 105.6 ps (``ras0_data[114]``), none weaker than the port
       buffer
   * - Four-state, SLVT share, scan shift, IR summary
     - pass
     - pass (SLVT 3.3% of instances)
   * - RC fit, nets over 20 um
     - FAIL, 53.5%
     - FAIL, 52.9%

The endpoints that failed the stage rule, at global route, in run 044 and
in run 049:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route
     - Run 044
     - Run 049
   * - ``ras1_valid``
     - 103.6 ps
     - 58.0 ps
     - 110.2 ps
   * - ``u_own.g_word[0..3].g_field[6].entry_q[1]``
     - 112.9 to 114.5 ps
     - 83.2 to 86.3 ps
     - 132.5 to 134.4 ps

The largest loss in the global route tail is now 17.2 ps
(``u_src7.ingress_data_q[55]``, as in run 044). ``ras0_valid`` went from
79.1 to 101.7 ps.

``make views-eco1`` built the views from 04:54 to 04:55 (2 threads), and
``make -k views-check-eco1`` read them back from 05:29 to 05:38 against
run 049's sign-off. The three bad cases failed as they must, the layout
part passed (2,709 of 2,709 pins on the DEF's layer and place, the L
outline, 24 ``VDD`` and 19 ``VSS`` bump ports), and the slack of the
delivered netlist, SPEF and constraints read within 1.5 ps of sign-off in
both modes at every corner. The model check passed on all 30 arcs at each
corner::

       port             side      flat    model    diff
  SS   ras0_credit      max      441.4    441.2    -0.2
  SS   ras0_credit      min     -135.3   -135.1    +0.1
  FF   ras0_credit      max      414.1    414.0    -0.1
  FF   ras0_credit      min      -80.5    -80.4    +0.1
  SS   ras6_credit      max      468.4    466.1    -2.3
  FF   src7_data[0]     max      407.4    405.1    -2.3

The largest differences left are at ports whose buffer lies within the
80 um distance: those of ``ras6_credit`` and ``src7_data[0]`` lie 63 um
from their pins.

Release bars
------------

``make signoff-eco1-release ROUTE_SIGNOFF_JOBS=7`` ran from 05:32 to 06:17
(44 minutes 55 seconds), beside the project's checks, the views read-back
and the second ``make eco1`` above, against the figures that run 049
recorded (run 050)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run
----------------

- The 1.35 GHz flow itself (``make final``) was not changed or run again;
  its layout is run 043's, which CI rebuilds.
- Release 1.5 was not changed. Its port buffers lie where its flow put
  them (8 of them over 80 um from their pins, up to 89 um), and its model
  still reads ``ras0_credit`` 6.0 to 6.3 ps off flat timing (run 046's
  views). Its frozen check, which holds its ports, pins, pin order and
  outline to release 1.4's DEF, ran alone against the new DEF (``signoff
  run signoff/prx_1500.toml --only frozen``, 4 of 4 items passed); its
  whole sign-off and release bars were not run again.
- ``make signoff`` as one call from a clean clone.
