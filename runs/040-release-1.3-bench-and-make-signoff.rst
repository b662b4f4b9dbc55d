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
