// Credit return

module rlc_credit_return #(
  parameter int CREDITS = 8,
  parameter int RETURNS = 1,
  parameter bit PROMPT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               grant_enable,
  input  logic [RETURNS-1:0] returned,
  output logic               credit
);

  localparam int OWED_BITS = $clog2(CREDITS + RETURNS + 1);

  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_next;
  logic                 send;

  // Send one owed credit a cycle
  // With PROMPT set, a credit returned in this cycle can be sent at once, which takes one cycle off the loop.
  always_comb begin
    owed_next = owed;
    for (int i = 0; i < RETURNS; i++) begin
      owed_next = owed_next + OWED_BITS'(returned[i]);
    end
    send = grant_enable && ((PROMPT ? owed_next : owed) != '0);
    owed_next = owed_next - OWED_BITS'(send);
  end

  // Owe every credit after reset, so that the partner is granted all of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(CREDITS);
      credit <= 1'b0;
    end else begin
      owed <= owed_next;
      credit <= send;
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

  // Check that no more credits come back than were granted
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      credit_return_in_range: assert (owed_next <= OWED_BITS'(CREDITS));
    end
  end

endmodule
