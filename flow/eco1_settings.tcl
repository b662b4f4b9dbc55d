# Sagamore-PRX release ECO settings

# hold margin at the fast corner, in both modes, and the setup margin that
# hold repair keeps at the slow corner (ps)
set eco_hold_margin 10.0
set eco_setup_margin 25.0

# Hold repair aims this far past the margin, for the wires that the router
# gives the new buffers. Aimed at the margin alone, two endpoints read
# 9.9 ps once routed and extracted (ps).
set eco_hold_beyond 0.5

# hold uncertainty of the SRAM clock pins, the clocks' own (ps)
set eco_clock_hold_uncertainty 8.0

# Output drivers
# INVx4 is the least inverter whose output transition rises no faster with
# load than the port buffer's at the slow corner (2.18 ps/fF against 2.73
# for BUFx4, at 40 ps input slew and 10 fF). With INVx4, outputs whose
# routes wind past the SRAM columns reached 108 to 124 ps at the pin, so the
# drivers take INVx6, whose input adds 1.1 fF to the register's output.
# Synthesis maps the output inverters to INVx1 or INVx2, and the choice moves
# with the netlist, so each size below INVx4 takes INVx6 of its own Vt.
set eco_output_sizes {
  INVx1_ASAP7_75t_SL INVx6_ASAP7_75t_SL
  INVx2_ASAP7_75t_SL INVx6_ASAP7_75t_SL
  INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
  INVx1_ASAP7_75t_L INVx6_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx6_ASAP7_75t_L
  INVx3_ASAP7_75t_L INVx6_ASAP7_75t_L
}
set eco_output_drivers {BUFx4_ASAP7_75t_L INVx4_ASAP7_75t_SL}

# An output whose sized driver lies further than this from its pin gets a
# port buffer at the pin (um)
set eco_port_distance 80.0

# An output's port buffer that moves to its pin leaves its driver to drive
# the wire that the buffer drove; the driver takes twice its drive, which
# gives ras1_valid 36 ps and ras0_valid 47 ps of setup back on the moved
# layout's extraction.
set eco_far_driver_sizes {
  AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
  AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
  NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
  NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
  BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
  INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
}

# A constant output whose edge at the pin is slower than this is routed
# again (ps), and its buffer takes the size below. The ECO times the port
# without the specification's load, which the output check adds: there
# ras0_side[27] read 96.3 ps, and 159.6 ps in the check, through 31.8 fF of
# wire round the SRAM columns (run 044). The next constant output reads
# 42.3 ps.
set eco_output_transition 60.0
set eco_detour_buffer BUFx8_ASAP7_75t_L

# Hold cells moved off a path that a func path shares: each cell, and the
# input pin that it moves to. hold32172 (HB1xp67), which the flow's routed
# ECO adds, pads the shift-mode path from the register port's write data
# register u_regs.hold_wdata[25] (rclk) to four map entry flops of u_own
# (gclk) after the NAND _097695_, where the func path from the reset select
# joins it, and so delays that func path by 65 ps at SS. At the NAND's
# input A, from the write data register alone, it delays only the path that
# needs it.
set eco_hold_moves {hold32172 _097695_/A}
