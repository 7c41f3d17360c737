{
  "top": "citadelle_ldpc",
  "files": [
    "rtl/citadelle_pkg.sv",
    "rtl/citadelle_code_pkg.sv",
    "rtl/citadelle_cdc.sv",
    "rtl/citadelle_check_records.sv",
    "rtl/citadelle_clock_gate.sv",
    "rtl/citadelle_lane.sv",
    "rtl/citadelle_lane_group.sv",
    "rtl/citadelle_layer_fifo.sv",
    "rtl/citadelle_ldpc.sv",
    "rtl/citadelle_llr_loader.sv",
    "rtl/citadelle_output.sv",
    "rtl/citadelle_posterior.sv",
    "rtl/citadelle_registers.sv",
    "rtl/citadelle_reset_sync.sv",
    "rtl/citadelle_rotator.sv",
    "rtl/citadelle_sequencer.sv",
    "rtl/citadelle_sram.sv",
    "rtl/citadelle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "citadelle_ldpc_tb",
    "files": [
      "tb/citadelle_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=malformed",
      "+test=limits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=pattern",
      "+test=noise",
      "+test=rows",
      "+test=failures"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/citadelle_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/flow_1200.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
