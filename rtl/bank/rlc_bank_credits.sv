// Bank credit logic

module rlc_bank_credits #(
  parameter int PENDING_FILLS = 32,
  parameter int REQUEST_CREDITS = 8,
  parameter int INVALIDATION_CREDITS = 5,
  parameter int FILL_CREDITS = 4,
  // The most line pool slots of the crossbar for one bank
  parameter int RESPONSE_CREDITS = 7,
  parameter int TARGET_ROWS = 128
) (
  input  logic clk,
  input  logic rst_n,

  // Request credits
  input  logic c_lookup,
  input  logic allocate,
  input  logic merge,
  input  logic entry_freed,
  input  logic row_freed,
  output logic req_credit,

  // Invalidation credits
  input  logic issue_invalidation,
  output logic inv_credit,

  // Fill credits
  output logic fill_credit,

  // Response credits
  input  logic rsp_credit,
  input  logic response_reserve,
  input  logic response_return,
  output logic response_credit_available
);

  localparam int OUTSTANDING_BITS = $clog2(REQUEST_CREDITS + 1);
  localparam int ENTRY_COUNT_BITS = $clog2(PENDING_FILLS + 1);
  localparam int ROW_COUNT_BITS = $clog2(TARGET_ROWS + 1);
  localparam int INVALIDATION_BITS = $clog2(INVALIDATION_CREDITS + 1);
  localparam int FILL_BITS = $clog2(FILL_CREDITS + 1);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_CREDITS + 1);

  logic [OUTSTANDING_BITS-1:0]  outstanding;
  logic [ENTRY_COUNT_BITS-1:0]  free_entries;
  logic [ROW_COUNT_BITS-1:0]    free_rows;
  logic                         request_grant;
  logic [INVALIDATION_BITS-1:0] invalidation_pending;
  logic                         invalidation_grant;
  logic [FILL_BITS-1:0]         fill_pending;
  logic                         fill_grant;
  logic [RESPONSE_BITS-1:0]     response_credits;

  // Grant a request credit while the buffer, the entries and the rows cover every credit outstanding
  assign request_grant = (outstanding < OUTSTANDING_BITS'(REQUEST_CREDITS))
                      && (free_entries > ENTRY_COUNT_BITS'(outstanding))
                      && (free_rows > ROW_COUNT_BITS'(outstanding));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      free_entries <= ENTRY_COUNT_BITS'(PENDING_FILLS);
      free_rows <= ROW_COUNT_BITS'(TARGET_ROWS);
      req_credit <= 1'b0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(request_grant) - OUTSTANDING_BITS'(c_lookup);
      free_entries <= free_entries - ENTRY_COUNT_BITS'(allocate) + ENTRY_COUNT_BITS'(entry_freed);
      free_rows <= free_rows - ROW_COUNT_BITS'(merge) + ROW_COUNT_BITS'(row_freed);
      req_credit <= request_grant;
    end
  end

  // Grant the invalidation credits, and one more as each invalidation issues
  assign invalidation_grant = (invalidation_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidation_pending <= INVALIDATION_BITS'(INVALIDATION_CREDITS);
      inv_credit <= 1'b0;
    end else begin
      invalidation_pending <= invalidation_pending
                            - INVALIDATION_BITS'(invalidation_grant)
                            + INVALIDATION_BITS'(issue_invalidation);
      inv_credit <= invalidation_grant;
    end
  end

  // Grant the fill credits, and one more as each fill line register frees
  assign fill_grant = (fill_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= FILL_BITS'(FILL_CREDITS);
      fill_credit <= 1'b0;
    end else begin
      fill_pending <= fill_pending - FILL_BITS'(fill_grant) + FILL_BITS'(entry_freed);
      fill_credit <= fill_grant;
    end
  end

  // Reserve a response credit at T and give back a lookup's at C unless it hits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits <= '0;
    end else begin
      response_credits <= response_credits
                        + RESPONSE_BITS'(rsp_credit)
                        - RESPONSE_BITS'(response_reserve)
                        + RESPONSE_BITS'(response_return);
    end
  end

  // Count a credit in the cycle it arrives, which takes one cycle off the loop
  assign response_credit_available = (response_credits != '0) || rsp_credit;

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

  // Check the counts
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!c_lookup || (outstanding != '0))
        else $error("request decided without a credit outstanding");
      assert (!allocate || (free_entries != '0))
        else $error("allocation with no free entry counted");
      assert (!merge || (free_rows != '0))
        else $error("merge with no free target row counted");
      assert (free_entries >= ENTRY_COUNT_BITS'(outstanding))
        else $error("free entries below the credits outstanding");
      assert (free_rows >= ROW_COUNT_BITS'(outstanding))
        else $error("free target rows below the credits outstanding");
      assert (!response_reserve || response_credit_available)
        else $error("response credit reserved with none held");
      assert ((32'(response_credits) + 32'(rsp_credit) + 32'(response_return)) <= RESPONSE_CREDITS)
        else $error("more response credits than %0d", RESPONSE_CREDITS);
      assert (32'(invalidation_pending) + 32'(issue_invalidation) <= INVALIDATION_CREDITS)
        else $error("more invalidation credits than %0d", INVALIDATION_CREDITS);
      assert (32'(fill_pending) + 32'(entry_freed) <= FILL_CREDITS)
        else $error("more fill credits than %0d", FILL_CREDITS);
    end
  end

endmodule
