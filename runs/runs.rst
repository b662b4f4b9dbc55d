Runs
====

Each row is one run of the layout flow. Setup slack is at the slow corner,
and hold slack is the worst of both corners, with ideal clocks until the
clock tree is built. Area is the design area of standard cells and macros
after the last stage reached. Overflow and DRC count stay empty until a run
reaches global and detailed routing. For runs 005 and 006 the DRC count is
that of a detailed-route probe of the placement, without a clock tree. Each
run that decided something has a record beside this file.

=====  ==========  =========  ========  ========  =========  ========  =========  =========
Run    Date        Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Area (um2)
=====  ==========  =========  ========  ========  =========  ========  =========  =========
001    2026-12-20  placement  46.4      0.0       -9.7                            21,619.8
002    2026-12-20  placement  33.8      0.0       -9.7                            21,749.3
003    2026-12-20  placement  38.7      0.0       -10.4                           21,770.9
004    2026-12-20  placement  -735.8    -281,427  -9.7                            22,140.4
005    2026-12-20  placement  48.1      0.0       -10.4                 7,125     21,761.1
006    2026-12-20  placement  26.9      0.0       -10.6                 3,363     21,759.5
007    2026-12-20  grt        -46.7     -62.5     6.4        0                    23,085.6
008    2026-12-20  drt                                       0         0          23,085.6
009    2026-12-20  final      27.0      0.0       4.0        0         0          21,637.8
010    2026-12-20  final      50.6      0.0       4.9        0         0          21,792.9
011    2026-12-20  cts        54.2      0.0       5.0                             21,314.0
012    2026-12-20  grt        19.7      0.0       6.3        0                    21,637.8
013    2026-12-20  signoff    61.0      0.0       2.5                             21,792.9
014    2026-12-20  final      53.4      0.0       5.0        0         0          21,817.7
015    2026-12-20  signoff    38.4      0.0       -68.9                0          21,637.8
016    2026-12-20  grt        39.1      0.0       5.3                             21,613.2
017    2026-12-20  final      53.4      0.0       5.0        0         0          21,817.7
018    2026-12-20  final      34.8      0.0       7.3        0         0          21,708.9
019    2026-12-20  signoff    36.5      0.0       2.8                  0          21,813.6
020    2026-12-20  signoff    38.7      0.0       1.6                  0          21,867.5
021    2026-12-20  signoff    38.7      0.0       1.6                  0          21,867.5
022    2026-12-20  signoff    33.2      0.0       5.4                  0          21,922.0
023    2026-12-20  signoff    34.8      0.0       5.1                  0          21,877.8
024    2026-12-20  release    34.8      0.0       5.1                  0          21,877.8
025    2026-12-21  eco        34.8      0.0       10.5                 0          21,999
026    2026-12-21  signoff    34.8      0.0       10.5                 0          21,999
027    2026-12-21  release    34.8      0.0       10.5                 0          21,999
028    2026-12-21  final      -6.3      -8.1      2.2        0         0          22,107.6
029    2026-12-21  final      -17.9     -18.0     2.2        0         0          22,078.2
030    2026-12-21  final      27.6      0.0       8.4        0         0          21,971.8
031    2026-12-21  signoff    29.7      0.0       9.6                  0          22,007.5
032    2026-12-21  signoff    27.4      0.0       10.8                 0          22,230.6
033    2026-12-21  final      32.6      0.0       4.0        0         0          22,252.0
034    2026-12-21  signoff    33.5      0.0       10.5                 0          22,252.0
035    2026-12-21  release    33.5      0.0       10.5                 0          22,252.0
036    2026-12-21  signoff    33.5      0.0       10.5                 0          22,252.0
037    2026-12-21  release    33.5      0.0       10.5                 0          22,252.0
038    2026-12-21  eco        32.5      0.0       10.5                 0          22,252.0
039    2026-12-21  signoff    34.3      0.0       10.5                 0          22,252.0
040    2026-12-22  signoff    34.3      0.0       10.5                 0          22,252.0
041    2026-12-22  release    34.3      0.0       10.5                 0          22,252.0
042    2026-12-22  signoff    34.3      0.0       10.5                 0          22,252.0
043    2026-12-22  final      26.0      0.0       7.2                  0          21,832.1
044    2026-12-23  signoff    33.0      0.0       10.5                 0          21,952
045    2026-12-22  final      12.4      0.0       7.0                  0          22,172.8
046    2026-12-23  signoff    25.2      0.0       10.5                 0          22,172.8
047    2026-12-23  release    33.0      0.0       10.5                 0          21,952
048    2026-12-23  release    25.2      0.0       10.5                 0          22,172.8
049    2026-12-23  signoff    33.0      0.0       10.5                 0          21,952
050    2026-12-23  release    33.0      0.0       10.5                 0          21,952
=====  ==========  =========  ========  ========  =========  ========  =========  =========

The records are:

- Run 001, "First placement of the synthesized netlist": the outline is
  fixed at 217.08 um.
- Run 002, "Partial blockages at the header macros' pin edges": tried and
  taken out again.
- Run 003, "Placement of the second synthesis": the reference for run 002.
- Run 004, "ROB registers guided into their raster slices": tried and taken
  out again.
- Run 006, "Routing probe of the placement": pins stop short of the notch
  edge, and the macro grid joins only M4 to M5.
- Run 007, "Clock tree and global route": the tree's settings, and a second
  round of repair at global route.
- Run 008, "Macro pin access in detailed routing": M4 stubs at the macro
  pins and a V4 keep-out along their edges.
- Run 009, "First routed layout": the whole flow at the 210.06 um outline,
  with fill before detailed routing, and its sign-off.
- Run 010, "Scan through the inferred clock gates": the test enable of the
  inferred clock gates, gated scan outputs, and the whole flow with the
  changes of runs 011 and 012.
- Run 011, "Hold repair after the clock tree": where the hold cells go, and
  hold repair that keeps the stage's setup margin.
- Run 012, "Capacitance estimate at global route": the fitted per-layer
  values and the extraction rules against extraction.
- Run 013, "Checks and layout sign-off of run 010": the stage tables kept
  with their layout, CI through routing, and the figures of the checks.
- Run 014, "Power grid for the IR drop limit": dense M8 and M9 straps and
  a feed lattice that reaches the east macros, with the power and IR checks.
- Run 015, "Whole sign-off of run 009": the first whole sign-off run, its
  misses and what followed each. Its row gives sign-off's worst setup and
  hold slack over both modes and all corners.
- Run 016, "Stage margins from sign-off slack": the slack lost from each
  stage to sign-off on two routed layouts, the margins of 80, 70 and 25 ps
  taken from it, and one table for the flow and the check. Its row is the
  trial of those margins through global route.
- Run 017, "Global routes against routed wires": the global routes of the
  routed netlist beside its wires, the check judging the estimate from the
  final database, and what limits the estimate.
- Run 018, "Per-layer values fitted on global routes": capacitance fitted
  to the global routes of one layout and checked on two others.
- Run 019, "Whole sign-off of the first layout with the RTL changes": every
  check passes but the port buffers of eight ports, and the pending rows it
  clears. Its row gives sign-off's worst setup and hold.
- Run 020, "Port buffers, constant outputs and SRAM hold": a buffer on every
  port that meets logic, a tie for each constant output, and 10 ps more
  hold at the macro inputs. Its row is sign-off's slack check on the layout.
- Run 021, "Sign-off of the release layout": ``make signoff`` from a clean
  checkout, SIGNOFF PASS with 27 checks, and the project's checks on it.
  Release 1.0 later moved to the layout of run 023.
- Run 022, "Placement margin of 85 ps and the constant outputs' buffers":
  the layout with the margin derived on run 021, whose sign-off found one
  constant output over the slew limit and the placement tail again over
  its margin; the fixes, and the margin derived on it. Its row is sign-off's
  slack on the layout, from a whole run stopped after 18 checks.
- Run 023, "Sign-off of the release layout": ``make signoff`` from a clean
  checkout with both fixes of run 022, SIGNOFF PASS with 28 checks, and the
  project's checks on it, of which only the RC fit misses.
- Run 024, "Release 1.0: the release bars": ``signoff run --release`` on
  run 023's layout, SIGNOFF PASS with 29 checks and every recorded figure
  equal, the read-back of the hand-off views, and a CI run beside it. Its
  row repeats run 023's figures, since the layout is the same.
- Run 025, "Release 1.1: the ECO on the release layout": the output
  drivers sized in place, port buffers at six far pins, four constant
  outputs routed again and hold repaired to 10.5 ps where it missed, on run
  023's layout, with why each change was chosen. Its row is sign-off's
  slack on the ECO layout (frozen, slack and electrical checks), and the
  DRC count is the router's.
- Run 026, "Sign-off of release 1.1": ``make signoff-1.1`` from a clean
  checkout, the whole sign-off of ``signoff/prx_eco1.toml`` with the frozen
  check and the ECO's goals, the project's checks on the ECO layout and the
  read-back of its views.
- Run 027, "Release 1.1: the release bars": ``signoff run --release`` on
  run 026's layout, SIGNOFF PASS with 30 checks and every recorded figure
  within its bound. Its row repeats run 026's figures.
- Run 028, "First synthesis and layout of the 1.5 GHz grade": the
  synthesis estimate's clock tree at the port paths, and the three classes
  of path that missed at 667 ps once the tree stood.
- Run 029, "Useful skew at the reset synchronizer, rclk's tree and the
  gates' lead": the reset paths and hold across the register port closed,
  the ingress gates not.
- Run 030, "Ingress gates held beside their pins": the grade's first layout
  that meets setup at every stage after the tree.
- Run 031, "Spare cells, sign-off's slack and the grade's stage margins":
  its row is sign-off's slack check, and the margins derived from it.
- Run 032, "Grade margins of 110, 70 and 25 ps, and the early register's
  window": its row is the probe sign-off's slack on the layout.
- Run 033, "The release 1.2 layout": the layout that release 1.2 signs
  off. Its row is the flow's final stage, and its hold is that of the
  layout constraints, which give the SRAM clock pins 10 ps more
  uncertainty than sign-off.
- Run 034, "make signoff as one call: releases 1.0, 1.1 and 1.2": the
  three layouts from a clean clone at their DEF MD5s, SIGNOFF PASS for
  each configuration, release 1.2's recorded sign-off and the project's
  checks of each. Its row is release 1.2's sign-off.
- Run 035, "Release 1.2: the release bars": ``signoff run --release`` on
  run 034's layout, SIGNOFF PASS with 29 checks and every recorded figure
  within its bound. Its row repeats run 034's figures.
- Run 036, "make signoff and CI again, on a new build machine": the whole
  ``make signoff`` and ``.ci/run`` from clean clones of one commit, with
  the three layouts at their DEF MD5s, SIGNOFF PASS for each
  configuration with the lock check applied, and CI passing in 34 minutes
  39 seconds. Its row is release 1.2's sign-off, equal to run 034's.
- Run 037, "Release 1.2 on the new build machine: release bars, views,
  and the model's miss at src0_valid": ``signoff run --release`` on run
  036's layout with the lock check applied, the views read back, and the
  cause of the SS model's miss, a gate with two inputs on one net that
  the router's timer and OpenSTA time differently. Its row repeats run
  036's figures.
- Run 038, "Release 1.3: the credit status ECO on release 1.2's layout":
  the patch on the spare cells, the spare assignment, the routing of the
  changed nets alone, the new paths before and after routing, the M1 mask
  comparison and pictures of the changed nets. Its row is the router's
  timing with OpenROAD's extraction, and the DRC count is the router's.
- Run 039, "Release 1.3: sign-off, testbench and hand-off": the whole
  sign-off of ``signoff/prx_1500_eco1.toml`` (SIGNOFF FAIL on the record
  check, with the frozen check's M1 item open), the recorded figures, the
  directed test on the RTL and on both routed netlists, the mutants of the
  new logic, the project's checks and the views read back.
- Run 040, "Release 1.3: CI, the frozen M1 item again, a stricter bench,
  and make signoff": the CI fix, the frozen check's M1 item tried again,
  the bench that judges every read of ``CREDIT_STATUS`` whole, and
  ``make signoff`` with four configurations as one call from a clean
  clone (SIGNOFF PASS for releases 1.0 to 1.2; release 1.3 failed its
  record check on one figure and kept the M1 item open). Its row is
  release 1.3's sign-off in that call, equal to run 039's.
- Runs 041 and 042, "Release 1.3: the frozen M1 item listed, the release
  bars and make signoff": the four layouts rebuilt on a new machine at
  their DEF MD5s, the M1 mask compared again, the frozen check's except
  list of the 83 nets whose VIA12 cuts the ECO adds or removes, the
  release bars of ``signoff/prx_1500_eco1.toml`` (run 041, SIGNOFF PASS)
  and ``make signoff`` with four configurations as one call from a clean
  clone (run 042). Their rows are release 1.3's sign-off figures.
- Runs 043 to 048, "Releases 1.4 and 1.5: the register port and credit
  mends, both grades laid out again": the RTL mends and the unit tests that
  fail before them, the designs tried and dropped, the flow changes that
  the new netlists needed, the 1.35 GHz flow (run 043), release 1.4's ECO
  and sign-off (run 044), the 1.5 GHz flow (run 045, release 1.5) and its
  sign-off (run 046), and the release bars of both (runs 047 and 048).
  Overflow was not counted in these runs.
- Runs 049 and 050, "Release 1.4: port buffers at their pins, and a hold
  cell off the reset path": why release 1.4's models read ``ras0_credit``
  9.9 ps off flat timing where release 1.1's read 7.6 ps, and why five
  global route endpoints lost over 25 ps; the ECO that moves the far port
  buffers to their pins and one hold cell off the reset path, its whole
  sign-off (run 049), the project's checks and views before and after, and
  the release bars (run 050).
- "CI time": the wall time of each CI step before and after the steps ran
  side by side.
- "Sizing the interleave map": placed counts at each ``MAP_PERIOD``.
- "RTL freeze": the frozen RTL and outline.

Runs 007 and 008 continue the placement of run 006. Overflow counts the
gcell edges over their real capacity (run 007 had 325 over the adjusted
capacity, all within what the adjustments hold back). Run 008 routed the
global routes of run 007 in detail and was not timed.

Run 017's row is layout A of run 016, built from the committed flow, and
run 018's row is layout C, the committed flow with placement seed 2.

Run 011 repeated the clock tree stage on the placement of run 009's netlist
in trial sessions, and its row is the chosen trial. Run 012 estimated the
global routes of run 009 again without repair, and its row gives the timing
of that estimate. Run 013 is the layout sign-off of run 010, with setup and
hold from extraction at each corner.

Run 005 placed the third synthesis (80,293 instances) and is the reference
of run 006. In it the scan enable got a buffer tree of 798 leaf nets with
at most 53 scan flops each, and the routability check foretold 10,106
violations, close to run 003.
