// Client request port

module rlc_client_port #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grant_enable,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_credit,
  output logic        route_valid,
  output logic [1:0]  route_bank,
  output logic [15:0] route_tag,
  output logic [38:0] route_line,
  input  logic        route_taken
);

  logic        port_valid;
  logic [54:0] port_request;
  logic [54:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_full;
  logic [54:0] source;
  logic [1:0]  port_bank;
  logic [1:0]  head_bank;
  logic [1:0]  source_bank;
  logic        load_route;
  logic        bypass;
  logic [$clog2(CREDITS + 1)-1:0] client_credits;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_request <= req_data[54:0];
  end

  // Take the FIFO head, or the port when the FIFO is empty
  assign load_route = (!route_valid || route_taken) && (!fifo_empty || port_valid);
  assign bypass = load_route && fifo_empty;
  assign source = fifo_empty ? port_request : fifo_head;

  rlc_fifo #(
    .WIDTH (55),
    .DEPTH (CREDITS),
    .GATED (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (port_valid && !bypass),
    .push_data (port_request),
    .pop       (load_route && !fifo_empty),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // Hash both sources ahead of the choice, to keep the hash off the FIFO state path
  rlc_bank_hash u_port_hash (
    .line (port_request[38:0]),
    .bank (port_bank)
  );

  rlc_bank_hash u_head_hash (
    .line (fifo_head[38:0]),
    .bank (head_bank)
  );

  assign source_bank = fifo_empty ? port_bank : head_bank;

  // Load the route register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= load_route || (route_valid && !route_taken);
    end
  end

  rlc_gated_register #(
    .WIDTH (57)
  ) u_route (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (load_route),
    .data_in  ({source_bank, source}),
    .data_out ({route_bank, route_tag, route_line})
  );

  // Return a credit for each request that leaves the FIFO
  rlc_credit_return #(
    .CREDITS (CREDITS),
    .RETURNS (1)
  ) u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_enable (grant_enable),
    .returned     (load_route),
    .credit       (req_credit)
  );

  // Count the credits the client holds, to check that it keeps to them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_credits <= '0;
    end else begin
      client_credits <= client_credits + $bits(client_credits)'(req_credit) - $bits(client_credits)'(port_valid);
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      client_within_credits: assert (!port_valid || (client_credits != '0));
      client_fifo_no_overrun: assert (!port_valid || !fifo_full);
    end
  end

endmodule
