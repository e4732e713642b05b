// Line pool slice

module rlc_pool_slice #(
  parameter int LINES = 6,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LINES-1:0] write_slot,
  input  logic [WIDTH-1:0] write_data,
  input  logic [LINES-1:0] select,
  output logic [WIDTH-1:0] read_data
);

  logic [LINES-1:0][WIDTH-1:0] line;

  for (genvar i = 0; i < LINES; i++) begin : gen_line
    rlc_gated_register #(
      .WIDTH (WIDTH)
    ) u_line (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (write_slot[i]),
      .data_in  (write_data),
      .data_out (line[i])
    );
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < LINES; i++) begin
      read_data = read_data | ({WIDTH{select[i]}} & line[i]);
    end
  end

endmodule
