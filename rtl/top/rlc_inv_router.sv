// Invalidation router

module rlc_inv_router #(
  parameter int BANKS = 4,
  parameter int CREDITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_inv_valid,
  input  logic [47:0]            link_inv_data,
  input  logic [BANKS-1:0]       inv_credit,
  output logic [BANKS-1:0]       inv_valid,
  output logic [BANKS-1:0][38:0] inv_line,
  output logic [BANKS-1:0][8:0]  inv_id
);

  localparam int SLOT_BITS = $clog2(CREDITS);

  logic                            port_valid;
  logic [47:0]                     port_data;
  logic [1:0]                      port_bank;
  logic [CREDITS-1:0]              slot_busy;
  logic [CREDITS-1:0][47:0]        slot;
  logic [CREDITS-1:0]              free_slot;
  logic [SLOT_BITS-1:0]            free_index;
  logic [CREDITS-1:0]              slot_load;
  logic [CREDITS-1:0]              slot_release;
  logic [BANKS-1:0]                order_empty;
  logic [BANKS-1:0][SLOT_BITS-1:0] order_head;
  logic [BANKS-1:0]                credit_available;
  logic [BANKS-1:0]                send;
  logic [BANKS-1:0][SLOT_BITS-1:0] sent_slot;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= link_inv_data;
  end

  rlc_bank_hash u_hash (
    .line (port_data[38:0]),
    .bank (port_bank)
  );

  // Find the lowest free slot
  always_comb begin
    free_slot = '0;
    free_index = '0;
    for (int i = CREDITS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
        free_index = SLOT_BITS'(i);
      end
    end
  end

  // Hold each invalidation in a shared slot, queued in order for its bank
  assign slot_load = port_valid ? free_slot : '0;

  for (genvar i = 0; i < CREDITS; i++) begin : gen_slot
    rlc_gated_register #(
      .WIDTH (48)
    ) u_slot (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (slot_load[i]),
      .data_in  (port_data),
      .data_out (slot[i])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rlc_fifo #(
      .WIDTH (SLOT_BITS),
      .DEPTH (CREDITS),
      .GATED (1'b0)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (port_valid && (port_bank == 2'(b))),
      .push_data (free_index),
      .pop       (send[b]),
      .head      (order_head[b]),
      .empty     (order_empty[b]),
      .full      ()
    );

    rlc_credit_counter #(
      .WIDTH (3)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .grant     (inv_credit[b]),
      .spend     (send[b]),
      .available (credit_available[b])
    );

    // Send while the bank holds a credit
    assign send[b] = !order_empty[b] && credit_available[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inv_valid[b] <= 1'b0;
      end else begin
        inv_valid[b] <= send[b];
      end
    end

    always_ff @(posedge clk) begin
      if (send[b]) begin
        sent_slot[b] <= order_head[b];
      end
    end

    // Drive the pins from the slot itself, which stays until inv_valid has been seen
    assign {inv_id[b], inv_line[b]} = slot[sent_slot[b]];
  end

  // Free each slot in the cycle its invalidation is on the pins
  always_comb begin
    slot_release = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (inv_valid[b]) begin
        slot_release[sent_slot[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_release) | slot_load;
    end
  end

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the link keeps to its credits
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      link_within_inv_credits: assert (!port_valid || (free_slot != '0));
    end
  end

endmodule
