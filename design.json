{
  "top": "copepodin_cal",
  "files": [
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_leaf_gate.sv",
    "rtl/cal_clock_mux.sv",
    "rtl/cal_clock_divider.sv",
    "rtl/cal_clock_ctrl.sv",
    "rtl/cal_cfg_regs.sv",
    "rtl/cal_pilot_sched.sv",
    "rtl/cal_capture_ram.sv",
    "rtl/cal_capture.sv",
    "rtl/cal_twiddle_ram.sv",
    "rtl/cal_corr_lane.sv",
    "rtl/cal_corr_ctrl.sv",
    "rtl/cal_cordic.sv",
    "rtl/cal_response_ram.sv",
    "rtl/cal_solver.sv",
    "rtl/cal_coef_ram.sv",
    "rtl/cal_coef_stream.sv",
    "rtl/copepodin_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pll_a", "period_ns": 0.904224, "target_ns": 0.904224},
    {"port": "clk_pll_b", "period_ns": 1.356336, "target_ns": 1.356336},
    {"port": "clk_smp_a", "period_ns": 2.034505, "target_ns": 2.034505},
    {"port": "clk_smp_b", "period_ns": 4.069010, "target_ns": 4.069010},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_smp_n", "active": "low", "sync": false}],
  "bench": {
    "top": "copepodin_cal_tb",
    "files": ["tb/copepodin_cal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=resets +seed=1",
      "+test=timeout",
      "+test=gaps",
      "+test=wrap",
      "+test=backpressure",
      "+test=events",
      "+test=longest",
      "+test=stalls +pass=0",
      "+test=stalls +pass=1",
      "+test=crossings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/copepodin_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func_A.sdc"]},
  "goal": {"figure": "bench_max_round_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
