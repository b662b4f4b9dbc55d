Releases 1.4 and 1.5: the register port and credit mends, both grades laid out again
======================================================================================

Runs 043 to 046 built and signed off both grades from the RTL of commit
04a7341, which mends three defects that every earlier release carries (see
Cause): run 043 is the 1.35 GHz flow, run 044 release 1.4's ECO on it and
its sign-off, run 045 the 1.5 GHz flow (release 1.5) and run 046 its
sign-off; runs 047 and 048 are the release bars of releases 1.4 and 1.5. The flows ran on 2026-12-22 and the sign-offs on 2026-12-23, on the
15-core build machine with ``signoff 1.6d``, eight router threads and
``build`` empty at the start of the session.

Cause
-----

- Register port, ``gclk``: ``ack`` (``ack <= req_sync & (ack | grst_n)``)
  and ``response`` (loaded on ``carry = req_sync & ~ack & grst_n``) have
  no reset and keep their values through a ``gclk`` reset, and both
  sampled the asynchronously asserted ``grst_n``. A reset falling just
  before the carry edge could reach ``ack`` after the edge and the load of
  ``response`` before it, so a read of ``DRAIN_PTR3`` completed with the
  previous read's 128.
- Register port, ``rclk``: ``rrst_n`` clears ``req_level`` at once, and
  ``done = req_level & ack_sync`` was the load enable of the 32 flops of
  ``reg_rdata``, so a reset at the completing edge could load part of the
  word. ``accept`` (``~req_level``) was the load enable of the holding
  registers in the same way.
- ROB credits: the 6-bit outstanding count wraps, and nothing remembered a
  credit pulse with no beat outstanding, so 58 to 64, 122 to 128, 190, 254
  or 256 stray pulses let a stopped port start again before ``grst_n``.
- ROB assertion: the credit-check assertion recomputed the compare with the
  new ``RAS_CREDITS`` in the cycle after a write, where ``credit_ok`` still
  held the old compare, so it failed on legal writes (12 to 20 with 12
  beats held, 12 to 6 or 7 with 6 held).

What the RTL does now
---------------------

``response`` loads in every ``gclk`` cycle in which a read waits, without
``grst_n``, so ``ack`` alone samples the reset. ``reg_rdata`` loads through
a clock gate of its own (``u_rdata_gate``, enable ``req_level & ack_sync``),
whose latch alone samples the load. The holding registers load from
``req_open``, a copy of the request that ``rrst_n`` clears at an ``rclk``
edge. In each ROB, ``credit_error`` is set by a credit pulse with no beat
outstanding, only ``grst_n`` clears it, and it holds ``credit_ok`` at 0, so
``CREDIT_STATUS.NO_CREDIT`` reads 1. The assertion leaves out the cycle
after ``ras_credits`` changes.

Two designs were tried on the way and dropped:

.. list-table::
   :header-rows: 1

   * - Design
     - What failed
   * - ``reg_rdata`` loaded from ``req_open & ack_sync`` (no clock gate)
     - The testbench's ``rrst`` run, in sign-off's bench of
       ``signoff/prx_1500.toml`` (``--only lock,design,bench``): ``BENCH FAIL:
       reg_rdata changed from 00000008 to 0000003c while rrst_n is asserted
       [test rrst, gclk cycle 3734, 2490710]``. A reset asserted within the
       last ``rclk`` cycle before the completing edge no longer stopped the
       load.
   * - ``ack`` and ``carry`` on a copy of ``grst_n`` retimed to a ``gclk``
       edge by a flop without reset in the reset synchronizer
     - The port unit bench, seed 2: ``FAIL 371.5 ps: 1 accesses carried out
       for 0 accepted`` and later ``abandoned access carried out twice``. The
       flop powers up at 1 at random, so a random access was carried out at
       the first ``gclk`` edge of the power-up reset.

Tests that fail before the mend and pass after it
-------------------------------------------------

Each ran on the RTL of commit a8f5f9d (releases 1.0 to 1.2) and on the RTL
of commit 04a7341.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of a8f5f9d
     - RTL of 04a7341
   * - ``regs_reset_edge_tb`` (``tests/unit/regs_run.sh``, seeds 1 to 3;
       ``regs_run.sh edge`` for the old RTL)
     - FAIL, 20 mixes of each seed, for example ``gclk side, base A, ack
       from B, response 0xffffffff from A: DRAIN_PTR3 read gave 0x00000080,
       not 0x00003c5a or 0`` and ``rclk side, base A, reg_rdata 0x000000ff
       from A: reg_rdata 0x00003c80 after R``
     - PASS: 32 ``gclk`` mixes (16 complete with the value from before the
       reset, 16 with the value after it), 16 ``rclk`` mixes (8 keep the
       old word, 8 take the new one)
   * - ``rob_tb +scenario=stray_credit`` (``tests/unit/rob_run.py``,
       assertions off)
     - FAIL for 58, 64, 122, 128, 190, 254 and 256 pulses, for example
       ``58 stray credits, 58 beats sent while stopped, credit check high
       125 cycles, FAIL``; 1, 3, 31, 57, 65, 100 and 121 pulses stop the
       port
     - PASS, every count: 0 beats sent, credit check high 0 cycles, and
       delivery again after the reset
   * - ``rob_tb +scenario=credits_write`` (assertions on)
     - FAIL: ``%Error: prx_rob.sv:401: Assertion failed in rob_tb.dut``
       after 12 to 20 (12 held) and 12 to 6 and 12 to 7 (6 held), not after
       the other three changes
     - PASS, all six changes
   * - ``rob_tb +scenario=stray_credit_asserted``
     - FAIL (the port starts again)
     - PASS: 27 stray-pulse assertions of 27 expected, no other

Mutants: ``tests/unit/regs_mutants.py`` ran 37 faults, 36 detected and the
one listed equivalent (``response`` loaded on writes too);
``tests/unit/rob_run.py`` detected all 7 new mutants of the credit logic
and the 10 earlier ones that still apply. ``rob_run.py`` ends with five
failures that predate this work: the slot memory wrapper bench no longer
builds against the wrapper's ports, and its two shift mutants no longer
match the wrapper's text (listed misses). The released testbench passed 16
of 16 runs on both grades in sign-off's bench check.

The project's four-state check has a bad case that must fail. Its patch
took the asynchronous clear off ``req_level``, which now leaves no control
output unknown, since ``reg_ack`` follows ``req_open``; the patch now takes
the reset off ``req_open`` (``tests/cases/checks_fourstate_ack_reset.patch``),
and the bad case fails again (``FOURSTATE unknown reg_ack = x at 92.300
ns``).

Flow changes that the new netlists needed
-----------------------------------------

- Scan stitching: with the retimed-reset netlist, chain 11's ``rclk`` flops
  were all crossing receivers (``reg_rdata``), which the stitcher will not
  end a chain on, and it stopped (``chain of 1256 flops: no flop to end it
  that is not a synchronizer's first stage``). Such a domain now goes inside
  the first domain's run between two lockup latches. A first version put it
  at the head of the chain and left ``scan_in[11]`` feeding an ``rclk`` flop
  with -51.5 ps of hold at the clock tree stage. The final netlists stitch
  as before, with 2 lockup latches each.
- Release 1.4's ECO: synthesis now maps the output inverters to INVx2
  (1,214), INVx1 LVT (32) and INVx3 (10), where it gave INVx1 before, and
  the ECO stopped on ``output ras0_data[0] is driven by INVx2_ASAP7_75t_SL,
  which the settings do not name``. Every inverter below INVx4 now takes
  INVx6 of its Vt.
- Release 1.4's ECO: its first layout failed sign-off's electrical check
  with 15 pins over, all ECO hold buffers at the near end of long nets to
  SRAM data inputs (``hold32496/Y 0.6211 ns``, ``33 fF``). ``repair_design``
  now follows the hold repair, as in the flow's global route stage. It sized
  the 15 to BUFx2, and the ECO's own timing kept 10.5 ps of hold.
- Release 1.4's ECO: the second layout (DEF MD5 ``b184ce3f5b23``) gave
  SIGNOFF PASS prx_eco1, 29 checks (00:13 to 00:56, 43 min 31 s, ``-j 7``),
  but the project's output driver check failed on one constant output,
  ``ras0_side[27]``, 159.6 ps at the pin through 31.8 fF of wire round the
  SRAM columns. The ECO had timed that port at 96.3 ps, without the
  specification's load, under its 100 ps threshold for routing a constant
  output again. The threshold is now 60 ps (the next constant output reads
  42.3 ps), and such an output's buffer is sized to BUFx8. Five constant
  outputs were then routed again, and the check passed (worst 106.2 ps at
  ``ras1_data[70]``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing)
     - 1.35 GHz: WNS, hold (ps)
     - 1.5 GHz: WNS, hold (ps)
   * - Placement
     - +81.7, -22.0
     - +6.0, -69.8
   * - Clock tree
     - +28.7, +5.6
     - -3.8, +10.0
   * - Global route
     - -17.4, -3.3
     - +6.8, +1.6
   * - Final
     - +26.0, +7.2
     - +12.4, +7.0
   * - Release 1.4's ECO (``make eco1``)
     - +32.7, +10.5
     -

Router violations were 0 in both flows and in the ECO. The 1.5 GHz grade's
worst endpoint at the final stage is the reset path to ``src0_ready``, as in
run 033. The ECO resized 1,276 cells (1,256 output drivers, 15 hold buffers
and 5 buffers of constant outputs), added 597 (8 port buffers and hold
buffers) and routed 3,738 nets again.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF MD5
     - Instances with fill
     - Design area (um2)
   * - 1.35 GHz grade before the ECO (``make final``)
     - ``fbb3b961d76f``
     - 191,258
     - 21,832
   * - Release 1.4 (``make eco1``)
     - ``dadb4428bb52``
     - 191,592
     - 21,952
   * - Release 1.5 (``make final-1500``)
     - ``01b4063a1071``
     - 189,804
     - 22,173

Overflow against the real capacity was not counted in these runs.

Sign-off
--------

The whole sign-offs ran with ``--record``: ``signoff/prx_1500.toml`` from
23:56 to 00:45 (49 min 10 s, ``-j 7``) in a second working copy beside the
locked limits, with ``build`` linked to the same folder, beside the second
release 1.4 layout's run above; and ``signoff/prx_eco1.toml`` on the final
release 1.4 layout from 01:31 to 02:09 (37 min 35 s, ``-j 10``) in the
repository. Each run's recorded figures went into ``runs/signoff.csv``.

::

  SIGNOFF PASS prx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS prx_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (run 044)
     - Release 1.5 (run 046)
   * - Setup, func, SS
     - +33.0 ps (``u_window.pair_oldest[51]`` to ``window_limit[13]``)
     - +25.2 ps (``src4_valid`` to the ingress clock gate of source 4)
   * - Hold, FF, func and shift
     - +10.5 ps
     - +10.5 ps
   * - Setup, shift, SS
     - +4,488.4 ps
     - +4,432.5 ps
   * - Worst slew and load, SS
     - 274.1 ps, 14.8 fF (``hold14670/Y``)
     - 307.4 ps (``hold16033/A``), 14.3 fF (``hold30105/Y``)
   * - Port registers against the mean clock arrival, SS
     - 19.1 ps (limit 37.1 ps)
     - 8.9 ps (limit 33.4 ps)
   * - Static IR drop
     - VDD 2.13%, VSS 2.09%
     - VDD 2.27%, VSS 2.29%
   * - Power on the workload, TT (estimate)
     - 141.8 mW
     - 153.3 mW
   * - Throughput (testbench ``workload``)
     - 2.40
     - 2.36
   * - Coverage, lines and branches
     - 100% (510), 100% (171)
     - 100% (511), 100% (172)
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Equivalence with the RTL
     - 20,107 registers, 1,329 outputs, 3,504 macro inputs
     - 20,108 registers, 1,329 outputs, 3,504 macro inputs
   * - Frozen check
     - ports, logic, clock tree, pins, pin order and outline of the layout
       before the ECO
     - ports, pins, pin order and outline of release 1.4
   * - Goals
     - hold 10 ps, setup 25 ps: pass
     - hold 10 ps: pass

The three surviving mutants are the ones the testbench guide lists (the
test-mode inverter of the ``grst_n`` reset select, ROB 5's SRAM clock gate
held open, and source 1's beat-entry load condition).

Project checks and views
------------------------

``make checks-eco1`` and ``make checks-1500`` with ``CHECKS_STRICT=1`` ran
after the sign-offs, and ``make views-check-eco1`` and ``make
views-check-1500`` on the views of each layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - Four-state, SLVT share, scan shift, IR summary
     - pass (SLVT 3.3% of instances)
     - pass (SLVT 5.1% of instances)
   * - Output drivers
     - pass, worst 106.2 ps
     - pass, worst 93.1 ps
   * - Spares
     - (none)
     - pass, 825 free and tied
   * - Stage margins
     - FAIL: at global route 2,135 of 2,140 tail endpoints within 25 ps,
       loss 28.5 ps at the 99.9th percentile; 0 endpoints that met a margin
       fail
     - pass, tail loss 84.4, 50.6 and 10.3 ps against 110, 70 and 25 ps
   * - RC fit, nets over 20 um
     - FAIL, 53.5%
     - FAIL, 52.6%
   * - Views: layout and slack
     - pass
     - pass
   * - Views: timing models against flat timing, 5 ps
     - FAIL at ``ras0_credit``: 9.9 and 8.8 ps (SS), 6.5 and 5.8 ps (FF)
     - FAIL at ``ras0_credit``: 6.0 and 6.3 ps (SS), 5.1 ps (FF)

The five global route endpoints over the margin are ``ras1_valid`` (45.6 ps
lost, 58.0 ps left) and four map entry flops of ``u_own`` (28.2 to 29.7 ps
lost, over 83 ps left). The ECO moves them after that stage; release 1.5,
with no ECO, passes. The RC fit, the model read-back and this rule stand as
rows in ``tb/pending``.

Release bars
------------

``signoff run --release`` ran on both configurations side by side with
``-j 7``, each in its own output folder, against the figures that runs 044
and 046 recorded: release 1.4 from 02:42 to 03:26 (run 047) and release
1.5 from 02:42 to 03:28 (run 048), after CI had passed on commit b988c94.

::

  SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 19 of 19 items on each, every figure within its
bound. The project's own rows in ``tb/pending`` are not judged by it.

What was not run
----------------

- ``make signoff`` as one call from a clean clone. The layouts were built
  and signed off stage by stage as above, from the same make targets.
- The whole sign-off of ``signoff/prx.toml`` (the 1.35 GHz layout before
  its ECO), whose recorded figures in ``runs/signoff.csv`` are still
  release 1.0's. CI runs only its function, routing, grid, macros and slack
  checks.
