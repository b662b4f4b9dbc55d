{
  "top": "prx",
  "files": [
    "build/1500/src/rtl/prx_clock_gate.sv",
    "build/1500/src/rtl/prx_sync.sv",
    "build/1500/src/rtl/prx_reset_sync.sv",
    "build/1500/src/rtl/prx_sram_128x64.sv",
    "build/1500/src/rtl/prx_src.sv",
    "build/1500/src/rtl/prx_own.sv",
    "build/1500/src/rtl/prx_hub.sv",
    "build/1500/src/rtl/prx_xbar.sv",
    "build/1500/src/rtl/prx_rob.sv",
    "build/1500/src/rtl/prx_window.sv",
    "build/1500/src/rtl/prx_regs.sv",
    "build/1500/src/rtl/prx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "gclk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "grst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "prx_tb",
    "files": ["build/1500/src/tb/prx_model.sv", "build/1500/src/tb/prx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=inorder", "+test=multicast", "+test=wrap",
                 "+test=grst +scan_capture +verilator+rand+reset+1",
                 "+test=rrst +reset_order=grst_first +verilator+rand+reset+2 +verilator+seed+11",
                 "+test=registers", "+test=tokens",
                 "+test=far_ahead", "+test=credits +credit_status", "+test=disable",
                 "+test=read_reset +reset_order=rrst_first +verilator+rand+reset+2 +verilator+seed+12"]
  },
  "spec": "doc/interface.rst",
  "model": "build/1500/src/tb/prx_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pnr_1500.toml", "sdc": ["constraints/prx_1500_func.sdc"]},
  "goal": {"figure": "bench_primitives_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
