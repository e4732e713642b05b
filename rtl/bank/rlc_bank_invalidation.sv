// Invalidation handler

module rlc_bank_invalidation (
  input  logic        clk,
  input  logic        rst_n,

  // Invalidation in C
  input  logic        c_invalidation,
  input  logic [38:0] c_line,
  input  logic [8:0]  c_invalidation_id,

  // Install in T
  input  logic [38:0] install_line,
  input  logic        install_marked,
  output logic        install_cancel,

  // Acknowledge
  output logic        ack_valid,
  output logic [8:0]  ack_id
);

  // Cancel an install that is marked or that the invalidation in C matches
  assign install_cancel = install_marked || (c_invalidation && (c_line == install_line));

  // Send the acknowledge in the cycle after C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_id <= '0;
    end else begin
      ack_valid <= c_invalidation;
      if (c_invalidation) begin
        ack_id <= c_invalidation_id;
      end
    end
  end

endmodule
