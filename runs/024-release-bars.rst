Release 1.0: the release bars
=============================

``make signoff-release ROUTE_SIGNOFF_JOBS=6`` ran ``signoff run
signoff/prx.toml --release`` on the layout of run 023 (DEF MD5
``f9aee88f49c4``), in the same clone, at commit 693cb72, which carries run
023's record in ``runs/signoff.csv`` and the pending list with the RC fit
row alone. The flow, RTL and constraints are those of cd78f2a. It ran on
2026-12-20 with six jobs and took 95 minutes; the read-back of the views
ran beside it for its first 21 minutes.

::

  PASS  lock          2 of 2      PASS  macros        7 of 7
  PASS  placement     4 of 4      PASS  coverage      3 of 3
  PASS  size          2 of 2      PASS  bench        16 of 16
  PASS  design       14 of 14     PASS  routing       6 of 6
  PASS  structure     7 of 7      PASS  power         4 of 4
  PASS  grid          7 of 7      PASS  ir            2 of 2
  PASS  crossings     8 of 8      PASS  gatesim      24 of 24
  PASS  lvs           7 of 7      PASS  drc           3 of 3
  PASS  rtl           6 of 6      PASS  mutants       2 of 2
  PASS  equiv         6 of 6      PASS  exceptions    3 of 3
  PASS  parasitics    3 of 3      PASS  clocks       16 of 16
  PASS  electrical   13 of 13     PASS  constrained  19 of 19
  PASS  corners      11 of 11     PASS  sdc          21 of 21
  PASS  slack        45 of 45     PASS  goals         3 of 3
                                  PASS  record       19 of 19
  figures: bench_primitives_per_cycle=2.4 synth_cells=70923
    die_area_um2=44125 core_area_um2=42329 cell_area_um2=15021
    wire_length_um=9.4148e+05 power_mw=141.25 period_ns=0.741
    setup_slack_ns=0.034762 hold_slack_ns=0.005137
  SIGNOFF PASS prx: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The report gives ``release: true`` and no check not run. ``record``
compared every figure with run 023's row and found each equal. The figures
are those of run 023 (its record gives them in full).

The release bars pass although ``signoff/pending`` holds the RC fit row.
Sign-off treats a row whose key names none of its checks as the project's
own, and judges only its own checks. The project's RC fit target (flow item
2: 95% of nets over 20 um within 10%) is still missed at 51.4% (run 023),
so sign-off passes on the release, but the release is not signed off
against the requirements, which also ask that the project's own scripts
pass. The README says so beside the release.

Hand-off views
--------------

``make signoff`` built the six views in run 023. ``make -k views-check``
read them back against run 023's report and passed every part: the
abstract and GDS in KLayout (2,709 of 2,709 pins on the DEF's layer and
place, the L outline, nothing of a kit layer in the notch, bump ports on
all 43 feed points), the stand-alone constraint files, the slack of the
delivered netlist, SPEF and SDC in OpenSTA within 0.3 ps of sign-off's in
both modes at SS, TT and FF, and the SS and FF timing models within 0.5 ps
of flat timing on 56 arcs. The three bad cases failed, as they must.
Sagamore-PRX integration, Reading the views back, gives the tables.

CI
--

A clean clone of b0f612b (the flow of cd78f2a and the records up to run
023) ran ``.ci/run`` with HOME unset beside this run and passed in 29 min
20 s: the function checks, the flow through routing and GDS, the floorplan
check, the early check, both equivalence proofs (the routed netlist
EQUIVALENT), and sign-off's macros, grid, routing and slack on the routed
layout (setup +34.8 ps, hold +5.1 ps, the same DEF as run 023).
