{
  "top": "dq_quant",
  "files": [
    "rtl/dq_pkg.sv",
    "rtl/dq_clock_gate.sv",
    "rtl/dq_carry_save.sv",
    "rtl/dq_sync.sv",
    "rtl/dq_reset_sync.sv",
    "rtl/dq_ring_ram.sv",
    "rtl/dq_context_ram.sv",
    "rtl/dq_lane_input.sv",
    "rtl/dq_candidate.sv",
    "rtl/dq_rate_table.sv",
    "rtl/dq_branch_cost.sv",
    "rtl/dq_square.sv",
    "rtl/dq_rate.sv",
    "rtl/dq_acs.sv",
    "rtl/dq_traceback.sv",
    "rtl/dq_engine.sv",
    "rtl/dq_config.sv",
    "rtl/dq_context.sv",
    "rtl/dq_quant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dq_quant_tb",
    "files": [
      "tb/dq_quant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_engine",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=config",
      "+test=context",
      "+test=corners",
      "+test=groups +seed=3",
      "+test=protocol",
      "+test=ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "dq_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dq_quant/config.mk",
    "sdc": [
      "constraints/dq_quant_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Anders et al., A 1.9Gb/s 358mW 16-to-256 State Reconfigurable Viterbi Accelerator in 90nm CMOS, ISSCC 2009, paper 14.2"
    ]
  }
}
