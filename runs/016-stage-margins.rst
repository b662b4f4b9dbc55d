Stage margins from sign-off slack
=================================

The layout flow repaired placement with a setup margin of 0 ps, while the
specification gave 60 ps, and the specification's margins of 60, 35 and
15 ps were estimates that no run had measured. This run measured, on two
routed layouts, how much setup slack each endpoint loses from placement,
clock tree and global route to sign-off, set the margins from that loss,
and made the flow and the check take them from one table.

Layouts and sign-off
--------------------

Both layouts were built with the committed flow and margins of 0, 35 and
15 ps. Layout A has the committed RTL, and layout B the same flow with
slightly changed RTL. Each was copied whole and timed by sign-off's slack
checks on the copy, for example::

  signoff run signoff/prx.toml --only slack -j 2 --out <out> \
    -D layout_dir=<copy>/pnr -D synth_dir=<copy>/synth

Each sign-off run was stopped once the functional mode at SS had written
its endpoint slack (``timing/func/SS/sta.tsv``), which is all that the
derivation reads. The other modes and corners and the slack verdict were
not taken.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup WNS (ps)
     - Sign-off setup WNS, func SS (ps)
     - Instances
     - Area (um2)
   * - A
     - 53.4
     - 62.3
     - 190,437
     - 21,817.7
   * - B
     - 23.8
     - 31.0
     - 191,980
     - 21,736.7

Loss from each stage
--------------------

``scripts/stage_margins.py derive`` matches the stage tables kept with each
layout (``endpoints/*_endpoints.tsv``) with sign-off's endpoints by
instance, 21,388 shared endpoints on A and 21,391 on B. The 397 clock gate
enables that sign-off times are not in the stage tables, and the 16
``scan_out`` ports have no setup check in functional mode. On layout A::

  stage  set       endpoints  stage_max_ps  loss_p50  loss_p90  loss_p99  loss_p99.9  loss_max
  place  all           21388       13969.6      20.6      55.6     167.1       176.1     233.3
  place  tail           2139         186.6      -0.5      24.2      47.0        79.8      80.4
  cts    all           21388       13974.0      -2.7      14.7      36.6        67.3     107.8
  cts    tail           2139         174.1      -1.8      22.1      45.6        60.1      72.6
  grt    all           21388       13977.8      -3.5       1.4       7.6        21.6      37.0
  grt    tail           2139         154.4      -7.4      -2.2       6.7        22.0      23.5

  derived margins (p99.9 of the tail's loss, rounded up to 5 ps): place 80 ps, cts 65 ps, grt 25 ps

On layout B::

  place  tail           2140         174.0       4.8      27.9      54.6        69.5     100.4
  cts    tail           2140         163.2       2.0      21.5      42.5        65.1      68.3
  grt    tail           2140         146.2      -8.7       2.9      10.2        21.5      27.3

  derived margins (p99.9 of the tail's loss, rounded up to 5 ps): place 70 ps, cts 70 ps, grt 25 ps

Over all endpoints the loss from placement reaches 176 ps at the 99.9th
percentile. Of the 877 endpoints that lose more than 150 ps, 874 are the
sources' ingress data registers. They have 239 ps or more at placement, lose
a median of 137 ps at the clock tree, where the port delays start to count
from the built tree, and keep 88 ps or more at sign-off. In the tail
the loss grows with the stage slack, because the later stages repair the
endpoints that fall under their own margins: on layout A the 2% of
endpoints with the least clock tree slack lost at most 11.3 ps, and the
10% tail up to 72.6 ps. The specification (Timing, Stage margins) takes the
99.9th percentile of each stage's 10% tail, rounded up to 5 ps, and the
larger of the two layouts.

.. list-table:: Margins
   :header-rows: 1

   * - Stage
     - Flow before (ps)
     - Specification before (ps)
     - Layout A (ps)
     - Layout B (ps)
     - Now (ps)
   * - Placement
     - 0
     - 60
     - 80
     - 70
     - 80
   * - Clock tree
     - 35
     - 35
     - 65
     - 70
     - 70
   * - Global route
     - 15
     - 15
     - 25
     - 25
     - 25

Layout A alone does not carry over to layout B. With A's 65 ps at the clock
tree, B fails by 0.1 ps::

  cts: 2137 of 2140 tail endpoints lost no more than 65 ps, fewer than 99.9% (p99.9 loss 65.1 ps)

Check on both layouts
---------------------

``make stage-margins`` pointed at each copy (``CHECKS_STAGE_*`` at the kept
tables, ``CHECKS_SIGNOFF_TIMING`` at the saved ``sta.tsv``,
``CHECKS_ROUTED_DEF`` at the copy's final DEF) runs the bad cases first and
then judges the layout. With the new table both layouts pass. The margins
came from these two layouts, so the pass shows only that the check reads
them as the derivation did. A third layout is needed to confirm them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Met the margin at the stage
     - Tail within the margin
     - Tail loss, 99.9th percentile (ps)
   * - A
     - Placement
     - 21,325 of 21,388
     - 2,137 of 2,139
     - 79.8
   * - A
     - Clock tree
     - 21,355 of 21,388
     - 2,138 of 2,139
     - 60.1
   * - A
     - Global route
     - 21,388 of 21,388
     - 2,139 of 2,139
     - 22.0
   * - B
     - Placement
     - 21,227 of 21,391
     - 2,139 of 2,140
     - 69.5
   * - B
     - Clock tree
     - 21,265 of 21,391
     - 2,140 of 2,140
     - 65.1
   * - B
     - Global route
     - 21,387 of 21,391
     - 2,138 of 2,140
     - 21.5

With the earlier table of 60, 35 and 15 ps both layouts fail every stage
(on A 2,131, 2,074 and 2,136 of 2,139 within the margin), and the earlier
settings fail the table comparison. No endpoint fails at sign-off on either
layout, so the rule that the check had before (no endpoint that met its
margin may fail) passed both with any margins.

One table for the flow
----------------------

The stages still read their margins from ``flow/pnr.toml``, which now holds
80, 70 and 25 ps. ``scripts/stage_margins.py table`` compares those keys with
the specification's table. It runs at the start of the floorplan step, which
any change to ``flow/pnr.toml`` reruns, and again in ``make stage-margins``
and its bad cases, so that an edit of the table alone is caught by the
check. On the settings as they were it failed::

  stage_margins: specification place 60 ps, cts 35 ps, grt 15 ps
  stage_margins: flow/pnr.toml place 0 ps, cts 35 ps, grt 15 ps
  stage_margins: flow/pnr.toml [place] setup_margin = 0 ps, the specification's table gives 60 ps for place
  stage_margins: FAIL, the flow and the specification differ

The check's test input is now written by
``tests/cases/checks_stage_margins/make_case.py``: 10,000 endpoints, one
passing case and four that must fail (a lossy tail, an endpoint that met
every margin and fails, 300 endpoints only, and settings that differ from
the table). ``make stage-margins-bad`` passed the first and saw each of the
others fail on its own rule.

Effect on the flow
------------------

On layout A 63 endpoints had less than 80 ps at placement (33 of them in
the hub, 15 in the ownership map and 11 in the window) and 33 less than
70 ps at the clock tree, and none less than 25 ps at global route. Raising
the margins was therefore expected to add repair at placement and the clock
tree on about a hundred endpoints, by upsizing, threshold swaps and a few
hundred buffers, for well under 1% of area. The later stages would then
repair less, so their loss could grow.

The flow was run through global route from layout A's synthesis, in a
build folder of its own with two threads, once with the committed tree and
once with only the margins changed to 80, 70 and 25 ps. The first gave
exactly layout A's figures at every stage, so the thread count does not
change the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Margins 0, 35, 15 ps
     - Margins 80, 70, 25 ps
   * - Placement
     - Setup WNS (ps)
     - 36.8
     - 81.2
   * - Placement
     - Instances
     - 83,485
     - 83,638
   * - Placement
     - Design area (um2)
     - 20,265.1
     - 20,274.2
   * - Placement
     - SLVT instances
     - 1,666
     - 3,287
   * - Placement
     - Buffers inserted, removed
     - 466, 176
     - 701, 307
   * - Clock tree
     - Setup WNS, hold WNS at FF (ps)
     - 50.9, 5.6
     - 72.2, 5.0
   * - Clock tree
     - Instances
     - 96,266
     - 94,819
   * - Clock tree
     - Design area (um2)
     - 21,418.2
     - 21,213.9
   * - Global route
     - Setup WNS, hold WNS at FF (ps)
     - 33.7, 6.1
     - 39.1, 5.3
   * - Global route
     - Instances
     - 103,013
     - 101,537
   * - Global route
     - Design area (um2)
     - 21,817.7
     - 21,613.2
   * - Global route
     - Hold buffers (HB cells)
     - 17,359
     - 16,728

At placement the repair found 144 endpoint pins under 80 ps and closed them
at 81.2 ps for 9 um2 more area, mostly by threshold swaps (SLVT instances
doubled to 3.9% of the placed instances, against the limit of 35%) and 235
more buffers. From the clock tree on, the design came out smaller: 1,447
fewer instances and 204 um2 less area at the clock tree, and 1,476 fewer
instances and 204.5 um2 less at global route, with 631 fewer hold buffers.
The cause of the smaller clock tree stage was not traced. Hold met its 5 ps
margin at both stages. The higher margins thus cost no area up to global
route, but detailed routing, the ECO and sign-off were not run on the
trial.

What was not checked
--------------------

- No whole flow and no sign-off ran with the new margins, so their loss was
  not measured. The margins must be derived again from the first routed run
  that uses them.
- Hold repair after the clock tree and at global route keeps the stage's
  setup margin. In the trial hold met its 5 ps margin at FF after both
  stages, but hold after detailed routing and at sign-off was not measured.
- The 99.9th percentile of a 2,140-endpoint tail is its third worst loss.
  The two layouts differ by up to 10.3 ps in it (placement), so a third
  layout can move a margin by one or two rounding steps.
- Sign-off's slack verdict, hold, and the shift mode were not taken for
  either layout.
- The 397 clock gate enables are not in the stage tables. The check
  reports one of them only if it fails at sign-off.
