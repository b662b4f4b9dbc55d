Release 1.3: the frozen M1 item listed, the release bars and make signoff
=========================================================================

All runs below took place on 2026-12-22 on a new 15-core build machine
(47 GB of memory, no swap until one was added below) with ``signoff 1.6d``.
``build`` was empty at the start.

Rebuild on the new machine
--------------------------

``make final-1500`` and then ``make eco1-1500`` ran from 12:35:35 to
12:41:19 with eight router threads, and later ``make eco1`` (releases 1.0
and 1.1) from 13:24 to 13:31. The layouts are those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF MD5
   * - 1.0 (``make final``, built by ``make eco1``)
     - ``f9aee88f49c4``
   * - 1.1 (``make eco1``)
     - ``7d18269daa72``
   * - 1.2 (``make final-1500``)
     - ``8cd7789dc295``
   * - 1.3 (``make eco1-1500``)
     - ``fdf5f2dc059c``

``make eco1-1500-masks`` then compared the M1 mask (GDS layer 19/0) of
release 1.3 with release 1.2's, and its bad case, release 1.1's GDS,
against release 1.2's::

  M1  19/0  shapes 984159 -> 984159  xor_polygons 0        area 0.000 um2
  bad case, release 1.1:  984159 -> 976481  xor_polygons 1256762  area 5217.756 um2

The M1 mask of release 1.3 is release 1.2's, and the comparison fails on a
layout that changed M1, as in run 038.

The frozen check's M1 item, tried again and listed
--------------------------------------------------

A whole sign-off of the configuration as it stood (the M1 item on the
pending list) started at 13:01 and was stopped at 13:12 without a verdict,
when the check's own except list turned out to serve this item; the
sign-off guide for the frozen check names such a list for ECOs on spare
cells, with a reason.

Three runs of ``signoff run signoff/prx_1500_eco1.toml -j 2 --only frozen``,
each in its own output folder, about 2 minutes each:

.. list-table::
   :header-rows: 1

   * - List
     - Result
   * - two nets, ``_019874_`` and ``_019880_`` (a probe of how names
       match)
     - FAIL: ``layer/M1: 81 changes``, and a note that the list allows 2;
       the names are those of nets
   * - 89 nets whose VIA12 cuts differ from release 1.2's, net by net
     - FAIL: ``listed: 6 frozen.except names that match no change:
       _019832_, _019868_, _019892_, _042706_, spare_low_33 and 1 more``;
       layer/M1 0 changes. Each of the six has a VIA12 only where a freed
       tie net had one before, so the check matches cuts by place
   * - 83 nets with a VIA12 cut at a place where release 1.2 had none, or
       none where it had one (``make frozen-except-eco1-1500``)
     - PASS, 15 of 15 items, with the note ``layer/M1: frozen.except
       allows 83 changes``

The 83 nets carry 237 new or removed cuts, each a VIA12 on a cell's M1
pin: new cuts on the pins of the spares that the ECO connects and of the
response registers' data pins, and removed cuts on the tie nets that it
frees. The list is written by ``scripts/frozen_except.py`` into
``signoff/prx_1500_eco1.toml`` with the reason, and the pending row
``prx_1500_eco1:frozen:layer/M1`` was removed. What the list allows is
printed on every run, only on M1: the layers M6 to M9 and V5 to V8 have no
change and no allowance. The list would also let an M1 wire of those 83
nets change unseen; the M1 XOR above covers that, and finds nothing.

Run 041: the release bars
-------------------------

``signoff run signoff/prx_1500_eco1.toml -j 6 --release --out
build/signoff/release-eco1-1500`` on commit e44ca1f, with a swap file of
16 GB added beforehand, ran from 13:24:30 to 14:10:43 (46 minutes). It
was the only sign-off on the machine, beside ``make eco1`` and the mask
comparison until 13:33. Memory in use was 12 GB at 13:41 and 16 GB at
13:45 of the 47 GB, the two samples taken, and no swap was in use at
either. Its groups::

  PASS  lock         2 of 2      PASS  placement    4 of 4
  PASS  size         2 of 2      PASS  grid         7 of 7
  PASS  structure    7 of 7      PASS  design      14 of 14
  PASS  frozen      15 of 15     PASS  lvs          7 of 7
  PASS  crossings    8 of 8      PASS  parasitics   3 of 3
  PASS  electrical  13 of 13     PASS  slack       45 of 45
  PASS  corners     11 of 11     PASS  rtl          6 of 6
  PASS  equiv        6 of 6      PASS  macros       7 of 7
  PASS  coverage     3 of 3      PASS  bench       16 of 16
  PASS  routing      6 of 6      PASS  power        4 of 4
  PASS  ir           2 of 2      PASS  gatesim     24 of 24
  PASS  drc          3 of 3      PASS  mutants      2 of 2
  PASS  exceptions   3 of 3      PASS  clocks      16 of 16
  PASS  constrained 19 of 19     PASS  sdc         21 of 21
  PASS  goals        5 of 5      PASS  record      19 of 19
  N/A   antenna, rebuilt, levels, faults
          note: layer/M1: frozen.except allows 83 changes
  SIGNOFF PASS prx_1500_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Goals and figures, from its report::

  goals hold_slack_ns    0.010524 (at least 0.01)
  goals setup_slack_ns   0.034312 (at least 0.025)
  frozen  base_layers, ports, pins, pin_order, outline: 0 changes
  frozen  layer/M1, M6 to M9, V5 to V8: 0 changes; listed: 0 names that match no change
  figures cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89
  electrical slew/func/SS worst hold14634/A 0.2784 ns (at most 0.32)
  electrical capacitance/func/SS worst hold15071/Y 14.38 fF (at most 23.04)
  ir drop/VDD 2.2704 %, drop/VSS 2.2893 % (at most 3)
  power total 153.4 mW on test=workload, mode func, corner TT
  equiv registers 20099 of 20099 next states proved equal to the synthesised netlist
  routing 0 violations, 0 opens of 106328 signal nets, 0 shorts
  coverage lines 100 % (503 of 503), branches 100 % (170 of 170)
  mutants 29 of 30 (1 proved equivalent), control 18 of 20

The figures equal run 039's, and the record check found every recorded
figure of ``runs/signoff.csv`` unchanged, ``timed_endpoints`` (87,479)
included. Release 1.3 passes its release bars.

A whole run of the configuration without ``--release`` (``make
signoff-eco1-1500``) was started at 14:14 and stopped at 14:27 in favour of
``make signoff`` below, which runs it.

Run 042: make signoff with four configurations
----------------------------------------------

``make signoff SIGNOFF_PARALLEL=2 ROUTE_SIGNOFF_JOBS=7`` ran as one call on
a clean clone of commit 7dd89ea with ``HOME`` unset, beside the project's
locked limits so that the lock check applied (3 of 3 items for release
1.0), from 14:27:43 to 16:35:01 (2 h 7 min 18 s), with a swap file of
16 GB. Two sign-offs ran side by side with seven jobs each, so that
fourteen threads shared the 15 cores.

.. list-table::
   :header-rows: 1

   * - Configuration
     - DEF MD5
     - Sign-off
     - Verdict
   * - Release 1.0 (``signoff/prx.toml``)
     - ``f9aee88f49c4``
     - 14:50 to 15:36
     - SIGNOFF PASS prx: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - Release 1.1 (``signoff/prx_eco1.toml``)
     - ``7d18269daa72``
     - 14:50 to 15:27
     - SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
   * - Release 1.2 (``signoff/prx_1500.toml``)
     - ``8cd7789dc295``
     - 15:27 to 16:08
     - SIGNOFF PASS prx_1500: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
   * - Release 1.3 (``signoff/prx_1500_eco1.toml``)
     - ``fdf5f2dc059c``
     - 15:36 to 16:19
     - SIGNOFF PASS prx_1500_eco1: 30 passed; not applicable: antenna,
       rebuilt, levels, faults

The layouts, pictures and views took from 14:27 to 14:50. Each
configuration passed its record check (19 of 19) with the recorded
figures::

  prx            setup_slack_ns=0.034762 hold_slack_ns=0.005137 power_mw=141.25
  prx_eco1       setup_slack_ns=0.034772 hold_slack_ns=0.010518 power_mw=141.81
  prx_1500       setup_slack_ns=0.033489 hold_slack_ns=0.010524 power_mw=153.41
  prx_1500_eco1  setup_slack_ns=0.034312 hold_slack_ns=0.010524 power_mw=153.41

Release 1.3's groups were those of run 041, the frozen check again with
the note ``layer/M1: frozen.except allows 83 changes``. The M1 XOR of the
clone's release 1.3 GDS against its release 1.2 GDS was empty.

The project's checks then ran on each layout. Every check passed but the
RC fit, the listed miss on all four::

  nets over 20 um: 6828 of 13274 within 10% of extraction (51.44%)   release 1.0
  nets over 20 um: 7070 of 13273 within 10% of extraction (53.27%)   release 1.1
  nets over 20 um: 7090 of 13736 within 10% of extraction (51.62%)   release 1.2
  nets over 20 um: 7111 of 13759 within 10% of extraction (51.68%)   release 1.3,
                   with release 1.2's global routes (19 nets missing from a file)

The call exited 2, since the summary counts only passes::

  signoff: results
    release-1.0  pass
    checks-1.0   fail
    release-1.1  pass
    checks-1.1   fail
    release-1.2  pass
    checks-1.2   fail
    release-1.3  pass
    checks-1.3   fail

Memory, sampled every 30 s: at most 45.6 GB in use, at 14:55 as the first
two sign-offs started, and at most 123 MB of swap. The largest single
process held 13.5 GB.

CI
--

``.ci/run`` on another clean clone of commit 7dd89ea with ``HOME`` unset
ran from 16:29:37 to 16:41:55 (12 min 18 s) and exited 0, beside the
project's checks of the call above. Its function checks gave SIGNOFF
PARTIAL prx with 5 checks passed, and release 1.3's lock, design and bench
checks gave SIGNOFF PARTIAL prx_1500_eco1 with 3 passed.

Not run again here: the directed test on release 1.2's routed netlist and
the mutants of the new logic (run 040), and the read-back of the views
(run 039; the call above built them but does not read them back).
