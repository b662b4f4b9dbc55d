Sign-off of the release layout
==============================

This is the whole sign-off of the release 1.0 layout. ``make signoff
SIGNOFF_RECORD=--record ROUTE_SIGNOFF_JOBS=6`` ran on a clean clone of
commit cd78f2a on 2026-12-20. It synthesized the
RTL, built the layout, its pictures and its views and ran the floorplan
check, all from committed files, then the whole sign-off with six jobs, then
the project's own checks (``make checks CHECKS_STRICT=1``). It took 115
minutes, of which the sign-off took 99.

The flow carries the two fixes of run 022: each output's kept buffer takes
the port buffer's cell (56 constant outputs), and the placement setup
margin is 90 ps. The layout has DEF MD5 ``f9aee88f49c4`` (193,614
instances with fill; 85,184 placed before the clock tree). The synthesized
netlist (MD5 ``e7d5ecf3c206``) is the same as in runs 021 and 022.

::

  PASS  lock          2 of 2      PASS  coverage      3 of 3
  PASS  placement     4 of 4      PASS  rtl           6 of 6
  PASS  size          2 of 2      PASS  bench        16 of 16
  PASS  design       14 of 14     PASS  macros        7 of 7
  PASS  structure     7 of 7      PASS  ir            2 of 2
  PASS  grid          7 of 7      PASS  routing       6 of 6
  PASS  crossings     8 of 8      PASS  gatesim      24 of 24
  PASS  lvs           7 of 7      PASS  drc           3 of 3
  PASS  equiv         6 of 6      PASS  mutants       2 of 2
  PASS  parasitics    3 of 3      PASS  exceptions    3 of 3
  PASS  electrical   13 of 13     PASS  clocks       16 of 16
  PASS  slack        45 of 45     PASS  constrained  19 of 19
  PASS  corners      11 of 11     PASS  sdc          21 of 21
  PASS  power         4 of 4      PASS  goals         3 of 3
  N/A   record  (17 figures written to runs/signoff.csv)
  figures: bench_primitives_per_cycle=2.4 synth_cells=70923
    die_area_um2=44125 core_area_um2=42329 cell_area_um2=15021
    wire_length_um=9.4148e+05 power_mw=141.25 period_ns=0.741
    setup_slack_ns=0.034762 hold_slack_ns=0.005137
  SIGNOFF PASS prx: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - This run
   * - Setup slack, func SS
     - +38.7 ps
     - +34.8 ps
   * - Hold slack, worst (func and shift FF, a scan path)
     - +1.6 ps
     - +5.1 ps (``u_window.pointer_repeat[32]`` to ``[34]`` SI)
   * - Hold slack at the SRAM inputs, FF (an estimate)
     - not taken
     - +11.4 ps (``u_rob7.u_attr_lo`` write data)
   * - Setup slack, shift SS
     - +4,434 ps
     - +4,444 ps
   * - Worst slew against 320 ps, SS
     - passed
     - 306 ps (``ras7_data[67]``, a kept ``INVx1``)
   * - IR drop, VDD and VSS
     - 2.13%, 2.14%
     - 2.13%, 2.08%
   * - Port register skew against the mean arrival, gclk (limit 37 ps)
     - 12.9 ps (SS), 9.2 ps (FF)
     - 17.6 ps (SS), 12.1 ps (FF)
   * - Power on the workload, TT
     - 141.2 mW
     - 141.2 mW, 107.5 mW of it in the macros
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 11, 90 and 95)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Equivalence with the RTL
     - proved
     - 20,101 registers, 1,329 outputs, 3,504 macro inputs proved

The project's own checks::

  fourstate PASS        rc-fit FAIL
  slvt-share PASS       stage-margins PASS
  scan-shift PASS       ir-summary PASS

``stage-margins`` passes at every stage::

  stage  margin_ps  shared  met_margin  tail  tail_within_margin  tail_loss_p99.9  met_but_failed  verdict
  place       90.0   21391       21381  2140                2139             83.5               0  PASS
  cts         70.0   21391       21364  2140                2140             48.7               0  PASS
  grt         25.0   21391       21385  2140                2140             11.3               0  PASS

Its pending row was taken out of ``signoff/pending`` (commit 693cb72).

``rc-fit`` gives 6,828 of 13,274 nets over 20 um within 10% of extraction
(51.4%) against 95%, and 53.5% from the global route stage's own estimate.
The estimate reads 7.8% over extraction at the median. 36 nets have a
global route over 1.5 times their routed wire, 24 of them raster outputs
and 19 of those raster 0's data outputs (``ras0_data[65]``: 273.6 um
global, 24.4 um routed). The row
stays in ``signoff/pending`` with these figures, after the three attempts
of runs 012, 017 and 018.

``slvt-share`` gives 6,366 SLVT of 100,172 logic instances (6.4%; 3.3% of
all instances). ``scan-shift`` shifts all 16 chains of 1,255 or 1,256
flops, with no macro enable in shift. ``ir-summary`` gives 14.90 mV (2.13%)
on VDD and 14.54 mV (2.08%) on VSS.

Found and left as it is
-----------------------

The worst slew is 306 ps, 14 ps under the limit, at ``ras7_data[67]``. Its
driver is the port's own ``INVx1``, which the placement stage keeps
dont_touch, as it keeps 1,224 such inverters on output ports. Repair cannot
size a kept cell, so such a port relies on placement putting its inverter
near the pin. Run 022's fix sized only the kept buffers. Giving the kept
inverters the port buffer's drive would need another layout and whole run.
