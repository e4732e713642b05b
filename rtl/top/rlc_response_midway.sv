// Response midway register

module rlc_response_midway (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_client,
  input  logic [15:0]  in_tag,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic         out_client,
  output logic [15:0]  out_tag,
  output logic [511:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  rlc_gated_register #(
    .WIDTH (529)
  ) u_line (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (in_valid),
    .data_in  ({in_client, in_tag, in_data}),
    .data_out ({out_client, out_tag, out_data})
  );

endmodule
