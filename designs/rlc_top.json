{
  "top": "rlc_top",
  "files": [
    "rtl/common/rlc_config_pkg.sv",
    "rtl/common/rlc_clock_gate.sv",
    "rtl/common/rlc_regfile_128x64.sv",
    "rtl/common/rlc_reset_pipe.sv",
    "rtl/common/rlc_reset_sync.sv",
    "rtl/common/rlc_sram_128x64.sv",
    "rtl/common/rlc_sram_256x128.sv",
    "rtl/common/rlc_sync.sv",
    "rtl/bank/rlc_bank.sv",
    "rtl/bank/rlc_bank_buffer.sv",
    "rtl/bank/rlc_bank_credits.sv",
    "rtl/bank/rlc_bank_data_path.sv",
    "rtl/bank/rlc_bank_invalidation.sv",
    "rtl/bank/rlc_bank_issue.sv",
    "rtl/bank/rlc_bank_miss_sender.sv",
    "rtl/bank/rlc_bank_pending_fills.sv",
    "rtl/bank/rlc_bank_tag_pipeline.sv",
    "rtl/bank/rlc_bank_target_store.sv",
    "rtl/top/rlc_ack_merge.sv",
    "rtl/top/rlc_bank_hash.sv",
    "rtl/top/rlc_bank_queue.sv",
    "rtl/top/rlc_client_port.sv",
    "rtl/top/rlc_client_response.sv",
    "rtl/top/rlc_config_regs.sv",
    "rtl/top/rlc_credit_counter.sv",
    "rtl/top/rlc_credit_return.sv",
    "rtl/top/rlc_fifo.sv",
    "rtl/top/rlc_fill_buffer.sv",
    "rtl/top/rlc_gated_register.sv",
    "rtl/top/rlc_inv_router.sv",
    "rtl/top/rlc_miss_arbiter.sv",
    "rtl/top/rlc_pool_slice.sv",
    "rtl/top/rlc_reset_tree.sv",
    "rtl/top/rlc_response_arbiter.sv",
    "rtl/top/rlc_response_midway.sv",
    "rtl/top/rlc_response_pool.sv",
    "rtl/top/rlc_ring_access.sv",
    "rtl/top/rlc_ring_slave.sv",
    "rtl/top/rlc_round_robin.sv",
    "rtl/top/rlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlc_tb",
    "files": [
      "tb/rlc_tb_pkg.sv",
      "tb/rlc_ref_model.sv",
      "tb/rlc_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full",
      "+test=inv_race",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload",
      "+test=mixed",
      "+test=replacement",
      "+test=reset_stale,fill_stall,partner_race,entries,set_overlap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rlc_ref_model.sv",
  "macros": [
    "rlc_bank",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rlc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
