Whole sign-off of run 009
=========================

The first whole sign-off run judged the layout of run 009 (MAP_PERIOD 8,
side 210.06 um, 188,621 instances with fill) in both modes at SS, TT and FF,
with the IR analysis fed at the M9 points of the feed-point file and 1.5 mW
added for each macro. It ran with ``-j 4`` on a saved copy of the layout
(``-D layout_dir=build/snap-010``) and took 109 minutes, most of it in the
timing audit, gate-level runs, mutants and DRC.

::

  PASS  design       14 of 14     PASS  lvs          7 of 7
  PASS  placement     4 of 4      PASS  equiv        6 of 6
  PASS  size          2 of 2      PASS  parasitics   3 of 3
  PASS  structure     7 of 7      PASS  corners     11 of 11
  PASS  grid          7 of 7      PASS  macros       7 of 7
  PASS  rtl           6 of 6      PASS  power        4 of 4
  PASS  coverage      3 of 3      PASS  routing      6 of 6
  PASS  bench        16 of 16     PASS  drc          3 of 3
  PASS  mutants       2 of 2      PASS  goals        1 of 1
  FAIL  crossings     7 of 8      FAIL  electrical   0 of 13
  FAIL  slack        38 of 42     FAIL  ir           0 of 2
  FAIL  gatesim       0 of 24     ERROR sdc, exceptions, clocks, constrained
  ERROR record
  figures: bench_primitives_per_cycle=2.4 synth_cells=70782
    core_area_um2=42329 cell_area_um2=14781 wire_length_um=9.3131e+05
    power_mw=139.75 period_ns=0.741 setup_slack_ns=0.038352
    hold_slack_ns=-0.068888
  SIGNOFF FAIL prx (not signed off): 19 passed

Misses and what followed
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
     - Follow-up
   * - ``crossings``
     - ``scan_out[11]`` to ``[13]`` take ``u_regs.hold_wdata`` and
       ``hold_addr`` with no qualifier
     - Chains 11 to 13 end on rclk holding registers, and in functional
       mode their outputs reach ports timed on gclk
     - Scan outputs gated by ``scan_en`` (run 010); not yet judged by a
       whole run
   * - ``slack``
     - Hold in shift, -68.9 ps at SS, 110 to 215 endpoints; hold in func at
       FF, -0.7 ps at one SRAM write-data pin
     - The layout constraints had hold false across the register port's
       crossings, which shift times with both clocks in phase
     - Layout constraints keep hold checked across the crossings; run 013
       passes slack 42 of 42 on run 010
   * - ``electrical``
     - Slew up to 0.81 ns and load up to 42 fF on hold cells that drive SRAM
       data pins from 70 um away; 42 ports without a buffer
     - Hold cells placed at the driver side; the flow inserts no port
       buffers
     - Hold repair reworked in run 011 (the hold cells' slew misses are gone
       in run 013); port buffers and one constant-output driver stay open
   * - ``ir``
     - VDD 11.53% (80.7 mV), VSS 14.38% (101 mV), at the macros
     - The M9 straps carried each feed point's current up to 17 um
     - Denser M8 and M9 straps and the feed lattice moved onto them: 2.10%
       and 2.16% (run 014)
   * - ``gatesim``
     - Every run from the all-ones start: the macro model reports a read and
       a write of word 127 in one cycle. All 72 runs from random starts pass
     - The enables come from ROB registers that hold ones until the
       synchronous reset acts
     - The model arms its check once both enables have been low; not yet
       rerun
   * - ``sdc``, ``exceptions``, ``clocks``, ``constrained``
     - The timing audit of func/SS had not finished after 60 minutes
     - It walks each of the 2,700 ports; it had reached the last source port
     - ``patience`` raised to 6; not yet rerun
   * - ``record``
     - ``runs/signoff.csv`` has no row
     - No earlier whole run
     - Written by the first whole run with ``--record`` on the final layout

Not run
-------

No whole run has judged the layouts of runs 010 and 014. Run 013 judged
``slack`` and ``electrical`` on run 010, and run 014 judged ``power``,
``ir``, ``grid``, ``macros`` and ``routing`` on its own layout. DRC has not
been run on the M8 and M9 straps of run 014.
