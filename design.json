{
  "top": "boaster_fmc",
  "files": ["rtl/fmc_pkg.sv", "rtl/boaster_fmc.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "d2d_tx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "d2d_rx0_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "d2d_rx1_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "d2d_rx2_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "d2d_rx3_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false},
    {"port": "d2d_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_boaster_fmc",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/fmc_reference_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_near_hit_requests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IBM Enterprise System/9000 Type 9121 system controller and memory subsystem design, section Single-TCM constraint"]}
}
