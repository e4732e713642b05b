// Cache bank partition

module rlc_bank #(
  parameter int PENDING_FILLS = rlc_config_pkg::PENDING_FILLS
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  // The flow stitches the scan chains, so scan_in has no load in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]                      scan_out,

  // Lookup requests
  input  logic                             req_valid,
  input  logic                             req_client,
  input  logic [15:0]                      req_tag,
  input  logic [38:0]                      req_line,
  output logic                             req_credit,

  // Invalidations
  input  logic                             inv_valid,
  input  logic [38:0]                      inv_line,
  input  logic [8:0]                       inv_id,
  output logic                             inv_credit,

  // Miss requests
  output logic                             miss_valid,
  output logic [38:0]                      miss_line,
  output logic [$clog2(PENDING_FILLS)-1:0] miss_entry,
  input  logic                             miss_credit,

  // Fills
  input  logic                             fill_notice_valid,
  input  logic [$clog2(PENDING_FILLS)-1:0] fill_notice_entry,
  input  logic                             fill_valid,
  input  logic [511:0]                     fill_data,
  output logic                             fill_credit,

  // Responses
  output logic                             rsp_valid,
  output logic                             rsp_client,
  output logic [15:0]                      rsp_tag,
  output logic [511:0]                     rsp_data,
  input  logic                             rsp_credit,

  // Acknowledges and flush
  output logic                             ack_valid,
  output logic [8:0]                       ack_id,
  input  logic                             flush
);

  localparam int ENTRY_BITS = $clog2(PENDING_FILLS);

  // One invalidation credit for each cycle of its loop, from the grant to the issue that returns it
  localparam int INVALIDATION_CREDITS = 5;

  // Bank input register
  logic                  in_req_valid;
  logic                  in_req_client;
  logic [15:0]           in_req_tag;
  logic [38:0]           in_req_line;
  logic                  in_inv_valid;
  logic [38:0]           in_inv_line;
  logic [8:0]            in_inv_id;
  logic                  in_miss_credit;
  logic                  in_fill_notice_valid;
  logic [ENTRY_BITS-1:0] in_fill_notice_entry;
  logic                  in_fill_valid;
  logic [511:0]          in_fill_data;
  logic                  in_rsp_credit;
  logic                  in_flush;
  logic                  rst_n;

  // Buffers
  logic                  request_valid;
  logic                  request_client;
  logic [15:0]           request_tag;
  logic [38:0]           request_line;
  logic                  invalidation_valid;
  logic [38:0]           invalidation_line;
  logic [8:0]            invalidation_id;

  // Issue and pipeline
  logic                  issue_install;
  logic                  issue_answer;
  logic                  issue_invalidation;
  logic                  issue_lookup;
  logic [38:0]           t_line;
  logic                  c_answer;
  logic                  c_invalidation;
  logic                  c_lookup;
  logic [38:0]           c_line;
  logic                  c_client;
  logic [15:0]           c_tag;
  logic [8:0]            c_invalidation_id;

  // Tag pipeline
  logic [3:0]            way_hit;
  logic                  hit;
  logic [1:0]            victim_way;
  logic [31:0]           victim_partner;
  logic [3:0]            reserved_ways;

  // Install
  logic [38:0]           install_line;
  logic [1:0]            install_way;
  logic [31:0]           install_partner;
  logic                  install_marked;
  logic                  install_cancel;
  logic                  install_write;
  logic [1:0]            fill_index;

  // Pending fills and targets
  logic                  answer_ready;
  logic [1:0]            answer_fill_index;
  logic                  allocate;
  logic                  merge;
  logic [6:0]            offered_row;
  logic                  offered_row_valid;
  logic [6:0]            merge_next_row;
  logic                  merge_has_next;
  logic                  merge_next_has_next;
  logic                  target_read;
  logic [6:0]            target_read_row;
  logic                  answer_client;
  logic [15:0]           answer_tag;
  logic                  target_client;
  logic [15:0]           target_tag;
  logic [6:0]            target_next_row;
  logic                  target_has_next;
  logic                  target_next_has_next;
  logic                  entry_freed;
  logic                  row_freed;

  // Misses and credits
  logic [PENDING_FILLS-1:0] miss_unsent;
  logic [38:0]              entry_line [PENDING_FILLS];
  logic                     miss_sent;
  logic [ENTRY_BITS-1:0]    miss_sent_entry;
  logic                     response_credit_available;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Register every input next to its pin
  always_ff @(posedge core_clk) begin
    in_req_valid <= req_valid;
    in_req_client <= req_client;
    in_req_tag <= req_tag;
    in_req_line <= req_line;
    in_inv_valid <= inv_valid;
    in_inv_line <= inv_line;
    in_inv_id <= inv_id;
    in_miss_credit <= miss_credit;
    in_fill_notice_valid <= fill_notice_valid;
    in_fill_notice_entry <= fill_notice_entry;
    in_fill_valid <= fill_valid;
    in_fill_data <= fill_data;
    in_rsp_credit <= rsp_credit;
    in_flush <= flush;
  end

  // Take the reset through the input register and the bank reset register
  rlc_reset_pipe #(
    .STAGES (2)
  ) u_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // Request buffer
  rlc_bank_buffer #(
    .DEPTH (8),
    .WIDTH (56)
  ) u_request_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_req_valid),
    .in_data   ({in_req_client, in_req_tag, in_req_line}),
    .issue     (issue_lookup),
    .out_valid (request_valid),
    .out_data  ({request_client, request_tag, request_line})
  );

  // Invalidation buffer
  rlc_bank_buffer #(
    .DEPTH (INVALIDATION_CREDITS),
    .WIDTH (48)
  ) u_invalidation_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_inv_valid),
    .in_data   ({in_inv_id, in_inv_line}),
    .issue     (issue_invalidation),
    .out_valid (invalidation_valid),
    .out_data  ({invalidation_id, invalidation_line})
  );

  // Issue
  rlc_bank_issue u_issue (
    .clk                       (core_clk),
    .rst_n                     (rst_n),
    .install_request           (in_fill_valid),
    .answer_ready              (answer_ready),
    .invalidation_valid        (invalidation_valid),
    .invalidation_line         (invalidation_line),
    .invalidation_id           (invalidation_id),
    .request_valid             (request_valid),
    .request_client            (request_client),
    .request_tag               (request_tag),
    .request_line              (request_line),
    .response_credit_available (response_credit_available),
    .issue_install             (issue_install),
    .issue_answer              (issue_answer),
    .issue_invalidation        (issue_invalidation),
    .issue_lookup              (issue_lookup),
    .t_line                    (t_line),
    .c_answer                  (c_answer),
    .c_invalidation            (c_invalidation),
    .c_lookup                  (c_lookup),
    .c_line                    (c_line),
    .c_client                  (c_client),
    .c_tag                     (c_tag),
    .c_invalidation_id         (c_invalidation_id)
  );

  // Tag pipeline
  assign install_write = issue_install && !install_cancel;

  rlc_bank_tag_pipeline u_tag_pipeline (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .flush           (in_flush),
    .t_read          (issue_lookup || issue_invalidation),
    .t_set           (t_line[6:0]),
    .install         (issue_install),
    .install_write   (install_write),
    .install_set     (install_line[6:0]),
    .install_way     (install_way),
    .install_tag     (install_line[38:7]),
    .install_partner (install_partner),
    .c_lookup        (c_lookup),
    .c_invalidation  (c_invalidation),
    .c_line          (c_line),
    .allocate        (allocate),
    .reserved_ways   (reserved_ways),
    .way_hit         (way_hit),
    .hit             (hit),
    .victim_way      (victim_way),
    .victim_partner  (victim_partner)
  );

  // Pending-fill tracker
  rlc_bank_pending_fills #(
    .PENDING_FILLS (PENDING_FILLS)
  ) u_pending_fills (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .flush                (in_flush),
    .notice_valid         (in_fill_notice_valid),
    .notice_entry         (in_fill_notice_entry),
    .fill_valid           (in_fill_valid),
    .install_line         (install_line),
    .install_way          (install_way),
    .install_partner      (install_partner),
    .install_marked       (install_marked),
    .issue_install        (issue_install),
    .install_write        (install_write),
    .install_fill_index   (fill_index),
    .answer_ready         (answer_ready),
    .answer_fill_index    (answer_fill_index),
    .issue_answer         (issue_answer),
    .t_line               (t_line),
    .c_lookup             (c_lookup),
    .c_invalidation       (c_invalidation),
    .c_client             (c_client),
    .c_tag                (c_tag),
    .hit                  (hit),
    .victim_way           (victim_way),
    .victim_partner       (victim_partner),
    .reserved_ways        (reserved_ways),
    .allocate             (allocate),
    .merge                (merge),
    .offered_row          (offered_row),
    .offered_row_valid    (offered_row_valid),
    .merge_next_row       (merge_next_row),
    .merge_has_next       (merge_has_next),
    .merge_next_has_next  (merge_next_has_next),
    .c_answer             (c_answer),
    .target_read          (target_read),
    .target_read_row      (target_read_row),
    .answer_client        (answer_client),
    .answer_tag           (answer_tag),
    .target_next_row      (target_next_row),
    .target_has_next      (target_has_next),
    .target_next_has_next (target_next_has_next),
    .entry_freed          (entry_freed),
    .miss_unsent          (miss_unsent),
    .entry_line           (entry_line),
    .miss_sent            (miss_sent),
    .miss_sent_entry      (miss_sent_entry)
  );

  // Target store
  rlc_bank_target_store u_target_store (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .merge                (merge),
    .merge_client         (c_client),
    .merge_tag            (c_tag),
    .merge_next_row       (merge_next_row),
    .merge_has_next       (merge_has_next),
    .merge_next_has_next  (merge_next_has_next),
    .offered_row          (offered_row),
    .offered_row_valid    (offered_row_valid),
    .read                 (target_read),
    .read_row             (target_read_row),
    .target_client        (target_client),
    .target_tag           (target_tag),
    .target_next_row      (target_next_row),
    .target_has_next      (target_has_next),
    .target_next_has_next (target_next_has_next),
    .row_freed            (row_freed)
  );

  // Invalidation handler
  rlc_bank_invalidation u_invalidation (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .c_invalidation    (c_invalidation),
    .c_line            (c_line),
    .c_invalidation_id (c_invalidation_id),
    .install_line      (install_line),
    .install_marked    (install_marked),
    .install_cancel    (install_cancel),
    .ack_valid         (ack_valid),
    .ack_id            (ack_id)
  );

  // Data path
  rlc_bank_data_path u_data_path (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_data         (in_fill_data),
    .issue_install     (issue_install),
    .install_cancel    (install_cancel),
    .install_set       (install_line[6:0]),
    .install_way       (install_way),
    .fill_index        (fill_index),
    .answer_fill_index (answer_fill_index),
    .c_lookup          (c_lookup),
    .c_set             (c_line[6:0]),
    .way_hit           (way_hit),
    .hit               (hit),
    .c_client          (c_client),
    .c_tag             (c_tag),
    .c_answer          (c_answer),
    .answer_client     (answer_client),
    .answer_tag        (answer_tag),
    .target_read       (target_read),
    .target_client     (target_client),
    .target_tag        (target_tag),
    .entry_freed       (entry_freed),
    .rsp_valid         (rsp_valid),
    .rsp_client        (rsp_client),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data)
  );

  // Miss sender
  rlc_bank_miss_sender #(
    .PENDING_FILLS (PENDING_FILLS)
  ) u_miss_sender (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .miss_credit     (in_miss_credit),
    .miss_unsent     (miss_unsent),
    .entry_line      (entry_line),
    .miss_sent       (miss_sent),
    .miss_sent_entry (miss_sent_entry),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_entry      (miss_entry)
  );

  // Credit logic
  rlc_bank_credits #(
    .PENDING_FILLS        (PENDING_FILLS),
    .INVALIDATION_CREDITS (INVALIDATION_CREDITS)
  ) u_credits (
    .clk                       (core_clk),
    .rst_n                     (rst_n),
    .c_lookup                  (c_lookup),
    .allocate                  (allocate),
    .merge                     (merge),
    .entry_freed               (entry_freed),
    .row_freed                 (row_freed),
    .req_credit                (req_credit),
    .issue_invalidation        (issue_invalidation),
    .inv_credit                (inv_credit),
    .fill_credit               (fill_credit),
    .rsp_credit                (in_rsp_credit),
    .response_reserve          (issue_lookup || issue_answer),
    .response_return           (c_lookup && !hit),
    .response_credit_available (response_credit_available)
  );

endmodule
