// Ring access, core half

module rlc_ring_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_data,
  input  logic        access_address_valid
);

  logic request_sync;

  rlc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Use the held fields only once the request has been synchronized
  assign access_valid = request_sync && !acknowledge;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_data = request_data;

  // Hold the result while the acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data <= access_read_data;
      response_error <= !core_rst_n || !access_address_valid;
    end
  end

endmodule
