../../rtl/prx.sv
../../rtl/prx_src.sv
../../rtl/prx_own.sv
../../rtl/prx_hub.sv
../../rtl/prx_xbar.sv
../../rtl/prx_rob.sv
../../rtl/prx_window.sv
../../rtl/prx_regs.sv
../../rtl/prx_clock_gate.sv
../../rtl/prx_sync.sv
../../rtl/prx_reset_sync.sv
../../rtl/prx_sram_128x64.sv
../../sim/ICGx1_ASAP7_75t_L.sv
../../sim/INVx1_ASAP7_75t_L.sv
../../sim/AO22x1_ASAP7_75t_L.sv
../../sim/fakeregfile_128x64.sv
../../tests/unit/front_flow_tb.sv
