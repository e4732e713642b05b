// Clock-gated data register

module rlc_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  // Keep the gate open in reset, so that no flop behind it misses a reset cycle
  rlc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
