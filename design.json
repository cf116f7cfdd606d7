{
  "top": "lpm_engine",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_ring_station.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_secded_encode.sv",
    "rtl/lpm_secded_decode.sv",
    "rtl/lpm_stage.sv",
    "rtl/lpm_pipeline_registers.sv",
    "rtl/lpm_pipeline.sv",
    "rtl/lpm_sram_256x34.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_ingress.sv",
    "rtl/lpm_selector.sv",
    "rtl/lpm_dispatch.sv",
    "rtl/lpm_launch_queue.sv",
    "rtl/lpm_launch_arbiter.sv",
    "rtl/lpm_hit_counter.sv",
    "rtl/lpm_migration.sv",
    "rtl/lpm_node_arbiter.sv",
    "rtl/lpm_dispatcher_registers.sv",
    "rtl/lpm_dispatcher.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_reset_stage.sv",
    "rtl/lpm_regfile_64x64.sv",
    "rtl/lpm_reorder_slot.sv",
    "rtl/lpm_reorder.sv",
    "rtl/lpm_egress.sv",
    "rtl/lpm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "lpm_engine_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeram7_256x34.sv",
      "models/fakeram7_256x32.sv",
      "models/fakeregfile_64x64.sv",
      "tb/lpm_model_pkg.sv",
      "tb/lpm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=hot",
      "+test=latency",
      "+test=migration",
      "+test=updates",
      "+test=backpressure",
      "+test=ecc",
      "+test=core_reset",
      "+test=reset_access",
      "+test=ring_reset",
      "+test=hitcount"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "lpm_pipeline",
    "lpm_dispatcher"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_engine/setup.tcl",
    "sdc": [
      "constraints/lpm_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}