// Round-robin arbiter

module rlc_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] eligible;

  // Prefer requesters after the last winner, then wrap
  always_comb begin
    eligible = request & after_last;
    if (eligible == '0) begin
      eligible = request;
    end
    grant = eligible & (~eligible + COUNT'(1));
  end

  // Move the priority past each winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - COUNT'(1)));
    end
  end

endmodule
