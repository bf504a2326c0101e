{
  "top": "mud_top",
  "files": [
    "rtl/kit/sky130/clock_gate.sv",
    "rtl/kit/sky130/mem_2p_512x32.sv",
    "rtl/kit/sky130/mem_1p_256x64.sv",
    "rtl/kit/sky130/mem_1p_256x48.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/memory_arbiter.sv",
    "rtl/ring_slave.sv",
    "rtl/config_crossing.sv",
    "rtl/window_sequencer.sv",
    "rtl/sample_store.sv",
    "rtl/code_store.sv",
    "rtl/despreader.sv",
    "rtl/corr_estimator.sv",
    "rtl/rsqrt_seed_table.sv",
    "rtl/pivot_unit.sv",
    "rtl/operand_file.sv",
    "rtl/mac_lane.sv",
    "rtl/solve_engine.sv",
    "rtl/soft_output.sv",
    "rtl/mud_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "mud_top_tb",
    "files": [
      "tb/mud_ring_node.sv",
      "tb/mud_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=slips",
      "+test=stress",
      "+test=backpressure",
      "+test=core_reset_odd",
      "+test=core_reset_even",
      "+test=ring_reset",
      "+test=ring",
      "+test=lookahead",
      "+test=long_stall",
      "+test=solve_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sky130.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_set",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}