Release 1.3: the credit status ECO on release 1.2's layout
==========================================================

Release 1.3 adds ``CREDIT_STATUS`` to the 1.5 GHz grade in metal and vias
alone, on release 1.2's routed database (DEF MD5 ``8cd7789dc295``), with the
grade's spare cells. ``make eco1-1500`` built it on 2026-12-21 from the
content of commit 9b1232c, into ``build/1500/eco1``: the layout stages took
12 s (connections), 36 s (routing) and 6 s (splice and write) on 8 threads,
and the GDS merge 4 minutes. A second make call found every stage up to
date. The layout's DEF has MD5 ``fdf5f2dc059c``.

How the patch was built
-----------------------

The patched RTL reads each ROB slice's registered credit check into word 7
of the register port's read mux. Its synthesis with the grade's settings
(70,549 instances, against 70,582 for release 1.2) is the reference of the
equivalence check. The difference is stated on release 1.2's nets in
``eco/prx_credit_patch.sv``, whose ports ``eco/credit_ports.tsv`` places on
release 1.2's pins, and synthesized with every master barred but the spare
masters without the flop. The decode of word 7 reuses three nets that
release 1.2 already has (``hold_addr[4:3]`` zero with ``[2:0]`` at 7,
``[7:4]`` zero and ``[9:8]`` zero), found by simulating the netlist with
random register values and matching each net against the decode. The
credit flops of release 1.2 have only QN, which carries ``NO_CREDIT``
itself, so a tap needs no inverter.

The first patch joined each response bit behind the response register's
load, at its data pin, with one NOR2 for word 7. It read -168.8 ps at SS
once routed and extracted. The load arrives late, and the NOR2 drove nine
loads over 94 um with a 320 ps edge. The taps also loaded the credit flops
directly, and raster 3's own paths through that flop fell from 139.1 to
-1.8 ps. The patch now joins the read data term of each bit, ahead of the
load, each tap leaves its flop through a spare BUFx2 beside it and again
halfway where more than 100 um remain, no patch net drives more than three
pins, and synthesis is given the arrivals of ``eco/prx_credit_patch.sdc``.
There the word 7 decode stands at 480 ps against its 263 ps in release 1.2,
for the wire that it must cross, so that synthesis keeps it one gate from
the outputs and copies it three times. The assignment weighs the read data
bits by their release 1.2 slack.

Bit 7's read data net has 0.3 um of wire on M6 in release 1.2, so routing
it again would change that mask. The connection script refuses to take up
any wire on M6 to M9, and bit 7 joins at the response register's data pin,
behind the load, where the net runs on M2 to M5. Bit 3's read data is the
AND of two nets in release 1.2, so its first factor moves into the patch
and its pin on the AO32 goes to the nearest spare tie-high net.

.. list-table:: Patch gates by master (``build/1500/eco1/patch/masters.rpt``) and spares used
   :header-rows: 1

   * - Master
     - Patch gates
     - Tap buffers
     - Spares left
   * - NAND2x1
     - 15
     - 0
     - 135
   * - NOR2x1
     - 5
     - 0
     - 145
   * - INVx1
     - 10
     - 0
     - 140
   * - AOI22x1
     - 1
     - 0
     - 74
   * - BUFx2
     - 0
     - 11
     - 64
   * - OAI22x1, XOR2x1, DFFHQNx1
     - 0
     - 0
     - 75 each

The register block holds one column of five spare groups (G45, G51, G57,
G63 and G69 at x = 99 um), and the patch also takes gates from the column
17.9 um west (G50, G56, G62 and G68). The eleven tap buffers lie in the
groups beside the ROB slices and on the way north. The assignment was
written before routing:

.. list-table:: Spare assignment, from ``build/1500/eco1/patch/assignment.tsv`` (written by ``flow/eco_assign.py``)
   :header-rows: 1

   * - Gate
     - Master
     - Spare
     - Group
     - x, y (um)
     - Farthest pin (um)
     - Pins
   * - _34_
     - NAND2x1
     - spare_nand2_102
     - G51
     - 99.468, 135.540
     - 45.5
     - ``Y=eco_credit_11`` ``A=eco_credit_tap1_1`` ``B=eco_credit_10``
   * - _23_
     - NAND2x1
     - spare_nand2_103
     - G51
     - 100.332, 135.810
     - 35.4
     - ``Y=eco_credit_01`` ``A=_027940_`` ``B=_042706_``
   * - _48_
     - INVx1
     - spare_inv_112
     - G56
     - 83.646, 153.090
     - 172.5
     - ``Y=eco_credit_19`` ``A=eco_credit_tap7_2``
   * - _50_
     - INVx1
     - spare_inv_113
     - G56
     - 83.808, 153.090
     - 32.8
     - ``Y=eco_credit_21`` ``A=_068207_``
   * - _52_
     - NAND2x1
     - spare_nand2_112
     - G56
     - 80.892, 152.820
     - 36.0
     - ``Y=eco_credit_read_new_7`` ``A=eco_credit_21`` ``B=eco_credit_22``
   * - _51_
     - NAND2x1
     - spare_nand2_113
     - G56
     - 81.216, 152.820
     - 38.1
     - ``Y=eco_credit_22`` ``A=eco_credit_20`` ``B=eco_credit_02``
   * - _49_
     - NOR2x1
     - spare_nor2_113
     - G56
     - 83.214, 152.820
     - 29.2
     - ``Y=eco_credit_20`` ``A=net4973`` ``B=eco_credit_19``
   * - _32_
     - AOI22x1
     - spare_aoi22_57
     - G57
     - 99.252, 153.630
     - 118.7
     - ``Y=eco_credit_09`` ``A1=_068201_`` ``A2=_063867_`` ``B1=eco_credit_02`` ``B2=eco_credit_tap3_2``
   * - _39_
     - INVx1
     - spare_inv_115
     - G57
     - 101.142, 153.360
     - 17.7
     - ``Y=eco_credit_read_new_3`` ``A=eco_credit_09``
   * - _37_
     - NAND2x1
     - spare_nand2_114
     - G57
     - 99.468, 153.090
     - 70.0
     - ``Y=eco_credit_13`` ``A=eco_credit_tap2_1`` ``B=eco_credit_10``
   * - _46_
     - NAND2x1
     - spare_nand2_115
     - G57
     - 99.792, 152.820
     - 92.0
     - ``Y=eco_credit_18`` ``A=eco_credit_tap6_1`` ``B=eco_credit_10``
   * - _24_
     - NOR2x1
     - spare_nor2_114
     - G57
     - 100.224, 153.630
     - 51.9
     - ``Y=eco_credit_02`` ``A=eco_credit_01`` ``B=_049862_``
   * - _33_
     - NOR2x1
     - spare_nor2_115
     - G57
     - 100.818, 153.360
     - 19.2
     - ``Y=eco_credit_10`` ``A=eco_credit_01`` ``B=_049862_``
   * - _27_
     - NAND2x1
     - spare_nand2_122
     - G61
     - 63.828, 170.910
     - 99.5
     - ``Y=eco_credit_05`` ``A=eco_credit_tap5_1`` ``B=eco_credit_04``
   * - _29_
     - NAND2x1
     - spare_nand2_123
     - G61
     - 64.152, 170.910
     - 92.1
     - ``Y=eco_credit_07`` ``A=eco_credit_04`` ``B=eco_credit_tap0_1``
   * - _28_
     - INVx1
     - spare_inv_124
     - G62
     - 83.160, 171.180
     - 17.3
     - ``Y=eco_credit_06`` ``A=_069219_``
   * - _43_
     - INVx1
     - spare_inv_125
     - G62
     - 83.322, 171.180
     - 19.8
     - ``Y=eco_credit_16`` ``A=_069270_``
   * - _44_
     - NAND2x1
     - spare_nand2_124
     - G62
     - 81.378, 170.640
     - 22.2
     - ``Y=eco_credit_read_new_5`` ``A=eco_credit_16`` ``B=eco_credit_05``
   * - _30_
     - NAND2x1
     - spare_nand2_125
     - G62
     - 81.702, 170.640
     - 18.2
     - ``Y=eco_credit_read_new_0`` ``A=eco_credit_06`` ``B=eco_credit_07``
   * - _31_
     - INVx1
     - spare_inv_126
     - G63
     - 101.034, 171.180
     - 4.1
     - ``Y=eco_credit_08`` ``A=_069261_``
   * - _36_
     - INVx1
     - spare_inv_127
     - G63
     - 101.196, 171.180
     - 6.0
     - ``Y=eco_credit_12`` ``A=_069264_``
   * - _35_
     - NAND2x1
     - spare_nand2_126
     - G63
     - 99.414, 170.910
     - 35.4
     - ``Y=eco_credit_read_new_1`` ``A=eco_credit_08`` ``B=eco_credit_11``
   * - _38_
     - NAND2x1
     - spare_nand2_127
     - G63
     - 99.846, 170.910
     - 18.2
     - ``Y=eco_credit_read_new_2`` ``A=eco_credit_12`` ``B=eco_credit_13``
   * - _26_
     - NOR2x1
     - spare_nor2_126
     - G63
     - 100.386, 171.180
     - 36.8
     - ``Y=eco_credit_04`` ``A=eco_credit_01`` ``B=_049862_``
   * - _53_
     - INVx1
     - spare_inv_137
     - G68
     - 83.106, 189.000
     - 25.5
     - ``Y=eco_credit_read_new_8`` ``A=eco_credit_03``
   * - _41_
     - NAND2x1
     - spare_nand2_137
     - G68
     - 82.026, 189.000
     - 168.1
     - ``Y=eco_credit_15`` ``A=eco_credit_tap4_2`` ``B=eco_credit_04``
   * - _25_
     - NOR2x1
     - spare_nor2_137
     - G68
     - 83.430, 188.730
     - 51.9
     - ``Y=eco_credit_03`` ``A=eco_credit_02`` ``B=_069276_``
   * - _40_
     - INVx1
     - spare_inv_138
     - G69
     - 101.088, 188.730
     - 14.1
     - ``Y=eco_credit_14`` ``A=_069267_``
   * - _45_
     - INVx1
     - spare_inv_139
     - G69
     - 101.736, 189.000
     - 12.9
     - ``Y=eco_credit_17`` ``A=_069273_``
   * - _42_
     - NAND2x1
     - spare_nand2_138
     - G69
     - 99.468, 188.730
     - 17.7
     - ``Y=eco_credit_read_new_4`` ``A=eco_credit_14`` ``B=eco_credit_15``
   * - _47_
     - NAND2x1
     - spare_nand2_139
     - G69
     - 100.116, 188.460
     - 36.0
     - ``Y=eco_credit_read_new_6`` ``A=eco_credit_17`` ``B=eco_credit_18``
   * - repeat_3_1
     - BUFx2
     - spare_buf_15
     - G15
     - 136.890, 63.990
     - 36.0
     - ``A=_019898_`` ``Y=eco_credit_tap3_1``
   * - repeat_6_1
     - BUFx2
     - spare_buf_24
     - G24
     - 119.286, 82.080
     - 90.2
     - ``A=_019904_`` ``Y=eco_credit_tap6_1``
   * - repeat_4_1
     - BUFx2
     - spare_buf_25
     - G25
     - 137.214, 82.080
     - 89.3
     - ``A=_019868_`` ``Y=eco_credit_tap4_1``
   * - repeat_7_1
     - BUFx2
     - spare_buf_27
     - G27
     - 172.584, 81.810
     - 36.1
     - ``A=_019886_`` ``Y=eco_credit_tap7_1``
   * - repeat_5_1
     - BUFx2
     - spare_buf_33
     - G33
     - 83.538, 99.900
     - 90.7
     - ``A=_019832_`` ``Y=eco_credit_tap5_1``
   * - repeat_1_1
     - BUFx2
     - spare_buf_34
     - G34
     - 101.466, 99.630
     - 37.9
     - ``A=_019874_`` ``Y=eco_credit_tap1_1``
   * - repeat_2_1
     - BUFx2
     - spare_buf_35
     - G35
     - 118.962, 100.170
     - 72.4
     - ``A=_019892_`` ``Y=eco_credit_tap2_1``
   * - repeat_3_2
     - BUFx2
     - spare_buf_36
     - G36
     - 136.998, 99.900
     - 91.5
     - ``A=eco_credit_tap3_1`` ``Y=eco_credit_tap3_2``
   * - repeat_7_2
     - BUFx2
     - spare_buf_37
     - G37
     - 154.818, 100.170
     - 124.1
     - ``A=eco_credit_tap7_1`` ``Y=eco_credit_tap7_2``
   * - repeat_0_1
     - BUFx2
     - spare_buf_45
     - G45
     - 101.304, 117.450
     - 90.6
     - ``A=_019880_`` ``Y=eco_credit_tap0_1``
   * - repeat_4_2
     - BUFx2
     - spare_buf_51
     - G51
     - 101.412, 135.540
     - 89.3
     - ``A=eco_credit_tap4_1`` ``Y=eco_credit_tap4_2``

Routing
-------

The connections freed 42 spares from their tie cells and made 42 new nets.
77 nets were routed again: the 42 new nets, the 10 read data nets that lost
their pin on the response register's AO32 or AO221 (or, for bit 7, its data
pin), and the 25 spare tie nets that lost a pin. 12 nets that only gained a
pin (the eight credit flops' outputs, three decode nets and the hold
enable ``net4973``) kept their wire and were extended. Every other net,
105,960 in all, was held as special wiring in the routing session. The
router finished with 0 violations after eight passes (26, 14, 10, 9, 9, 3,
0, 0), in 30 s, on M2 to M5 with every VIA12 inside its pin. The wire of the
changed nets, old and new, came to 1,890 um: M2 166, M3 266, M4 575 and M5
882 um, and none on M1 or M6 and above. The splice of that wiring into the
connected layout has no open or dead end (``check_wiring``: 0 faults).

Timing
------

``make eco1-1500-timing`` extracts both layouts with OpenROAD and times
them in the router under the layout constraints, the SRAM clock pins with
the clocks' own hold uncertainty, as for release 1.1's ECO. The placement
estimate of the connected layout covers every net, so only its rows of the
new nets compare.

.. list-table:: Worst slack, release 1.2 and release 1.3 (extracted)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS
     - +32.5 ps
     - +32.5 ps (the same path, outside the patch)
   * - Worst path through the patch at SS
     - -
     - +33.7 ps (bit 5, read data to the response register)
   * - Hold at FF
     - +10.5 ps
     - +10.5 ps
   * - Endpoints under 10 ps of hold
     - 0
     - 0
   * - Slew limit misses at SS (the router's count)
     - 2
     - 2

.. list-table:: The new paths: slack through each net by the placement estimate before routing and by extraction after (SS setup, FF hold, ps)
   :header-rows: 1

   * - Net
     - Carries
     - Setup before
     - Setup after
     - Hold after
     - Slew after
     - Length (um)
     - Layers (um)
   * - ``eco_credit_tap0_1``
     - tap of raster 0, after buffer 1
     - 299.7
     - 299.3
     - 113.2
     - 132.8
     - 92.3
     - M2 2.4, M3 4.0, M4 36.1, M5 49.8
   * - ``eco_credit_tap1_1``
     - tap of raster 1, after buffer 1
     - 344.2
     - 334.8
     - 82.2
     - 73.2
     - 41.1
     - M2 0.2, M3 0.2, M4 5.0, M5 35.8
   * - ``eco_credit_tap2_1``
     - tap of raster 2, after buffer 1
     - 333.0
     - 329.5
     - 89.9
     - 117.7
     - 77.1
     - M2 1.1, M3 7.1, M4 21.8, M5 47.1
   * - ``eco_credit_tap3_1``
     - tap of raster 3, after buffer 1
     - 270.7
     - 259.3
     - 115.6
     - 51.4
     - 36.2
     - M2 0.1, M3 0.3, M4 0.3, M5 35.5
   * - ``eco_credit_tap3_2``
     - tap of raster 3, after buffer 2
     - 270.7
     - 259.3
     - 115.6
     - 166.8
     - 97.9
     - M2 0.3, M3 7.6, M4 38.1, M5 52.0
   * - ``eco_credit_tap4_1``
     - tap of raster 4, after buffer 1
     - 225.9
     - 206.3
     - 153.5
     - 145.4
     - 90.5
     - M2 1.5, M3 2.7, M4 35.7, M5 50.6
   * - ``eco_credit_tap4_2``
     - tap of raster 4, after buffer 2
     - 225.9
     - 206.3
     - 153.5
     - 105.2
     - 75.4
     - M2 0.8, M3 4.2, M4 20.6, M5 49.8
   * - ``eco_credit_tap5_1``
     - tap of raster 5, after buffer 1
     - 275.6
     - 258.8
     - 135.5
     - 128.3
     - 93.1
     - M2 4.2, M3 1.6, M4 16.2, M5 71.1
   * - ``eco_credit_tap6_1``
     - tap of raster 6, after buffer 1
     - 280.8
     - 297.7
     - 104.5
     - 126.4
     - 96.4
     - M2 6.0, M3 0.3, M4 15.0, M5 75.2
   * - ``eco_credit_tap7_1``
     - tap of raster 7, after buffer 1
     - 198.2
     - 195.5
     - 151.7
     - 45.7
     - 36.5
     - M2 1.1, M3 0.3, M4 16.9, M5 18.3
   * - ``eco_credit_tap7_2``
     - tap of raster 7, after buffer 2
     - 198.2
     - 195.5
     - 151.7
     - 223.6
     - 137.4
     - M2 1.1, M3 2.5, M4 70.8, M5 62.9
   * - ``_049862_``
     - decode of word 7, low bits (gains three loads)
     - 132.7
     - 100.8
     - 70.0
     - 155.5
     - 48.0
     - M2 7.7, M3 19.0, M4 8.9, M5 12.3
   * - ``_042706_``
     - decode of hold_addr[7:4] (gains a load)
     - 60.3
     - 56.7
     - 54.4
     - 77.2
     - 14.4
     - M2 2.1, M3 10.7, M4 1.6
   * - ``_027940_``
     - decode of hold_addr[9:8] (gains a load)
     - 72.9
     - 68.4
     - 49.5
     - 33.0
     - 10.4
     - M2 1.9, M3 8.5
   * - ``eco_credit_01``
     - hold_addr[9:4] is not 0
     - 176.9
     - 146.2
     - 96.2
     - 124.5
     - 36.6
     - M2 0.2, M3 10.1, M4 0.9, M5 25.4
   * - ``eco_credit_02``
     - word 7, first copy
     - 160.0
     - 147.3
     - 102.4
     - 170.1
     - 59.5
     - M2 1.2, M3 0.7, M4 20.6, M5 37.0
   * - ``eco_credit_04``
     - word 7, second copy
     - 132.7
     - 100.8
     - 132.4
     - 201.3
     - 59.3
     - M2 7.5, M3 2.1, M4 30.3, M5 19.3
   * - ``eco_credit_10``
     - word 7, third copy
     - 176.3
     - 182.8
     - 96.2
     - 109.0
     - 19.7
     - M2 0.4, M3 4.3, M4 1.4, M5 13.6
   * - ``net4973``
     - response register holds (gains a load)
     - 27.7
     - 43.5
     - 53.1
     - 100.5
     - 73.0
     - M2 8.4, M3 33.1, M4 18.2, M5 13.2
   * - ``eco_credit_read_new_0``
     - read data bit 0 with CREDIT_STATUS
     - 5.3
     - 43.2
     - 92.5
     - 62.3
     - 18.6
     - M2 2.2, M3 1.5, M4 14.8, M5 0.1
   * - ``eco_credit_read_new_1``
     - read data bit 1 with CREDIT_STATUS
     - 99.9
     - 95.8
     - 82.2
     - 31.6
     - 2.9
     - M2 0.2, M3 1.9, M4 0.8
   * - ``eco_credit_read_new_2``
     - read data bit 2 with CREDIT_STATUS
     - 99.9
     - 106.6
     - 83.5
     - 30.7
     - 5.1
     - M2 0.5, M3 4.6
   * - ``eco_credit_read_new_3``
     - read data bit 3 with CREDIT_STATUS
     - 127.0
     - 138.7
     - 47.8
     - 42.6
     - 17.5
     - M2 0.0, M3 15.5, M4 2.0
   * - ``eco_credit_read_new_4``
     - read data bit 4 with CREDIT_STATUS
     - 50.7
     - 65.3
     - 92.3
     - 54.5
     - 12.8
     - M2 0.1, M3 4.8, M4 0.1, M5 7.9
   * - ``eco_credit_read_new_5``
     - read data bit 5 with CREDIT_STATUS
     - 25.6
     - 33.7
     - 105.9
     - 84.3
     - 24.6
     - M2 0.9, M3 0.2, M4 17.0, M5 6.5
   * - ``eco_credit_read_new_6``
     - read data bit 6 with CREDIT_STATUS
     - 72.3
     - 87.6
     - 86.5
     - 41.0
     - 10.7
     - M2 0.5, M3 0.2, M4 0.1, M5 10.0
   * - ``eco_credit_read_new_7``
     - next value of response bit 7
     - 27.7
     - 43.5
     - 71.1
     - 92.8
     - 36.9
     - M2 0.1, M3 0.5, M4 17.1, M5 19.2
   * - ``eco_credit_read_new_8``
     - read data bit 8 with CREDIT_STATUS
     - 57.3
     - 37.6
     - 107.1
     - 88.1
     - 30.1
     - M2 4.0, M3 7.0, M4 13.3, M5 5.7

The taps reach the register block with 195 ps or more to spare. The late
paths come from the held address through the word 7 decode: the worst,
into bit 5, is the decode's OR3 at 260 ps, a copy of the word 7 NOR2, the
tap's NAND2 and the bit's NAND2, then the AO32 of release 1.2. No hold or
slew repair was needed.

Masks
-----

``make eco1-1500-masks`` merges M1 (GDS 19/0) of both layouts, cells
included, and takes their XOR. Release 1.3 has 984,159 merged M1 polygons,
as release 1.2 has, and the XOR is empty. The same script on release 1.1's
GDS against release 1.2's finds 1,256,762 polygons that differ, as it must.

A sign-off probe of the frozen check on an earlier routing of this ECO,
``--only frozen``, passed base layers, ports, pins, pin order, outline and
the layers M6 to M9 and V5 to V8, and failed M1 with 62 changes, each a
new VIA12 on a spare's pin (``_019832_ (VIA12 new at 99.765 117.801)`` and
61 more). A VIA12's M1 enclosure is 18 by 22 nm, the width of a pin's
upright bar, and the router keeps it inside the pin, so the M1 mask does
not change. The check compares via instances, so no ECO that connects a
spare's pin can pass it, and the item stands in the pending list with the
mask comparison in its place.

Pictures
--------

.. image:: prx_1500_eco1_routed.png
   :width: 49%

.. image:: prx_1500_eco1_release_nets.png
   :width: 49%

Left, release 1.3 with only the changed nets drawn; right, release 1.2 with
the same nets as they were. The taps run north along the notch from the ROB
slices in the south arm to the register block.

What was not run here
---------------------

The whole sign-off, the views and the project's checks of release 1.3 are
in run 039. Timing in this record is the router's, not sign-off's.
