{
  "top": "abe_top",
  "files": [
    "rtl/abe_pkg.sv",
    "rtl/abe_async_fifo.sv",
    "rtl/abe_bf16_mul.sv",
    "rtl/abe_bf16_round.sv",
    "rtl/abe_block_buffer.sv",
    "rtl/abe_cfg.sv",
    "rtl/abe_clock_gate.sv",
    "rtl/abe_exp2.sv",
    "rtl/abe_fifo_flush.sv",
    "rtl/abe_fp32_add.sv",
    "rtl/abe_fp32_mul.sv",
    "rtl/abe_lane.sv",
    "rtl/abe_link_rx.sv",
    "rtl/abe_link_tx.sv",
    "rtl/abe_mbist.sv",
    "rtl/abe_partial_sum.sv",
    "rtl/abe_reset_sync.sv",
    "rtl/abe_sequencer.sv",
    "rtl/abe_softmax_grad.sv",
    "rtl/abe_sram_128x64.sv",
    "rtl/abe_sram_256x256.sv",
    "rtl/abe_sram_64x256.sv",
    "rtl/abe_sync.sv",
    "rtl/abe_tile.sv",
    "rtl/abe_tile_operands.sv",
    "rtl/abe_tile_sched.sv",
    "rtl/abe_top.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/macros/fakeram7_256x256.sv",
    "rtl/macros/fakeram7_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abe_tb",
    "files": [
      "tb/abe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=resets",
      "+test=bist",
      "+test=run_errors",
      "+test=idle_errors",
      "+test=reset_state",
      "+test=error_count",
      "+test=count_core_reset",
      "+test=count_fab_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/abe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram7_128x64",
    "abe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/abe_top/config.mk",
    "sdc": [
      "constraints/abe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
