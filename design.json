{
  "top": "boaster_fmc",
  "files": [
    "rtl/fmc_pkg.sv",
    "rtl/fmc_secded.sv",
    "rtl/fmc_reset_sync.sv",
    "rtl/fmc_sync.sv",
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_metal_bit.sv",
    "rtl/fmc_tag_ram.sv",
    "rtl/fmc_swap_ram.sv",
    "rtl/fmc_feedthrough.sv",
    "rtl/fmc_reg_core.sv",
    "rtl/fmc_apb_regs.sv",
    "rtl/fmc_counters.sv",
    "rtl/fmc_tag_pipe.sv",
    "rtl/fmc_swap_buffer.sv",
    "rtl/fmc_swap_lines.sv",
    "rtl/fmc_table_init.sv",
    "rtl/fmc_swap_engine.sv",
    "rtl/fmc_async_fifo.sv",
    "rtl/fmc_clock_delay.sv",
    "rtl/fmc_far_tx.sv",
    "rtl/fmc_tx_framer.sv",
    "rtl/fmc_tx_lane.sv",
    "rtl/fmc_rx_lane.sv",
    "rtl/fmc_far_rx.sv",
    "rtl/fmc_link_flush.sv",
    "rtl/fmc_far_port.sv",
    "rtl/fmc_first_one.sv",
    "rtl/fmc_round_robin.sv",
    "rtl/fmc_issue_channel.sv",
    "rtl/fmc_fill_slots.sv",
    "rtl/fmc_line_buffer.sv",
    "rtl/fmc_mesh_ingress.sv",
    "rtl/fmc_mesh_egress.sv",
    "rtl/fmc_near_port.sv",
    "rtl/fmc_tracker.sv",
    "rtl/boaster_fmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "d2d_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d_rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d_rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d_rx2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d_rx3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "d2d_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_boaster_fmc",
    "files": [
      "tb/fmc_tb_pkg.sv",
      "views/d2d_phy.v",
      "tb/tb_mesh_agent.sv",
      "tb/tb_near_memory.sv",
      "tb/tb_far_memory.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_control_check.sv",
      "tb/tb_lane_edges.sv",
      "tb/tb_boaster_fmc.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=far +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=miss +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=swap +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=swap_cancel +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=ecc +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=apb +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=reset_core +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=reset_apb +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=reset_link +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=round_trip +release_major=1 +release_minor=3 +metal_revision=0",
      "+test=far_burst +release_major=1 +release_minor=3 +metal_revision=0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/fmc_reference_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_near_hit_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IBM Enterprise System/9000 Type 9121 system controller and memory subsystem design, section Single-TCM constraint"
    ]
  }
}
