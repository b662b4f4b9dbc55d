Release 1.3: sign-off, testbench and hand-off
=============================================

The whole sign-off of ``signoff/prx_1500_eco1.toml`` ran on run 038's
layout (DEF MD5 ``fdf5f2dc059c``) from 22:23 on 2026-12-21 to 00:30 on
2026-12-22 (127 minutes) with ``-j 4``, in a clone of the repository beside the locked
limits, so that the lock check applied. Its inputs were the content of
commit 2a5b44d: the layout, its GDS, the reference synthesis and the
patched copy of the RTL and testbench (``eco/tb.patch`` with MD5
``5dbfcb52``). A trial of the bench's Verilator build and the testbench's
own mutants ran beside it for most of that time.

::

  PASS  lock         2 of 2      PASS  corners     11 of 11
  PASS  placement    4 of 4      PASS  coverage     3 of 3
  PASS  size         2 of 2      PASS  rtl          6 of 6
  PASS  grid         7 of 7      PASS  bench       16 of 16
  PASS  structure    7 of 7      PASS  power        4 of 4
  PASS  design      14 of 14     PASS  ir           2 of 2
  OPEN  frozen      13 of 14     PASS  routing      6 of 6
  PASS  lvs          7 of 7      PASS  exceptions   3 of 3
  PASS  macros       7 of 7      PASS  clocks      16 of 16
  PASS  equiv        6 of 6      PASS  constrained 19 of 19
  PASS  crossings    8 of 8      PASS  sdc         21 of 21
  PASS  parasitics   3 of 3      PASS  gatesim     24 of 24
  PASS  electrical  13 of 13     PASS  drc          3 of 3
  PASS  slack       45 of 45     PASS  mutants      2 of 2
  PASS  goals        5 of 5      ERROR record       0 of 1
  SIGNOFF FAIL prx_1500_eco1 (not signed off): 28 passed; failed: record;
  open: frozen; not applicable: antenna, rebuilt, levels, faults

Two items stand in the way of SIGNOFF PASS:

- ``frozen``: base layers, ports, pins, pin order, outline and the layers
  M6 to M9 and V5 to V8 are release 1.2's, and 0 cells were added,
  removed, resized or moved, with 89 nets routed again. ``layer/M1`` fails
  with 83 changes, each a VIA12 on a cell's M1 pin (``_019874_ (VIA12 new
  at 101.493 99.711)`` and 82 more). The item is open on the pending list
  as a fault of the check (its reason begins with 'tool:'), since the M1
  mask itself is unchanged (run 038).
- ``record``: ``runs/signoff.csv`` had no row for ``prx_1500_eco1``. The
  run should have been made with ``--record``. A second run with
  ``--record --only bench,size,placement,routing,power,slack,exceptions``,
  the checks that give the recorded figures, followed (see Recorded
  figures).

No whole run followed, so release 1.3 has no sign-off run without the
record error, and the release bars (``--release``) were not run: with the
M1 item open they cannot pass.

.. list-table:: Targets against sign-off's figures
   :header-rows: 1

   * - Target
     - Specification or goal
     - Run 039
   * - Setup, func, SS
     - 667 ps, slack 25 ps or more (goal)
     - +34.3 ps (``src2_valid`` to the ingress clock gate of source 2, as in release 1.2)
   * - Hold, FF, both modes
     - 10 ps or more (goal)
     - +10.5 ps
   * - Setup, shift, SS
     - 10 ns
     - +4,525.3 ps
   * - Slew and capacitance
     - 320 ps, 23.04 fF
     - 278.4 ps at ``hold14634/A``, 14.4 fF; 0 over
   * - Port registers against the mean clock arrival
     - within 33 ps
     - 8.4 ps
   * - Static IR drop, 1.67 mW per macro
     - 3% per rail
     - VDD 2.27%, VSS 2.29%
   * - Power on the workload, TT
     - (none)
     - 153.4 mW, of which 115.8 mW in the macros, an estimate
   * - Throughput
     - 2.2 primitives per cycle
     - 2.36
   * - Coverage of lines and branches
     - 90%
     - 100% (503 lines) and 100% (170 branches)
   * - Mutants
     - 85% of 30 and 70% of 20
     - 29 of 30 (the 30th proved equivalent) and 18 of 20
   * - Equivalence with the resynthesized patched RTL
     - proved
     - proved (registers, outputs, macro inputs, clocks, resets)
   * - DRC, LVS, routing
     - clean
     - pass; 0 router violations, 0 DRC violations
   * - Frozen against release 1.2
     - base layers, boundary, M1, M6 to M9, V5 to V8
     - unchanged, M1 open as above

Testbench
---------

The directed test runs after the credits test in one bench entry,
``+test=credits +credit_status``, since sign-off allows twelve runs; with
a thirteenth entry the design check failed (``bench/runs: 13 runs (at most
12)``) in a first start of this run, which was stopped.

.. list-table:: The patched testbench on the RTL and on the routed netlists
   :header-rows: 1

   * - Design
     - Command
     - Result
   * - Patched RTL, Verilator
     - sign-off's bench check, run 039, and ``signoff run --only bench`` with the bench of commit 9fdd091
     - 12 of 12 runs pass in both
   * - Patched RTL, the simulator, four-state
     - ``make bench-poppy BENCH_DESIGN=designs/prx_1500_eco1.json``
     - 12 of 12 pass
   * - Release 1.3's routed netlist, the kit's cell models
     - ``make bench-netlist`` on ``build/1500/eco1/pnr/prx.final.v``
     - 12 of 12 pass
   * - Release 1.2's routed netlist
     - ``make bench-netlist`` on ``build/1500/pnr/prx.final.v``, ``BENCH_RUNS=credits``
     - fails, as it must: ``register 01c reads 00000000, expected 00000100``

Sign-off's own draw of 30 and 20 mutants put none in the new logic, so
``make eco1-1500-mutants`` runs the directed test on eight mutants of it
(``tests/cases/eco1_1500_mutants.tsv``). With the bench of run 039, seven
were caught and the eighth survived: a tap that reads the ROB's start
condition (``~can_start``), which also reads 1 for a cycle after each start.
The test judged a bit only where its raster was quiet around the read, so
it could not see that. Commit 9fdd091 makes a read give the model's value
wherever that value holds from eight edges before the access to eight
after it, also in traffic. All eight mutants are then caught, the survivor
at RAS_CREDITS 63 (``register 01c reads 0000013a, expected 00000100 held
from gclk cycle 41827 to 41909``), and the unchanged design passes every
run above again. The whole sign-off ran on the bench before that change.

The bench also has a mode, ``+credit_exact``, that demands each read in
traffic equal the model's value at one edge of its access. On the patched
RTL it fails at RAS_CREDITS 2 (``reads 0000016f in traffic``, a value that
the model gives at no edge of that access), so the model's credit check is
not cycle-exact while ports stream, and no run uses that mode.

Project checks
--------------

``make checks-eco1-1500 CHECKS_STRICT=1``, against run 039's sign-off
folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (patched RTL, its synthesis, the routed netlist; bad case fails)
     - pass
   * - SLVT share
     - pass, 9.5% of logic instances (5.1% of all)
   * - Scan shift through every chain
     - pass, 16 of 16 chains
   * - RC fit
     - **fail**, the listed miss: 7,111 of 13,759 nets over 20 um (51.7%)
       within 10% of extraction, estimated from release 1.2's global
       routes, which release 1.3 keeps for all but its 19 changed nets over
       20 um (the ECO routes without global routes)
   * - Stage margins of 110, 70 and 25 ps
     - pass; worst sign-off setup 34.3 ps
   * - IR summary
     - pass
   * - Output drivers
     - pass, 0 weaker than the port buffer, 0 over 120 ps
   * - Spares
     - pass, 783 free spares with tied inputs, 42 used

Views read back
---------------

``make views-eco1-1500`` wrote release 1.3's views (GDS, LEF, netlists,
SPEF at SS, TT and FF, Liberty at SS and FF, and both modes' SDC), each
timing view in a session of its own, from release 1.2's clock arrivals, as
the clock tree is release 1.2's. ``make -k views-check-eco1-1500`` read them
back against run 039's sign-off:

- Layout: pass. 2,709 LEF signal pins against 2,709 in the DEF, all on the
  outline's edges, the obstructions equal to the L outline on M1 to M7 with
  the notch open, and every pin labelled in the GDS.
- Slack of the delivered netlist, SPEF and SDC: pass, within 2.7 ps of
  sign-off in both modes at every corner::

         mode   corner side       views  sign-off    diff
    ok   func   SS     setup       37.0      34.3    +2.7
    ok   func   FF     hold        10.5      10.5    -0.0
    ok   shift  FF     hold        10.5      10.5    -0.0

- Models: the FF model passes. The SS model fails at one arc, as release
  1.2's does, for the reason that run 037 gives::

    FAIL src0_valid       min     -161.8   -169.7    -7.9

  The row ``views_model`` of the pending list now names release 1.3 too.

Recorded figures
----------------

``signoff run signoff/prx_1500_eco1.toml -j 6 --record --only
bench,size,placement,routing,power,slack,exceptions`` ran from 00:31 to
01:58 on 2026-12-22 on run 039's layout and inputs, with the bench of run
039. Its seven checks passed, with the same figures as run 039, and it
wrote 16 figures for ``prx_1500_eco1`` into ``runs/signoff.csv``::

  PASS  placement    4 of 4      PASS  routing      6 of 6
  PASS  size         2 of 2      PASS  power        4 of 4
  PASS  bench       16 of 16     PASS  exceptions   3 of 3
  PASS  slack       45 of 45
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The rows hold setup +34.3 ps, hold +10.5 ps, 2.36 primitives per cycle,
153.4 mW, 70,525 synthesized cells, 945,922 um of wire and 12 exceptions
covering 9,446 endpoints. The exceptions check ended 65 minutes after the slack check,
in its audit of every port. No whole run followed, so the record check has
not yet compared release 1.3 against these rows.
