// Client response port

module rlc_client_response #(
  parameter int BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANKS-1:0]        take,
  input  logic [BANKS-1:0][15:0]  line_tag,
  input  logic [BANKS-1:0][511:0] line_data,
  output logic                    credit_available,
  output logic                    rsp_valid,
  output logic [15:0]             rsp_tag,
  output logic [511:0]            rsp_data,
  input  logic                    rsp_credit
);

  logic         credit_port;
  logic         taking;
  logic [527:0] selected;

  // Register the credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= rsp_credit;
    end
  end

  rlc_credit_counter #(
    .WIDTH (6)
  ) u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .grant     (credit_port),
    .spend     (taking),
    .available (credit_available)
  );

  // Select the line of the bank taken
  assign taking = take != '0;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | ({528{take[b]}} & {line_tag[b], line_data[b]});
    end
  end

  // Load the response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= taking;
    end
  end

  rlc_gated_register #(
    .WIDTH (528)
  ) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (taking),
    .data_in  (selected),
    .data_out ({rsp_tag, rsp_data})
  );

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a line is taken only on a credit
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      response_on_credit: assert (!taking || credit_available);
      one_bank_a_cycle: assert ($onehot0(take));
    end
  end

endmodule
