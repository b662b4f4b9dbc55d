Global routes against routed wires
==================================

Run 012 left the global route estimate at 55.5% of the long nets within 10%
of extraction, against the specification's 95%. It named two causes:
coupling that only detailed routing fixes, and global routes longer than
their routed wires, such as ``ras0_data[109]`` on run 010, whose lengths on
each layer it had not compared.
This run compares the global routes of exactly the routed netlist with the
routed wires, net by net and layer by layer, and changes the RC fit check so
that it judges that like-for-like estimate.

The layout is layout A of run 016: the committed RTL and flow, with the same
final figures as run 014 (53.4 ps setup, 5.0 ps hold, 190,437 instances).
Its ECO stage found setup and hold met and changed nothing.

Like for like
-------------

The layout database keeps the global routes that the detailed router
followed, with the ECO's incremental reroutes. The check now writes them
from ``prx.final.odb`` in the router (``scripts/rc_estimate.tcl``), turns
them into per-layer lengths and via counts, and estimates from them with the
global route stage's set-up. On layout A the routes in ``prx.final.odb`` and
``route_global.odb`` are the same file byte for byte, and the two estimates
agree within 0.5% on 99% of the nets and within 5% on all.

The first trial left ``set_propagated_clock`` out of the estimate session.
The 1,183 long clock nets then had no estimate, and the check counted them as
missing, which is why the script sets it as the stage does.

::

  global routes against routed wires, 13115 of 13115 nets over 20 um
  layer  routed_um  global_um  ratio    cut  routed_vias  global_vias  ratio
  M2         36893      34597  0.938    V2        160321       113791  0.710
  M3         90406     114737  1.269    V3         98217        74754  0.761
  M4        106284     104060  0.979    V4         59631        37221  0.624
  M5        171030     137565  0.804    V5         39982        30146  0.754
  M6        127076     123936  0.975    V6         27642        18990  0.687
  M7        113545     119095  1.049    V7             0            0    nan
  global over routed length: median 0.987, 10th and 90th percentile 0.922 and 1.026
  nets whose global route is over 1.5 times the routed wire: 5

The global routes follow the routed wires closely in length. They put 27%
more wire on M3 and 20% less on M5 than the detailed router, which takes
vertical wire up to M5 more often than the global router expects, and they
have a quarter to a third fewer vias. No signal uses M1 on either side.

Long global routes
------------------

Only 5 of 13,115 long nets on layout A have a global route over 1.5 times
their routed wire, 10 on layout B and 12 on layout C of run 018. Half of
those on layout B are nets that repair added (their names begin with
``net``). On layout B, ``net31132`` (from a slew buffer to a hold buffer
in the source strip) is routed in 37.9 um down the corridor between the source strip and
ROB 0's macros, while its global route goes round ROB 0 in 208 um. In the
global routes that corridor (x from 35.6 to 36.8 um, y from 20 to 40 um)
carries up to 11 wires on M3, 10 on M5 and 8 on M7 in each gcell column.
That is about all the tracks that a 0.57 um column holds on those layers
after the adjustments (11, 11 and 8). Over the attribute macros M6 is the
only horizontal layer, and over ``u_rob0.u_attr_lo`` each gcell row of M6
carries 8 wires, or 3 where a power strap runs, which again fills the
adjusted capacity (0.57 um of 0.064 um tracks, less 10%). The detailed
router finds room in the tracks that the adjustments hold back.

``ras0_data[109]`` is not such a net on these layouts. On layout A its
global route is 176.7 um against 161.4 um routed, and its estimate is 14.0%
over extraction (5.3% in the stage's own SPEF). Run 010's layout, where it was routed in 37 um, was not at
hand. Its ECO stage changed nothing, so its global route was most likely a
detour of the kind above rather than a net that the ECO rebuilt.

To see whether the set-up makes the detours, the final netlist of layout A
was routed afresh in the router with its global routes dropped, each time
with the stage's routing layers and with the estimate made as the stage
makes it. A fresh route has far more detours than the stage's incremental
ones, so it shows the effect of a setting more clearly:

.. list-table::
   :header-rows: 1

   * - Fresh global route of layout A's netlist
     - Nets over 1.5 times routed
     - Estimate within 10%
   * - Flow's layer adjustments
     - 223
     - 50.0%
   * - No adjustment on any layer
     - 174
     - 50.7%
   * - No adjustment on M5 to M7
     - 211
     - 49.8%
   * - Flow's adjustments, routed without timing
     - 231
     - 50.4%

Taking every adjustment away leaves most detours in place, and no setting
moves the estimate by more than a point. The detours come from the demand on
the corridor beside ROB 0 and on M6 over the attribute macros, not from the
adjustments or the timing weights. The notch and the V4 keep-outs at the
macro pins were not tried: the keep-outs are added only for detailed
routing, and ``net31132`` runs nowhere near the notch. The flow's global
route set-up was therefore left as it is. Mending every detour would move 5
to 12 nets of about 13,000, or 0.1% of the figure.

What limits the estimate
------------------------

The estimate from the global routes lies 6.5% over extraction at the
median, and no less where the global route matches the routed wire. Of the
9,988 long nets whose global route is within 5% of the routed length, 50.6%
lie within 10%, with a median of 1.069. Three more measurements on layout A
show where the error comes from:

.. list-table::
   :header-rows: 1

   * - Estimate against extraction, long nets of layout A
     - Within 10%
     - Median
   * - The router's estimate from the global routes (judged)
     - 53.2%
     - 1.065
   * - The router's estimate from the routed wires, snapped to the gcell
       grid and read in as global routes
     - 48.1%
     - 1.099
   * - The router's own extraction of the routed layout, same rules
     - 70.5%
     - 1.079
   * - Per-layer and via capacitance fitted to the routed wires, on the
       routed lengths
     - 45.2%
     - 1.004

The second row was estimated in a session on ``route_global.odb``, where
the stage's own global routes give 53.5%. The router's estimate aims at the
router's own extraction, which reads 7.9% over OpenROAD's extraction of the
same wires at the median (the 10th and 90th percentiles are 1.015 and
1.134). Even exact wires do not bring the
router's estimate closer, so the global routes are not what limits it. A
per-layer estimate cannot follow each net's neighbours and stays under 50%
even on the routed lengths.

The worst nets have wire where the estimate expects neighbours and extraction
finds none:

.. list-table::
   :header-rows: 1

   * - Long nets of layout A
     - Nets
     - Within 10%
     - Median
   * - Over 5 um of M2 to M4 in the 0.23 to 0.28 um gaps between raster
       slices (raster outputs such as ``ras4_data[123]``)
     - 13
     - 15.4%
     - 1.40
   * - Over 5 um of M2 to M4 in the pin channels between attribute macros
     - 735
     - 36.1%
     - 1.127
   * - Clock nets
     - 1,183
     - 30.3%
     - 1.142
   * - All other long nets
     - 11,184
     - 56.8%
     - 1.052

``ras4_data[123]`` is routed in 37 um of M3 down the gap between the
macros of ROB 4 and ROB 5, where extraction gives 2.78 fF with hardly any
wire beside it. The gap is narrower than a gcell, so its global route runs on M5
over the macros and the estimate gives 6.19 fF (+123%).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, layout A
     - Before (run 012's check)
     - This run
   * - Estimate judged
     - The global route stage's SPEF
     - From the global routes of ``prx.final.odb``
   * - Long nets in both files
     - 13,115
     - 13,115
   * - Within 10% of extraction
     - 55.10%
     - 53.20%
   * - Median ratio, 10th and 90th percentile
     - 1.056, 0.906, 1.222
     - 1.065, 0.915, 1.232

The stage's own SPEF, written in the same session as its last incremental
route, is 1.9 points better than the estimate made again from the saved
routes. The two agree within 10% on 99.6% of the nets and differ only in
capacitance, so the router's estimate depends on state that the saved
routes do not carry. The stage timed with its own estimate. What that state
is was not found: an empty incremental route and a timing update before the
estimate left the new session's figure unchanged. The check reports both,
and judges the one made from the final database, because only that one is
sure to hold the routed netlist. On layout C of run 018, whose ECO added
hold buffers, the stage's SPEF lacks 35 of the long nets.

The requirement is not met. The best figure of this run is 53.2% (55.1% for
the stage's own SPEF) against 95%.

Not checked
-----------

The fresh-route trials were not routed in detail, so their figures compare
fresh global routes with the wires that followed the stage's routes. No
change was carried through a whole layout run, and no sign-off ran.
