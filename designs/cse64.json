{
  "top": "cse64_top",
  "files": [
    "rtl/cse_sync.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_clock_mux.sv",
    "rtl/cse_sram.sv",
    "rtl/cse_clock_ctrl.sv",
    "rtl/cse_pn_gen.sv",
    "rtl/cse_sweep_ctrl.sv",
    "rtl/cse_ingest.sv",
    "rtl/cse_broadcast.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_lane_array.sv",
    "rtl/cse_bus_stage.sv",
    "rtl/cse_store_bank.sv",
    "rtl/cse_store_channel.sv",
    "rtl/cse_store.sv",
    "rtl/cse_multiplier.sv",
    "rtl/cse_divider.sv",
    "rtl/cse_search.sv",
    "rtl/cse_interp.sv",
    "rtl/cse_angle.sv",
    "rtl/cse_amplitude.sv",
    "rtl/cse_cancel.sv",
    "rtl/cse_path_table.sv",
    "rtl/cse_path_out.sv",
    "rtl/cse_extractor.sv",
    "rtl/cse_table.sv",
    "rtl/cse_ring_bridge.sv",
    "rtl/cse_ring_node.sv",
    "rtl/cse_regs.sv",
    "rtl/cse_top.sv",
    "rtl/cse64_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cse_tb",
    "files": [
      "tb/cse_model_pkg.sv",
      "tb/cse_tb.sv"
    ],
    "inc": [
      "tb/blocks/cse64"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=func_peak",
      "+test=shift_power",
      "+test=wrap",
      "+test=edges",
      "+test=table",
      "+test=beam_delays",
      "+test=full_scale",
      "+test=requests",
      "+test=resets",
      "+test=reset_offsets",
      "+test=refinement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cse_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
