Capacitance estimate at global route
====================================

The specification asks that the global route stage's capacitance estimate
lie within 10% of extraction for 95% of the nets longer than 20 um. On run
009 the estimate met this for 48.1% of them. This run measured the estimate
with the fitted per-layer values and with the extraction rules, on the
global routes of run 009, against the extraction of run 009's routed layout
(``scripts/rc_fit.py extract``). Each estimate is one
``estimate_parasitics -global_routing`` in a session on
``route_global.odb``, 13,167 nets in each comparison.

Results on run 009
------------------

.. list-table::
   :header-rows: 1

   * - Estimate
     - Within 10%
     - Median ratio
     - 10th and 90th percentile
   * - Per-layer values of the kit (run 009)
     - 48.1%
     - 1.074
     - 0.905, 1.299
   * - Per-layer values fitted to extraction
     - 35.6%
     - 1.143
     - 0.980, 1.384
   * - Extraction rules
     - 54.6%
     - 1.053
     - 0.901, 1.229

The ratio is the estimate over the extracted total capacitance of each net.
The fitted values are those of ``scripts/rc_fit.py fit`` on run 009's routed
wires (R^2 of 0.972 for capacitance). With the extraction rules in force the
per-layer values no longer change the estimate (54.6% with either set).

Why 95% is out of reach
-----------------------

- The fit holds each net's routed length on every layer, and still puts only
  41.6% of the long nets within 10% (the project checks' results on run 009).
  A net's coupling capacitance depends on its neighbours, which per-layer
  values cannot see, so the spread of a per-layer estimate is about ±20%
  even on exact lengths.
- On the global routes the fitted values estimate 14% high at the median.
  They were fitted on the routed wires, and the global routes of the same
  nets carry more capacitance under those values. The lengths on each
  layer of the global routes were not compared with the routed ones, so
  whether the routes are longer or sit on other layers is not known.
- The extraction rules see the wire's neighbours on the global routes, and
  narrow the spread most (10th to 90th percentile 0.90 to 1.23). They are
  still 5% high at the median. Scaling the estimate by 0.94 would put 60.6%
  within 10%. That scale is a fit to this one layout and is not used.

By length, the rules estimate does best on nets of 64 to 128 um (64.8%
within 10%) and worst on nets of 128 um and more (49.9%). By layer it does
best where M6 carries most of the net (64.3%) and worst on M2 and M3 (34.8%
and 42.2%), where the cells' pins and the rails lie.

Changes
-------

- The global route stage estimates from the extraction rules
  (``estimate_with_extraction_rules`` in ``tools/layout_queries.tcl``, with
  the platform's ``rcx_patterns.rules``). With a tool that takes no rules it
  falls back to the per-layer values.
- ``flow/layer_rc.tcl`` holds the per-layer values fitted on run 009,
  written by ``scripts/rc_fit.py fit``. The flow's wire values
  (``build/pnr/layer_rc.tcl``, made by ``tools/pnr.mk``) are the kit's file
  with these per-layer lines after it. The fitted via values are left out,
  because extraction folds the vias' resistance into the wire segments. The
  placement estimates use the kit's ``set_wire_rc -signal``, and the clock
  tree's ``set_wire_rc -clock -layer M5`` now takes the fitted M5 values.

Results
-------

``make rc-fit`` on run 010, with the estimate that its global route stage
wrote from the extraction rules:

::

  nets over 20 um: 13139, within 10% of extraction: 7285 (55.45%),
    outside: 5854, missing from a file: 0
  target 95%
    ras0_data[109]: estimate 35.555 fF, extracted 6.566 fF (+441.5%)
  result FAIL

=================================  ============  ============
Figure                             Run 009       Run 010
=================================  ============  ============
Estimate                           kit values    rules
Nets over 20 um                    13,167        13,139
Within 10% of extraction           48.1%         55.5%
Median ratio                       1.074         1.048
10th and 90th percentile           0.905, 1.299  0.898, 1.221
Capacitance fit R^2                0.972         0.971
=================================  ============  ============

The per-layer values fitted on run 010 lie within 5% of those fitted on run
009 (M5 0.177 against 0.187 fF/um, the others closer). The worst net,
``ras0_data[109]``, is routed in 37 um, while its estimate has 4.6 kohm
against 0.56 kohm extracted, so its global route is several times longer
than the routed wire. No wire value mends that.

Open
----

The requirement is not met and stays in the pending list. The best figure
is 55.5% of the nets over 20 um within 10% (run 010, estimate from the
extraction rules). The causes are coupling that depends on neighbours which
only detailed routing places, and global routes whose length or layers
differ from the routed wires, as for ``ras0_data[109]``.
