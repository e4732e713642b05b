// Register ring slave

module rlc_ring_slave #(
  parameter int RING_NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] COMMAND_RESPONSE = 2'd2;
  localparam logic [1:0] COMMAND_ERROR = 2'd3;
  localparam logic [5:0] NODE = 6'(RING_NODE);

  logic        in_valid;
  logic [47:0] in_frame;
  logic        for_node;
  logic        capture;
  logic        pass;
  logic        busy;
  logic        reply_ready;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        acknowledge_sync;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_frame <= ring_in_data;
  end

  rlc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Take a read or write for this node while no access is held
  assign for_node = in_valid && (in_frame[45:40] == NODE) && !in_frame[47];
  assign capture = for_node && !busy;
  assign pass = in_valid && !capture;

  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= in_frame[46];
      request_address <= in_frame[39:32];
      request_data <= in_frame[31:0];
    end
  end

  // Run the request and acknowledge handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      reply_ready <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
        request <= 1'b1;
      end else if (busy && !request && !reply_ready && !acknowledge_sync) begin
        busy <= 1'b0;
      end
      if (request && acknowledge_sync) begin
        request <= 1'b0;
        reply_ready <= 1'b1;
      end else if (!pass) begin
        reply_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && acknowledge_sync) begin
      reply_error <= response_error;
      reply_data <= request_write ? request_data : response_data;
    end
  end

  // Pass frames on, and send the reply in the first free slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || reply_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      ring_out_data <= for_node ? {COMMAND_ERROR, in_frame[45:0]} : in_frame;
    end else if (reply_ready) begin
      ring_out_data <= {reply_error ? COMMAND_ERROR : COMMAND_RESPONSE, NODE, request_address, reply_data};
    end
  end

endmodule
