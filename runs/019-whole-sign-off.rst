Whole sign-off of the first layout with the RTL changes
=======================================================

This run judged the first layout built after the two RTL changes listed in
the freeze record (SRAM enables held low in reset and test mode, register
request cleared asynchronously) and the first round of port buffers. The
layout came from the committed flow at commit 0e85643 with the stage
margins of that time (0, 35 and 15 ps), 189,645 instances with fill, DEF
MD5 ``62f538b7e52e``. The sign-off ran from a clean clone of that commit
with four jobs and ``--record``, and took 119 minutes.

::

  PASS  design       14 of 14     PASS  lvs          7 of 7
  PASS  placement     4 of 4      PASS  equiv        6 of 6
  PASS  size          2 of 2      PASS  parasitics   3 of 3
  PASS  structure     7 of 7      PASS  corners     11 of 11
  PASS  grid          7 of 7      PASS  power        4 of 4
  PASS  macros        7 of 7      PASS  routing      6 of 6
  PASS  rtl           6 of 6      PASS  ir           2 of 2
  PASS  coverage      3 of 3      PASS  drc          3 of 3
  PASS  bench        16 of 16     PASS  mutants      2 of 2
  PASS  slack        45 of 45     PASS  goals        3 of 3
  FAIL  crossings     8 of 9      FAIL  gatesim     24 of 25
  FAIL  clocks       16 of 17     FAIL  sdc         21 of 22
  FAIL  constrained  19 of 20     FAIL  exceptions   3 of 4
  FAIL  electrical   12 of 15     FAIL  record       0 of 1
  SIGNOFF FAIL prx (not signed off): 20 passed

Every failure but one is a pending row under which nothing failed any
more, which sign-off asks to be removed:

- ``gatesim``: all 24 gate-level runs passed, from three random starts and
  from all ones, with the macro model checking for a same-word read and
  write from the first clock edge. The all-ones start had failed in run 015
  before the enables were gated with the reset.
- ``crossings``: the qualified crossing from ``u_regs.hold_write`` passed
  with the gated scan outputs (1,167 crossings).
- ``clocks``, ``sdc``, ``constrained``, ``exceptions``: the timing audit
  finished in both modes within the raised patience. In the functional
  mode at SS it walked 2,369 ports twice, before and after the tree's
  latency is applied, which took about an hour of the run.
- ``record``: the run wrote its 17 figures to ``runs/signoff.csv``.

The one real miss was in ``electrical``::

  fail port_buffers: 8 ports meet logic with no buffer or pad between:
  src0_ready, src1_ready, src2_ready, src3_ready, src4_ready and 3 more

Synthesis drove ``src*_ready`` with inverters, which the port buffer step
left alone as buffers of their ports, and timing repair then merged each
inverter into the AND gate before it (``remap13521`` on ``src0_ready``).
The port buffer step now also marks such a cell dont_touch (run 020). The
slew of the constant outputs, 344 ps on run 010, was 0 pins over the limit
here, since each of them has its own tie beside its buffer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 (layout of run 009)
     - This run
   * - Setup slack, func SS
     - +38.4 ps
     - +36.5 ps
   * - Hold slack, worst mode and corner
     - -68.9 ps (shift SS)
     - +2.8 ps (func FF)
   * - IR drop, VDD and VSS
     - 11.53%, 14.38%
     - 2.48%, 2.16%
   * - DRC markers judged
     - 0
     - 0 (97 of 484 windows, 96,889 markers in rules that stock blocks break)
   * - Mutants caught
     - pass
     - 26 of 30 and 16 of 20, eight survivors
   * - Power on the workload, TT
     - 139.8 mW
     - 140.5 mW (107.1 mW of it in the macros)
   * - Port register skew against the mean arrival, gclk
     - not judged
     - 9.5 ps at SS, 12.4 ps at FF (limit 37 ps)

DRC ran on the dense M8 and M9 straps of run 014 for the first time and
found nothing. The eight surviving mutants are those of the committed bench
at the time of the run. The bench that followed kills four of them
(``tb/README.rst``).
