// Credit counter

module rlc_credit_counter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic grant,
  input  logic spend,
  output logic available
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(grant) - WIDTH'(spend);
    end
  end

  assign available = (count != '0);

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check for spending without a credit and for wrap
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      credit_not_negative: assert (!spend || available);
      credit_no_wrap: assert (!grant || spend || (count != '1));
    end
  end

endmodule
