Checks and layout sign-off of run 010
=====================================

This record covers the project's checks and the layout part of sign-off on
the layout of run 010, and two changes that let them be repeated: the stage
endpoint tables now stay with their layout, and CI runs the flow through
routing.

Stage tables with their layout
------------------------------

On run 009 the stage margin check could not run, because the clock tree and
global route stages were run again while sign-off read the earlier layout,
and the new tables replaced those of the layout that was signed off.

The final stage now copies the three stage tables, with their dates, into
``build/pnr/endpoints`` before it writes the final DEF, adds its own
``final_endpoints.tsv``, and writes ``endpoints/layout.sha256`` with the
checksums of ``prx.final.def``, ``prx.final.odb`` and the tables, both the
copies and those in ``reports``. A copy of the layout that takes this folder
along with ``cp -p`` keeps the tables older than its DEF, and
``sha256sum -c --ignore-missing endpoints/layout.sha256`` in the copied
folder shows whether they belong to it. In ``build/pnr`` the lines for
``reports`` show whether a later stage run has replaced the tables since. A
rerun of an earlier stage leaves the folder alone until the final stage runs
again and replaces it whole. On run 010 every line checks out.

You point the check at such a copy with its variables, for example::

  make stage-margins CHECKS_STAGE_PLACE=build/pnr/endpoints/place_endpoints.tsv \
    CHECKS_STAGE_CTS=build/pnr/endpoints/cts_endpoints.tsv \
    CHECKS_STAGE_GRT=build/pnr/endpoints/grt_endpoints.tsv \
    CHECKS_SIGNOFF_DIR=build/signoff/layout-check

CI through routing
------------------

``make ci-flow`` now runs ``make final`` after the early sign-off of the
placement and prints the wall time of each stage after placement. In run
010 the whole flow from synthesis to GDS took 8 minutes of wall time on a
shared machine, with these stages after placement:

=============  ========
Stage          Wall (s)
=============  ========
Clock tree     39
Global route   66
Detailed       123
ECO            13
Final          18
GDS merge      100
=============  ========

CI therefore gains about six minutes. The detailed route took 532 s in run
009 and 123 s here, so a layout that routes less easily can take several
times as long. CI was not run with the new recipe in this work.

Checks
------

``make checks CHECKS_STRICT=1`` ran on run 010, with the stage tables from
``build/pnr/endpoints`` and the sign-off folder of the layout sign-off below
(``CHECKS_SIGNOFF_DIR=build/signoff/layout-check``):

::

  checks:
    fourstate PASS
    slvt-share PASS
    scan-shift FAIL
    rc-fit FAIL
    stage-margins PASS
    ir-summary NOT-RUN (bad case failed as it must; no build/signoff/layout-check/ir)
  checks: 3 passed, 2 failed, 1 not run

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on run 010
     - Result
   * - Four-state, RTL, synthesized and routed netlists
     - 373 checks each, none unknown
     - Pass
   * - SLVT share
     - 3,994 of 98,783 logic instances, 4.0%
     - Pass
   * - Scan shift
     - The trace stops at each chain's new AND gate (see run 010)
     - Fail
   * - RC fit, estimate against extraction
     - 7,285 of 13,139 nets over 20 um within 10%, 55.5%
     - Fail
   * - Stage margins
     - 21,404 endpoints shared with sign-off, none failing
     - Pass
   * - IR drop per rail
     - The layout sign-off leaves out IR drop
     - Not run

The stage margin report gives, from each stage to sign-off at the slow
corner:

::

  stage  margin_ps  endpoints  met_margin  failing_at_signoff  met_but_failed  worst_change_ps  median_change_ps
  place       60.0      21404       21394                   0               0           -231.3             -20.0
  cts         35.0      21404       21404                   0               0           -102.8               3.1
  grt         15.0      21404       21404                   0               0            -55.7               3.1

No endpoint fails at sign-off, so the margins are not disproved, but single
endpoints lost up to 56 ps from global route to sign-off against the
stage's 15 ps.

Layout sign-off
---------------

``signoff run signoff/prx.toml -j 4 --only slack,electrical,clocks --out
build/signoff/layout-check -D layout_dir=build/pnr`` on run 010:

::

  PASS  slack        42 of 42 items passed, 1207 s
  FAIL  electrical   10 of 13 items passed, 1204 s
          fail slew/func/SS: 1 pins over; worst _121393_/Y 0.3439 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst _121393_/Y 0.3439 ns (at most 0.32)
          fail port_buffers: 42 ports meet logic with no buffer or pad between:
            ras1_credit, ras1_valid, ras2_credit, ras2_valid, ras3_credit and 37 more

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Functional, SS
     - 61.0
     - 16.9
   * - Functional, TT
     - 155.6
     - 9.3
   * - Functional, FF
     - 196.9
     - 2.5
   * - Shift, SS
     - 4,523.9
     - 16.9
   * - Shift, TT
     - 4,571.6
     - 9.3
   * - Shift, FF
     - 4,595.9
     - 2.5

The ``clocks`` item had not ended when the run was stopped, 79 minutes
after it started. Its constraint audit was then making a second pass over
the source ports, one port at a time, so its verdict on the tree and on the
port registers is missing. The flow's own clock report on the same layout puts
the port registers within 7.1 ps (fast) and 9.5 ps (slow) of the mean
arrival, against a window of 30 ps.

The flow's own figures for the same layout were 50.6 ps setup and 4.9 ps
hold at the fast corner, so sign-off reads setup 10 ps better and hold
2.4 ps worse. Hold at FF is met by 2.5 ps.

The sign-off of a first pass of run 010, before the last change to the
global route stage and the constraint change, failed hold in shift mode on
the register port's crossings (-37.1 ps at SS, 87 endpoints at FF) and slew
on four hold cells. Both are gone here.

Open
----

- ``slew``: ``_121393_``, a BUFx2 from synthesis behind a tie cell, drives
  the constant output ``ras0_side[24]`` (45.6 fF, 35.6 fF of it wire on the
  global routes) with 344 ps at SS against 320 ps. The flow's timer sees no
  transition on a constant net, so repair leaves it alone. A trial on the
  global routes of run 010 with ``repair_design -slew_margin 10
  -cap_margin 10`` left the net as it was. The drivers of constant outputs
  need sizing by a step of their own, which was not written.
- ``port_buffers``: 42 ports connect straight to a logic gate, 41 of them
  to an AND gate and ``reg_req`` to an OA211. 14 of them are
  ``scan_out`` ports behind the new scan output gates of run 010, and the
  other 28 are the reset-forced outputs (``srcN_ready``, ``rasN_valid``,
  ``reg_ack``) and the inputs ``rasN_credit``, ``srcN_valid`` and
  ``reg_req``. The flow inserts no port buffers. A step that puts a buffer
  on each such port, kept from removal by later repair, is needed and was
  not tried.
- The ``clocks`` item of the layout sign-off did not finish, so the tree's
  slew and the port registers are judged only by the flow's own report.
- The IR drop per rail and the rest of sign-off were not run on run 010.
- The hold margin at FF is 2.5 ps at sign-off, against the 5 ps that the
  flow repairs to.
