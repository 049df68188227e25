{
  "top": "igloo_tbm",
  "files": [
    "rtl/tbm_clock_gate.sv",
    "rtl/tbm_clock_mux.sv",
    "rtl/tbm_delay_cell.sv",
    "rtl/tbm_sync_2ff.sv",
    "rtl/tbm_reset_sync.sv",
    "rtl/tbm_sram_2p128x64.sv",
    "rtl/tbm_sram_1p256x32.sv",
    "rtl/tbm_bank_map.sv",
    "rtl/tbm_read_xbar.sv",
    "rtl/tbm_hazard.sv",
    "rtl/tbm_depth_lane.sv",
    "rtl/tbm_blend_terms.sv",
    "rtl/tbm_blend_lane.sv",
    "rtl/tbm_color_lane.sv",
    "rtl/tbm_write_xbar.sv",
    "rtl/tbm_resolve.sv",
    "rtl/tbm_slice_ctrl.sv",
    "rtl/tbm_slice.sv",
    "rtl/tbm_quad_ingress.sv",
    "rtl/tbm_distributor.sv",
    "rtl/tbm_cmd.sv",
    "rtl/tbm_stage.sv",
    "rtl/tbm_axi_master.sv",
    "rtl/tbm_ring_head.sv",
    "rtl/tbm_core_regs.sv",
    "rtl/tbm_clock_ctrl.sv",
    "rtl/igloo_tbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "igloo_tbm_tb",
    "files": [
      "model/tbm_ref_pkg.sv",
      "tb/tbm_bench_pkg.sv",
      "tb/tbm_axi_memory.sv",
      "tb/tbm_ring_master.sv",
      "tb/igloo_tbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fill",
      "+test=workload",
      "+test=resolve",
      "+test=same_sample",
      "+test=stencil",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=ordering",
      "+test=shift",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbm_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "tbm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/igloo_tbm/config.mk",
    "sdc": [
      "constraints/igloo_tbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
