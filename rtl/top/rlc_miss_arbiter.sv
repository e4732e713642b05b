// Miss queues and arbiter

module rlc_miss_arbiter #(
  parameter int BANKS = 4,
  parameter int ENTRY_BITS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            grant_enable,
  input  logic [BANKS-1:0]                miss_valid,
  input  logic [BANKS-1:0][38:0]          miss_line,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] miss_entry,
  output logic [BANKS-1:0]                miss_credit,
  output logic                            link_miss_valid,
  output logic [38:0]                     link_miss_line,
  output logic [ENTRY_BITS+1:0]           link_miss_id,
  input  logic                            link_miss_credit
);

  localparam int QUEUE_DEPTH = 2;
  localparam int MISS_BITS = 39 + ENTRY_BITS;

  logic [BANKS-1:0]                queue_empty;
  logic [BANKS-1:0]                queue_full;
  logic [BANKS-1:0][MISS_BITS-1:0] queue_head;
  logic [BANKS-1:0]                grant;
  logic                            credit_port;
  logic                            credit_available;
  logic                            sending;
  logic [ENTRY_BITS+1+39:0]        selected;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rlc_fifo #(
      .WIDTH (MISS_BITS),
      .DEPTH (QUEUE_DEPTH),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (miss_valid[b]),
      .push_data ({miss_entry[b], miss_line[b]}),
      .pop       (grant[b]),
      .head      (queue_head[b]),
      .empty     (queue_empty[b]),
      .full      (queue_full[b])
    );

    rlc_credit_return #(
      .CREDITS (QUEUE_DEPTH),
      .RETURNS (1)
    ) u_credit (
      .clk          (clk),
      .rst_n        (rst_n),
      .grant_enable (grant_enable),
      .returned     (grant[b]),
      .credit       (miss_credit[b])
    );
  end

  // Register the link credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= link_miss_credit;
    end
  end

  rlc_credit_counter #(
    .WIDTH (6)
  ) u_link_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .grant     (credit_port),
    .spend     (sending),
    .available (credit_available)
  );

  // Pick one bank a cycle in turn
  rlc_round_robin #(
    .COUNT (BANKS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~queue_empty & {BANKS{credit_available}}),
    .grant   (grant)
  );

  assign sending = grant != '0;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        selected = {2'(b), queue_head[b]};
      end
    end
  end

  // Load the link port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_miss_valid <= 1'b0;
    end else begin
      link_miss_valid <= sending;
    end
  end

  rlc_gated_register #(
    .WIDTH (MISS_BITS + 2)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (sending),
    .data_in  (selected),
    .data_out ({link_miss_id, link_miss_line})
  );

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that each bank keeps to its miss credits
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      bank_within_miss_credits: assert ((miss_valid & queue_full & ~grant) == '0);
    end
  end

endmodule
