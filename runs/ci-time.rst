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
