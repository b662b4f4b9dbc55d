CI time
=======

The last clean CI before this work took 48 min 47 s, against an aim of 30
minutes. Its layout steps ran one after another: synthesis, placement, the
floorplan check, the early sign-off, the flow through GDS, the equivalence
proofs and the routed layout checks, while the function checks ran beside
them. CI now runs the steps that do not depend on each other side by side,
and each step prints its wall time. No check was dropped.

Both runs below are ``.ci/run`` on a fresh clone with ``HOME`` unset, on
the 15-core build machine, while a whole sign-off run with six jobs went on
beside them.

.. list-table:: Wall time of each step
   :header-rows: 1

   * - Step
     - Commit 1c6cbc9
     - Commit 902671d
   * - Function checks (lock, design, bench, mutants, coverage), beside the
       layout steps
     - 12 min 41 s
     - 13 min 1 s
   * - Synthesis
     - 38 s
     - 30 s
   * - Placement
     - 2 min 30 s
     - 1 min 54 s
   * - Floorplan and scan check
     - 9 s
     - 6 s, before the parallel steps
   * - Early sign-off on the placed DEF
     - 10 min 59 s
     - 13 min 10 s
   * - Clock tree, routing, ECO and GDS
     - 8 min 18 s (cts 85 s, global route 92 s, route 170 s, ECO 14 s,
       final 20 s)
     - 10 min 17 s (cts 98 s, global route 114 s, route 235 s, ECO 22 s,
       final 27 s)
   * - Equivalence proofs, synthesized and routed
     - 1 min 29 s
     - 2 min 1 s
   * - Sign-off's macros, grid, routing and slack on the routed layout
     - 20 min 18 s (slack 848 s, routing 1,212 s)
     - 20 min 11 s
   * - Total
     - 34 min 35 s
     - 33 min 8 s

At commit 1c6cbc9 the routed layout checks waited for the early sign-off,
which ran beside the route and took longer. Commit dd840c3 let them start
when the route was done, and its CI run failed after 17 minutes: the
floorplan check and the route started as two makes at once, both rewrote
the technology set-up's content stamp, and one found no rule for it. At
commit 902671d the floorplan check runs on its own first, and no two makes
start side by side. The second run was slower in each step, because the
whole sign-off run of run 021 took six of the cores beside it. Its critical
path is synthesis, placement, the route and the layout checks.

The longest step left is sign-off's routing check on the routed layout,
about 20 minutes with six jobs, which the project cannot shorten without
dropping it. Both runs passed (exit 0).

The release ECO
---------------

A clean clone of commit 45d0d2e ran ``.ci/run`` with ``HOME`` unset on
2026-12-21, with the release 1.1 ECO in CI: ``make eco1``, sign-off's
frozen check of ``signoff/prx_eco1.toml`` and the output driver check,
after the equivalence proofs and beside the routed layout checks. It
passed in 38 min 20 s, against 29 min 20 s for the last run without them
(commit b0f612b), both beside a whole sign-off run with six jobs. The ECO
steps took 8 min 40 s, 5 min 19 s and 4 min 4 s, and the routed layout
checks beside them took 28 min 10 s instead of about 20 minutes, since all
of them shared the cores. That is past the aim of 30 minutes, so CI does
not run the ECO, and ``make signoff`` builds and signs it off.

Landed commits
--------------

CI ran ``.ci/run`` on a clean checkout of each landed commit below, on a
machine of its own whose cores and load are not on record; only its wall
time and result come back. The three commits differ only in the README and
the tools' notes, so the flow, the checks and their inputs were the same in
each run.

.. list-table:: CI's wall time on landed commits
   :header-rows: 1

   * - Commit
     - Change against the one before
     - Wall time
     - Result
   * - 221cb98
     - the tools' notes only
     - 29 min 41 s
     - pass
   * - 47f54b1
     - README only
     - 34 min 14 s
     - pass
   * - a92555d
     - README only
     - 42 min 46 s
     - pass

Equal content took from 29 min 41 s to 42 min 46 s, so a single CI time
says little about a change to the flow; compare step times from a run on
the build machine instead, as the tables above do. Only the commit 221cb98
run met the aim of 30 minutes.

The routing check
-----------------

The CI run of run 036 (commit 253e040, 34 min 39 s, while that run's
``make signoff`` built its three layouts on another clone) spent
2 min 21 s up to the floorplan check, 8 min 22 s in ``make final`` and
23 min 55 s in the routed layout checks, one after another. The function
checks (12 min 59 s), the early sign-off (13 min 15 s) and the proofs
(2 min 19 s) ran beside them and ended sooner. Sign-off's report of the
layout checks gave::

   PASS  slack        45 of 45 items passed, 849 s
   PASS  routing      6 of 6 items passed, 1430 s

The routing check's folder holds its command lines. After the layout export
and a DEF of the nets (2 min 15 s), it runs the router's checker over four
strips of the die at two tile sizes, eight sessions one after another, each
with four threads::

   openroad -no_splash -no_init -threads 4 -exit .../routing/tile17-1.tcl

The thread count was 4 at ``-j`` 4, 6 and 8 (run 036's sign-offs, this CI
run and run 037's release bars) and 2 at ``-j 2``, so jobs beyond four do
not shorten the check. In CI the second strip took 606 s against 70 to
134 s for the others. It ran while the slack check's six timers, the macros
check's model build, the early sign-off's last audits and the other clone's
ECO flow shared the cores.

On 2026-12-21 the check ran again on the routed layout of that CI run, with
``signoff run signoff/prx.toml -j 4 --only routing`` on four cores of the
build machine, alone and then beside a second sign-off with
``--only slack -j 2`` on the same four cores. Each figure below is the
wall time of one session, from its command line to its log.

.. list-table:: Wall time of the routing check's sessions, in seconds
   :header-rows: 1

   * - Tile, strip
     - CI of run 036
     - Alone
     - Slack beside, equal priority
     - Slack beside, ``nice -n 10``
   * - 17 um, 1
     - 134
     - 103
     - 192
     - 101
   * - 17 um, 2
     - 606
     - 142
     - 173
     - 125
   * - 17 um, 3
     - 109
     - 108
     - 146
     - 90
   * - 17 um, 4
     - 70
     - 66
     - 91
     - 68
   * - 21.3 um, 1
     - 93
     - 97
     - 151
     - 99
   * - 21.3 um, 2
     - 110
     - 118
     - 180
     - 122
   * - 21.3 um, 3
     - 71
     - 75
     - 85
     - 85
   * - 21.3 um, 4
     - 89
     - 86
     - 105
     - 99
   * - Whole check
     - 1,430
     - 890
     - 1,252
     - 874

The check passed in each run. One session of strip 2 peaked at 9.9 GB.
The two timers beside it took 11.9 and 12.3 minutes at equal priority and
14.4 and 14.8 minutes at the lower one, so the lower priority moves the
wait to the side that has time to spare.

The routing check is therefore a chain of four-thread sessions whose time
follows the cores left free beside it, not ``-j``. CI now runs it in a
sign-off of its own with ``-j 4`` at full priority, and runs the macros,
grid and slack checks in a second sign-off with six jobs, at
``nice -n 10`` like the function checks, the early sign-off and the proofs.
Both sign-offs start when the final stage has written the DEF, rather than
after the GDS merge that ends ``make final`` (13:11:11 against 13:13:10 in
run 036's CI), since they read the DEF and the synthesized netlist only, by
the inputs in their report. CI still runs every check that it ran before,
on the same DEF and configuration.

On an otherwise idle build machine this should bring CI to about
24 minutes: 8 min 43 s to the final DEF, then about 15 minutes of routing
check, with the slack check (849 s in run 036's CI) ending about when it
does. No whole ``.ci/run`` was run with the change, so that figure is an
estimate. Not
measured either are the machine that runs CI for landed commits, whose
cores and load are not on record, the lower priority's effect on the route
beside the function checks, and a machine with fewer cores, where the
slack check at the lower priority could end after the routing check. Of
the four layout checks only grid was run with the GDS absent (it passed),
and the run at ``-j 2`` was stopped after its first session had started.

CI also runs release 1.3's testbench now: ``make eco1-1500-src`` applies
the patches before the other steps, and the function checks end with
``signoff run signoff/prx_1500_eco1.toml --only lock,design,bench``. It
runs beside the flow, off the critical path, and its time was not measured
in CI.

Release 1.3 in CI, measured
---------------------------

CI on the submission of commit 2f3d5a3 failed after 1,170 s (exit 2) in
the project's floorplan check. ``flow/eco_credit_route.tcl`` took its
routing layers from an environment variable, and the check that each flow
script routes signals and clocks on M7 at most could not read
``set_routing_layers -signal $::env(ECO_LAYERS)``, so it failed, as an
unparsed setting must. The function checks had passed beside it (12 min 54 s
for release 1.0's, 6 min 8 s for release 1.3's bench). Commit dab6b85
names M2-M5 in the script. The ECO route ran again on the build machine
and gave the same routes and the same DEF (MD5 ``fdf5f2dc059c``), and the
check passed (66 of 66).

A clean clone of commit 0018d95 then ran ``.ci/run`` with ``HOME`` unset
on 2026-12-22 from 03:04:58 to 03:30:04, on the 15-core build machine.
Only one other job ran beside it for its first six minutes: sign-off's
frozen check of release 1.3 on one core. It passed (exit 0) in
25 min 6 s.

.. list-table:: Wall time of each step, commit 0018d95
   :header-rows: 1

   * - Step
     - Wall time
   * - Function checks of release 1.0 (lock, design, bench, mutants,
       coverage), beside the flow
     - 13 min 46 s (mutants 823 s)
   * - Lock and design checks of release 1.2
     - 13 s
   * - Lock, design and bench checks of release 1.3
     - 5 min 57 s
   * - Synthesis
     - 31 s
   * - Placement
     - 1 min 51 s
   * - Floorplan and scan check
     - 6 s
   * - Early sign-off on the placed DEF
     - 13 min 38 s
   * - Clock tree, routing, ECO and GDS
     - 8 min 6 s (cts 64 s, global route 106 s, route 149 s, ECO 16 s,
       final 22 s); final DEF at 03:13:53
   * - Equivalence proofs, synthesized and routed
     - 2 min 40 s
   * - Macros, grid and slack on the routed layout
     - 13 min 22 s
   * - Routing check on the routed layout
     - 16 min 11 s, ended 03:30:03
   * - Total
     - 25 min 6 s

The critical path was the layout up to the final DEF (8 min 55 s from the
start) and the routing check after it (16 min 11 s); the function checks,
release 1.3's bench and the other layout checks ended before it. The
estimate of about 24 minutes on an idle machine held within a minute and a
half. The routing check is the longest step left; its time is a chain of
four-thread sessions that the project cannot shorten without dropping
strips of the check. The time of CI's own machine on the landed commit is
not known until it lands.

A clean clone of commit 7dd89ea ran ``.ci/run`` with ``HOME`` unset on
2026-12-22 from 16:29:37 to 16:41:55, on a new 15-core build machine,
beside the project's checks of ``make signoff`` (run 042), which ran up to
four simulator threads at a time. It passed (exit 0) in 12 min 18 s.

.. list-table:: Wall time of each step, commit 7dd89ea
   :header-rows: 1

   * - Step
     - Wall time
   * - Function checks of release 1.0 (lock, design, bench, mutants,
       coverage), beside the flow
     - 7 min 53 s (mutants 471 s)
   * - Lock and design checks of release 1.2
     - 8 s
   * - Lock, design and bench checks of release 1.3
     - 3 min 35 s
   * - Synthesis
     - 12 s
   * - Placement
     - 44 s
   * - Floorplan and scan check
     - 3 s
   * - Early sign-off on the placed DEF
     - 6 min 44 s
   * - Clock tree, routing, ECO and GDS
     - 3 min 51 s (cts 21 s, global route 52 s, route 73 s, ECO 6 s,
       final 8 s); final DEF at 16:33:33
   * - Equivalence proofs, synthesized and routed
     - 1 min 26 s
   * - Macros, grid and slack on the routed layout
     - 6 min 27 s
   * - Routing check on the routed layout
     - 8 min 21 s
   * - Total
     - 12 min 18 s

Every step took about half of its time on the machine of commit 0018d95,
with the same steps and the same checks, so the gain is the machine's,
not the project's. The routing check is still the longest step.

Releases 1.4 and 1.5 in CI
--------------------------

A clean clone of commit b988c94 (the RTL mends, the grade's patched copy in
place of release 1.3's checks, and the flow and ECO changes of runs 043 to
046) ran ``.ci/run`` with ``HOME`` unset on 2026-12-23 from 02:27:04 to
02:37:12, exit 0, while nothing else ran on the machine. The flow rebuilt
the 1.35 GHz layout at DEF MD5 ``fbb3b961d76f``, as run 043 did.

.. list-table:: Wall time of each CI step, commit b988c94
   :header-rows: 1

   * - Step
     - Wall time
   * - Function checks of the released RTL (lock, design, bench, mutants,
       coverage), beside the flow
     - 6 min 55 s
   * - Lock, design and bench checks of the 1.5 GHz grade's patched copy
     - 3 min 8 s
   * - Synthesis, placement, floorplan and scan check
     - 11 s, 39 s, 4 s
   * - Early sign-off on the placed DEF
     - 5 min 23 s
   * - Clock tree, routing, ECO and GDS
     - 3 min 13 s
   * - Equivalence proofs, synthesized and routed
     - 1 min 13 s
   * - Macros, grid and slack on the routed layout
     - 5 min 8 s
   * - Routing check on the routed layout
     - 6 min 39 s
   * - Total
     - 10 min 8 s

A clean clone of commit 92a6b18 (release 1.4's ECO of run 049, which CI
does not run, and the documents of runs 049 and 050) ran ``.ci/run`` with
``HOME`` unset on 2026-12-23 from 06:24 to 06:36, 12 min 9 s, while nothing
else ran on the machine. Every step passed, and the flow rebuilt the
1.35 GHz layout at DEF MD5 ``fbb3b961d76f``, as run 043 did; the shell's
exit status was not captured.
