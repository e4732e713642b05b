{
  "top": "rlc_bank",
  "files": [
    "rtl/common/rlc_clock_gate.sv",
    "rtl/common/rlc_reset_pipe.sv",
    "rtl/common/rlc_sram_128x64.sv",
    "rtl/common/rlc_sram_256x128.sv",
    "rtl/bank/rlc_bank_buffer.sv",
    "rtl/bank/rlc_bank_credits.sv",
    "rtl/bank/rlc_bank_data_path.sv",
    "rtl/bank/rlc_bank_invalidation.sv",
    "rtl/bank/rlc_bank_issue.sv",
    "rtl/bank/rlc_bank_miss_sender.sv",
    "rtl/bank/rlc_bank_pending_fills.sv",
    "rtl/bank/rlc_bank_tag_pipeline.sv",
    "rtl/bank/rlc_bank_target_store.sv",
    "rtl/bank/rlc_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rlc_bank/config.mk", "sdc": ["constraints/rlc_bank_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
