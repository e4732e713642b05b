// Acknowledge merge

module rlc_ack_merge #(
  parameter int BANKS = 4,
  parameter int CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  grant_enable,
  input  logic [BANKS-1:0]      ack_valid,
  input  logic [BANKS-1:0][8:0] ack_id,
  output logic                  link_ack_valid,
  output logic [8:0]            link_ack_id,
  output logic                  link_inv_credit
);

  localparam int SLOT_BITS = $clog2(CREDITS);

  logic [CREDITS-1:0]              slot_busy;
  logic [CREDITS-1:0][8:0]         slot;
  logic [BANKS-1:0][CREDITS-1:0]   slot_for;
  logic [BANKS-1:0][SLOT_BITS-1:0] index_for;
  logic [CREDITS-1:0]              slot_load;
  logic [CREDITS-1:0]              slot_release;
  logic [BANKS-1:0]                order_empty;
  logic [BANKS-1:0][SLOT_BITS-1:0] order_head;
  logic [BANKS-1:0]                grant;
  logic                            sending;
  logic [SLOT_BITS-1:0]            sent_index;

  // Give each acknowledge of this cycle its own free slot, lowest bank first
  always_comb begin
    logic [CREDITS-1:0] free;
    free = ~slot_busy;
    slot_load = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot_for[b] = '0;
      index_for[b] = '0;
      for (int i = CREDITS - 1; i >= 0; i--) begin
        if (free[i]) begin
          slot_for[b] = '0;
          slot_for[b][i] = 1'b1;
          index_for[b] = SLOT_BITS'(i);
        end
      end
      if (!ack_valid[b]) begin
        slot_for[b] = '0;
      end
      free = free & ~slot_for[b];
      slot_load = slot_load | slot_for[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CREDITS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (slot_for[b][i]) begin
          slot[i] <= ack_id[b];
        end
      end
    end
  end

  // Keep the order within each bank
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rlc_fifo #(
      .WIDTH (SLOT_BITS),
      .DEPTH (CREDITS),
      .GATED (1'b0)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (ack_valid[b]),
      .push_data (index_for[b]),
      .pop       (grant[b]),
      .head      (order_head[b]),
      .empty     (order_empty[b]),
      .full      ()
    );
  end

  // Send one acknowledge a cycle, banks in turn
  rlc_round_robin #(
    .COUNT (BANKS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~order_empty),
    .grant   (grant)
  );

  assign sending = grant != '0;

  always_comb begin
    sent_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      sent_index = sent_index | ({SLOT_BITS{grant[b]}} & order_head[b]);
    end
    slot_release = '0;
    slot_release[sent_index] = sending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      link_ack_valid <= 1'b0;
    end else begin
      slot_busy <= (slot_busy & ~slot_release) | slot_load;
      link_ack_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      link_ack_id <= slot[sent_index];
    end
  end

  // Return an invalidation credit for each acknowledge sent
  rlc_credit_return #(
    .CREDITS (CREDITS),
    .RETURNS (1)
  ) u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_enable (grant_enable),
    .returned     (sending),
    .credit       (link_inv_credit)
  );

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no more acknowledges arrive than invalidations were sent
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      ack_within_credits: assert ((slot_load & slot_busy) == '0);
      ack_slot_found: assert (ack_valid == {slot_for[3] != '0, slot_for[2] != '0, slot_for[1] != '0, slot_for[0] != '0});
    end
  end

endmodule
