Per-layer values fitted on global routes
========================================

Run 012 fitted the flow's per-layer values to the routed wires of run 009
and judged them on the same layout. This run fits per-layer and via
capacitance to the global routes' own per-layer lengths and via counts on
layout A, and checks the values on two layouts that they were not fitted
to. The figures come from the RC fit check as run 017 left it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Source
     - ECO stage
     - Long nets
   * - A
     - Committed RTL and flow (layout A of run 016)
     - No repair
     - 13,115
   * - B
     - The same flow with slightly changed RTL (layout B of run 016)
     - No repair
     - 13,059
   * - C
     - Committed RTL and flow with ``[place] seed = 2`` in a copy of the
       settings, built at 4 threads
     - Hold repair, worst hold from -1.7 to 7.3 ps
     - 12,990

Layout C finished with 34.8 ps of setup slack, 7.3 ps of hold slack, no
router violations and 21,708.9 um2. Because its ECO added hold buffers, 35
of its long nets are missing from the global route stage's own SPEF, while
the estimate from the final database covers all of them.

Fit
---

Capacitance was fitted on the global routes of the 77,561 nets of layout A
whose global route is longer than 1 um (R^2 0.970), and resistance on its
routed wires (R^2 1.000, within 0.1% of run 012's values).
The fits on layouts B and C are shown for their spread only.

.. list-table:: Capacitance, fF per um and fF per via
   :header-rows: 1

   * - Layer
     - Kit
     - Run 012
     - Fitted on A
     - Fitted on B
     - Fitted on C
   * - M2
     - 0.1845
     - 0.2053
     - 0.1992
     - 0.1935
     - 0.1981
   * - M3
     - 0.1540
     - 0.1618
     - 0.1889
     - 0.1887
     - 0.1908
   * - M4
     - 0.1894
     - 0.1688
     - 0.1502
     - 0.1457
     - 0.1491
   * - M5
     - 0.1716
     - 0.1867
     - 0.1817
     - 0.1816
     - 0.1852
   * - M6
     - 0.1761
     - 0.1772
     - 0.1813
     - 0.1721
     - 0.1731
   * - M7
     - 0.1470
     - 0.1896
     - 0.1752
     - 0.1792
     - 0.1817
   * - V1
     -
     -
     - 0.0174
     - 0.0215
     - 0.0173
   * - V4
     -
     -
     - 0.0430
     - 0.0286
     - 0.0240
   * - V5
     -
     -
     - 0
     - 0.0268
     - 0.0109

The other cut layers fit to zero, and M1 carries no global route. M3 comes
out 17% above run 012's value, and M4 11% below, because the global routes
hold more M3 and the routed wires more M5 (run 017). The per-layer values
agree within 6% between the layouts, and the via values do not, since a
via's capacitance is small against the spread of the nets.

Cross-check
-----------

.. list-table:: Long nets within 10% of extraction
   :header-rows: 1

   * - Estimate
     - A
     - B
     - C
   * - Per-layer, run 012's values (each layout's own flow file)
     - 39.8%
     - 39.6%
     - 39.3%
   * - Per-layer, values fitted on A
     - 43.1%
     - 42.1%
     - 41.2%
   * - Per-layer, values fitted on the same layout
     - 43.1%
     - 42.3%
     - 41.6%
   * - The router's estimate from the global routes (judged)
     - 53.2%
     - 52.6%
     - 52.6%
   * - The global route stage's own SPEF
     - 55.1%
     - 54.8%
     - 55.1%

The values fitted on A lose at most 0.4 points on B and C against values
fitted there, so the fit carries over between layouts. A per-layer estimate
still stays more than 10 points under the router's estimate, whose median
lies 6.6% over extraction on each of the three layouts (1.065, 1.066 and
1.066), with 10th and 90th percentiles of about 0.91 and 1.23.

``make rc-fit`` on layout B, with the values fitted on A as the flow's:

::

  per-layer estimate: 5492 of 13059 within 10% of extraction (42.06%), outside: 7567, missing from a file: 0
  nets over 20 um: 6866 of 13059 within 10% of extraction (52.58%), outside: 6193, missing from a file: 0
  target 95%
    net31132: estimate 36.574 fF, extracted 8.023 fF (+355.8%)
  result FAIL

Changes
-------

- ``flow/layer_rc.tcl`` holds the values fitted on A, written by
  ``scripts/rc_fit.py fit``. The layout flow takes their per-layer lines
  after the kit's values, as before. The global route stage estimates from
  the extraction rules, which these values do not change, so the judged
  figure does not move with them. The clock tree's wire values follow M5,
  whose capacitance falls by 2.7% (0.1867 to 0.1817 fF per um), and
  resistance is unchanged.
- The via values, resistance and capacitance, are in the file but not in the
  flow, because the flow takes only the per-layer lines.

Not taken
---------

Scaling the router's estimate by 0.94, one over its median ratio on A,
would put 62.2% of A's long nets within 10%, 61.5% of B's and 61.7% of C's.
The router has no scale for its estimate from rules, so this would take a
scaled copy of the extraction rules for the estimate. A copy with every
coupling and fringe capacitance times 0.94 was tried on layout A outside
the flow, and gave exactly 0.94 times the estimate on every net (62.2%).
It would also lower every wire load that the global route stage repairs
with by 6%, which the stage margins of run 016 were not derived with. It is
left for a run that takes the flow through sign-off.

Open
----

The requirement is not met on any layout. The best figure is 53.2% of the
long nets within 10% (layout A, estimate from the final database's global
routes), or 55.1% from the global route stage's own SPEF, against 95%. Run
017 gives what limits it. No flow run used the new values, and no sign-off
ran.
