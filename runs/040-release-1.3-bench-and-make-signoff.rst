Release 1.3: CI, the frozen M1 item again, a stricter bench, and make signoff
=============================================================================

All runs below took place on 2026-12-22 on the 15-core build machine with
``signoff 1.6d``.

CI
--

CI on the submission of run 039's work failed in the project's floorplan
check, which could not read the ECO route's layer setting. The script now
names its layers, the route gives the same DEF (MD5 ``fdf5f2dc059c``), and
``.ci/run`` on a clean clone of commit 0018d95 passed in 25 min 6 s. The
CI time record in Runs gives each step.

The frozen check's M1 item, again
---------------------------------

``signoff run signoff/prx_1500_eco1.toml -j 2 --only frozen`` ran again on
release 1.3's layout (DEF MD5 ``fdf5f2dc059c``), in 342 s::

  OPEN  frozen       13 of 14 items passed, 342 s
          fail layer/M1: 83 changes: _019874_ (VIA12 new at 101.493 99.711),
          _019880_ (VIA12 new at 101.331 117.531), ... and 78 more

The result is that of run 039. The item stays on the pending list as a
fault of the check ('tool:'), since the M1 mask is unchanged (run 038).

Every read of CREDIT_STATUS judged whole
----------------------------------------

The bench of run 039 and of commit 9fdd091 judged a ``NO_CREDIT`` bit in
traffic only where its raster was quiet around the read, because the
model's credit check, read at the pins by the interface guide's wording of
the time, was not exact while ports stream. A probe in that run found the RTL's timing at the
pins: the bit after ``gclk`` edge e counts each primitive whose beat 0 the
port drives at edge e + 1 or before, and each credit pulse sampled at edge
e - 1 or before. The interface guide (Sagamore-PRX interface, Credit
status) now states that timing, and the patched model (commit 71be27d)
keeps the counts of each edge and gives the check's value at each edge by
it. Each read must now equal the model's value at one edge between its
request and its acknowledge, also in traffic. A read within two edges of
a ``gclk`` reset falls back to the quiet bits, and the credit status test
fails if any of its reads was not judged whole. The earlier checks stay.

In the simulator, four-state (``make bench-poppy`` and ``make
bench-netlist`` with ``BENCH_DESIGN=designs/prx_1500_eco1.json``):

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - Patched RTL
     - 12 of 12 runs pass; the credit status test judged 55 reads whole, 24
       of them in traffic, where the quiet rule alone judges 77 of their 192
       ``NO_CREDIT`` bits in the same run
   * - Release 1.3's routed netlist
     - 12 of 12 runs pass, 55 reads judged whole
   * - Release 1.2's routed netlist
     - the directed test fails: ``register 01c reads 00000000, expected
       00000100 (bits ffffffff checked)``
   * - Patched RTL with ``+fault=no_credit`` (bit 3 of every second read
       flipped)
     - fails: ``register 01c reads 00000108, expected 00000100``

``make eco1-1500-mutants`` ran the directed test on each mutant of
``tests/cases/eco1_1500_mutants.tsv``, now nine: the unchanged tree
passes, and 9 of 9 are caught. Two are caught by the new whole-value
judgement (``bits_rotated`` and ``bits_low``: ``register 01c reads
00000177, expected one of 000001ff 000001aa ...``). The ninth,
``tap_outstanding``, recomputes the check from the outstanding count,
which agrees with the registered check at quiet points and runs an edge
behind it in traffic; it is caught (``register 01c reads 00000102,
expected 00000100 held from gclk cycle 50133 to 50215``), by the bench
of commit 9fdd091 too.

A probe that was not added to the mutants: a tap one edge late (the bit
taken from a flop behind the check) passes both the bench of commit
9fdd091 and this one. A read may return the value of any ``gclk`` edge of its access, and
the RTL samples two or more edges after the request, so the value one edge
late is always one that the guide allows. The pins cannot tell it; the
README lists it.

Sign-off's function checks on the new bench, ``signoff run
signoff/prx_1500_eco1.toml -j 3 --only
lock,design,bench,coverage,mutants,gatesim`` on the patched copy of commit
71be27d, ran beside the ``make signoff`` call below in 50 min 47 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  bench        16 of 16 items passed, 1834 s
  PASS  coverage     3 of 3 items passed, 1988 s
  PASS  gatesim      24 of 24 items passed, 2642 s
  PASS  mutants      2 of 2 items passed, 3020 s

Coverage was 100% of 503 lines and 100% of 170 branches, and the mutants
29 of 30 (one proved equivalent) and 18 of 20 of control, as in run 039,
with the three survivors that the README lists. Sign-off's bench check
alone, run before on the same bench with ``-j 2``, passed in 335 s.

make signoff with four configurations
-------------------------------------

``make signoff SIGNOFF_PARALLEL=4 ROUTE_SIGNOFF_JOBS=3`` ran as one call on
a clean clone of commit 0018d95 with ``HOME`` unset, beside the project's
locked limits so that the lock check applied, from 03:31:12. The four
sign-offs ran side by side with three jobs each, so that twelve threads
shared the 15 cores, instead of three at a time with four jobs: the fourth
would otherwise have started only when the first ended, about two hours
later. A swap file of 24 GB was added before the call. The clone's bench
is that of commit 0018d95 (``eco/tb.patch`` MD5 ``eaf90652``), before the
stricter bench above; the function checks of the new bench ran beside the
call from 03:47 to 04:38 (see above), and the ``--record`` run below after
the sign-offs.

.. list-table:: Layouts built by the call
   :header-rows: 1

   * - Configuration
     - DEF MD5
     - Views started
   * - Release 1.0 (``make final``)
     - ``f9aee88f49c4``, as runs 034 and 036
     - 03:40
   * - Release 1.1 (``make eco1``)
     - ``7d18269daa72``, as runs 034 and 036
     - 03:48
   * - Release 1.2 (``make final-1500``)
     - ``8cd7789dc295``, as runs 034 and 036
     - 04:01
   * - Release 1.3 (``make eco1-1500``)
     - ``fdf5f2dc059c``, as runs 038 and 039
     - 04:08

The sign-offs started at about 04:18 and ended at 07:14 (release 1.0),
07:23 (1.1), 07:30 (1.2) and 07:32 (1.3), each about three hours, where one
alone with four jobs took 127 minutes (run 039). The exceptions audits,
one thread each, were the last to end, as in run 039::

  SIGNOFF PASS prx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prx_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL prx_1500_eco1 (not signed off): 28 passed; failed: record;
    open: frozen; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 to 1.2 passed their lock, goals and record checks (19 of 19)
with the figures of run 036::

  prx       setup_slack_ns=0.034762 hold_slack_ns=0.005137 power_mw=141.25
  prx_eco1  setup_slack_ns=0.034772 hold_slack_ns=0.010518 power_mw=141.81
  prx_1500  setup_slack_ns=0.033489 hold_slack_ns=0.010524 power_mw=153.41

Release 1.3's figures equal run 039's (setup 34.3 ps, hold 10.5 ps,
153.41 mW, 70,525 synthesized cells, 945,922 um of wire), and its groups
were::

  PASS  lock         2 of 2      PASS  placement    4 of 4
  PASS  size         2 of 2      PASS  grid         7 of 7
  PASS  structure    7 of 7      PASS  design      14 of 14
  OPEN  frozen      13 of 14     PASS  crossings    8 of 8
  PASS  lvs          7 of 7      PASS  macros       7 of 7
  PASS  equiv        6 of 6      PASS  parasitics   3 of 3
  PASS  electrical  13 of 13     PASS  slack       45 of 45
  PASS  corners     11 of 11     PASS  rtl          6 of 6
  PASS  bench       16 of 16     PASS  coverage     3 of 3
  PASS  power        4 of 4      PASS  ir           2 of 2
  PASS  routing      6 of 6      PASS  gatesim     24 of 24
  PASS  drc          3 of 3      PASS  mutants      2 of 2
  PASS  exceptions   3 of 3      PASS  clocks      16 of 16
  PASS  constrained 19 of 19     PASS  sdc         21 of 21
  PASS  goals        5 of 5      FAIL  record      17 of 18

The frozen check's M1 item is the open 'tool:' row, as in run 039. The
record check failed on one figure: ``fail listed: 1 figures are not in
runs/signoff.csv (--record writes them): timed_endpoints``. Run 039's
``--record`` run named the checks that it took to give the recorded
figures (bench, size, placement, routing, power, slack, exceptions) and
left out ``constrained``, which gives ``timed_endpoints`` (87,479 here, as
for release 1.2). Without that miss, release 1.3 would have had SIGNOFF
OPEN with only the M1 item open.

Memory, sampled every 30 s: the 47 GB of memory were in use from 04:28,
and swap reached 14.8 GB at 04:59, 62.8 GB in all, with the function-check
sign-off beside the call until 04:38. No process was stopped for memory.

The project's checks on the four layouts ran after the sign-offs, from
07:32, and the call ended at 08:03:21 with exit status 2, after 272 min 10 s
of wall time. Its summary was::

  signoff: results
    release-1.0  pass
    checks-1.0   fail
    release-1.1  pass
    checks-1.1   fail
    release-1.2  pass
    checks-1.2   fail
    release-1.3  fail
    checks-1.3   fail

Each ``checks`` step failed on the RC fit, the listed miss of the README,
as in run 036 (release 1.3's at 51.7% as in run 039). The call's log was
lost with the machine before the other check lines were copied here, so
this record quotes only the summary.

The missing figure
------------------

After the call, ``signoff run signoff/prx_1500_eco1.toml -j 4 --record
--only constrained`` ran on the same clone and wrote the one figure that
the record check missed, ``prx_1500_eco1,timed_endpoints,87479``, to
``runs/signoff.csv``; that line is committed with this record. The machine
was replaced before its log was kept, so its verdict is not quoted here.
Run 041 repeats the whole sign-off of release 1.3 with the figure in place.
