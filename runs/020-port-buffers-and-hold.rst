Port buffers, constant outputs and SRAM hold
============================================

The whole run of run 015 failed ``electrical`` on 42 ports that met logic
with no buffer (``ras1_credit``, ``ras1_valid`` and 40 more) and on the
constant outputs ``ras*_side[30:24]``, whose drivers reached 344 ps of slew
against 320 ps. Its sign-off hold at FF was +2.5 ps at SRAM write-data
pins. This run is the layout of the committed flow at commit d032b5b, with
the stage margins of run 016, DEF MD5 ``299d7a1fd41b``, timed by
sign-off's ``electrical`` and ``slack`` checks.

Cause and fix
-------------

The flow had no port buffer step. Most ports met one buffer or inverter
anyway, from synthesis or from hold repair, and sign-off takes those as
port buffers. The 42 met gates: the credit inputs and valid outputs (AND
gates), ``src*_ready``, ``reg_req``, ``reg_ack``, ``scan_en`` and the scan
output gates. The placement stage now runs
``flow/port_buffers.tcl`` after scan stitching. It puts a ``BUFx4`` on
every signal port that meets anything but one buffer or inverter (1,157 on
this netlist, among them the source data inputs, which met scan flops) and
marks it dont_touch, since repair otherwise takes out buffers that it did
not place. Run 019 showed that a port's own inverter needs the same mark,
so the 1,288 such cells are now kept too.

The seven constant outputs of each raster port had one tie cell and seven
buffers. Placement pulled the buffers together at the tie, away from
their pins, and the wire to the port gave the slew. Each constant
output's buffer now gets a tie of its own, so that it is placed at its pin.

Hold at the SRAM inputs rests on the macro's typical-only view, so the
layout constraints give the macros' clock pins 18 ps of hold uncertainty
in place of the 8 ps of the registers. Repair therefore leaves 10 ps more
hold at every macro input, at no cost to setup, since the macro writes
have over 250 ps of setup slack.

Results
-------

::

  electrical   13 of 16 items passed (the three that failed are pending
               rows under which nothing fails)
  slack        45 of 45 items passed
  figures: period_ns=0.741 setup_slack_ns=0.038739 hold_slack_ns=0.001559

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (layout of run 010)
     - Run 019
     - This run
   * - Ports meeting logic
     - 42
     - 8
     - 0
   * - Worst slew, func SS
     - 344 ps
     - 262 ps
     - 274 ps (``_082194_/Y``)
   * - Setup slack, func SS
     - +61.0 ps
     - +36.5 ps
     - +38.7 ps
   * - Hold slack, func FF, worst endpoint
     - +2.5 ps
     - +2.8 ps
     - +1.6 ps
   * - Hold slack, func FF, worst SRAM input
     - +2.5 ps
     - not taken
     - +13.2 ps
   * - Hold slack, shift FF
     - +2.5 ps
     - +2.8 ps
     - +1.6 ps

The worst SRAM inputs at FF are the read address of ``u_rob1.u_attr_hi``
and ``u_rob1.u_attr_lo`` (``raddr_in[3]`` from ``u_rob1.read_slot[3]``,
+13.2 and +13.6 ps) and the write data of ``u_rob6.u_attr_lo``
(``wdata_in[24]`` and ``wdata_in[8]`` from the crossbar's raster 6 data
register, +14.5 and +15.2 ps). These figures are estimates, because the
macro has only a typical view.

The worst hold endpoint of the block is now a scan path between two
crossbar registers behind different clock gates,
``u_xbar.g_raster[7].data_q[81]`` to the scan input of
``u_xbar.g_raster[3].data_q[81]``, at +1.6 ps at FF in both modes. The flow
repairs hold with a margin of 5 ps at its own estimate, and its final
report read +2.0 ps. This margin is thin and left as it is.

The port buffers cost 1,157 cells and 118 um2 of cell area (0.5% of the
design area).
