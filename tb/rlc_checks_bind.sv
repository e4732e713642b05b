// Checks bound inside the design

// Fill credits at the read scheduler and fill line registers in each bank
bind rlc_top rlc_fill_checks u_fill_checks (
  .clk               (core_clk),
  .rst_n             (rst_n),
  .fill_credit       (bank_fill_credit),
  .fill_notice_valid (bank_fill_notice_valid),
  .queued            (u_fill.queued),
  .bank_rst_n        ({u_bank_3.rst_n, u_bank_2.rst_n, u_bank_1.rst_n, u_bank_0.rst_n}),
  .install           ({u_bank_3.issue_install, u_bank_2.issue_install, u_bank_1.issue_install, u_bank_0.issue_install}),
  .entry_freed       ({u_bank_3.entry_freed, u_bank_2.entry_freed, u_bank_1.entry_freed, u_bank_0.entry_freed}),
  .fill_busy         ('{u_bank_0.u_data_path.fill_busy, u_bank_1.u_data_path.fill_busy,
                        u_bank_2.u_data_path.fill_busy, u_bank_3.u_data_path.fill_busy})
);

// Partner tags in every bank
bind rlc_bank_tag_pipeline rlc_tag_checks u_tag_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .install_write   (install_write),
  .install_set     (install_set),
  .install_way     (install_way),
  .install_tag     (install_tag),
  .install_partner (install_partner),
  .valid           (valid),
  .allocate        (allocate),
  .c_set           (c_set),
  .victim_way      (victim_way)
);
