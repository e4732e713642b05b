// Miss sender

module rlc_bank_miss_sender #(
  parameter int PENDING_FILLS = 32,
  parameter int MISS_CREDITS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             miss_credit,

  // Unsent misses of the pending-fill tracker
  input  logic [PENDING_FILLS-1:0]         miss_unsent,
  input  logic [38:0]                      entry_line [PENDING_FILLS],
  output logic                             miss_sent,
  output logic [$clog2(PENDING_FILLS)-1:0] miss_sent_entry,

  // Miss request register
  output logic                             miss_valid,
  output logic [38:0]                      miss_line,
  output logic [$clog2(PENDING_FILLS)-1:0] miss_entry
);

  localparam int ENTRY_BITS = $clog2(PENDING_FILLS);
  localparam int COUNT_BITS = $clog2(MISS_CREDITS + 1);

  logic [COUNT_BITS-1:0] credits;

  // Send the lowest unsent entry while a credit is held
  always_comb begin
    miss_sent_entry = '0;
    for (int entry = PENDING_FILLS - 1; entry >= 0; entry--) begin
      if (miss_unsent[entry]) begin
        miss_sent_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign miss_sent = (credits != '0) && (|miss_unsent);

  // Count the miss credits that the top grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + COUNT_BITS'(miss_credit) - COUNT_BITS'(miss_sent);
    end
  end

  // Register the miss request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_entry <= '0;
    end else begin
      miss_valid <= miss_sent;
      if (miss_sent) begin
        miss_entry <= miss_sent_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_sent) begin
      miss_line <= entry_line[miss_sent_entry];
    end
  end

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  logic reset_seen;

  initial reset_seen = 1'b0;
  initial checks_armed = 1'b0;

  // Wait for two reset edges in a row, since the reset stages start in a random state
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the credit count
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(miss_credit && !miss_sent && (credits == COUNT_BITS'(MISS_CREDITS))))
        else $error("more miss credits than %0d", MISS_CREDITS);
    end
  end

endmodule
