{
  "top": "lpm_pipeline",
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
    "rtl/lpm_pipeline.sv"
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
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_sync_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_ring_sync_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_core_sync_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lpm_pipeline_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "tb/lpm_pipeline_model_pkg.sv",
      "tb/lpm_pipeline_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=ecc",
      "+test=saturate",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=ring_reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpm_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_pipeline/setup.tcl",
    "sdc": [
      "constraints/lpm_pipeline_func.sdc"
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