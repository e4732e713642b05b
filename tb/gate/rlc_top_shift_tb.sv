// Endpoint scan shift bench

`timescale 1ns/1ps

module rlc_top_shift_tb;

  localparam int CHAINS = 105;

  logic                core_clk = 1'b1;
  logic                ring_clk = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  int                  cycles;
  int                  seed;

  rlc_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .ring_clk           (ring_clk),
    .ring_rst_n         (1'b1),
    .client0_req_valid  (1'b0),
    .client0_req_data   (64'd0),
    .client0_req_credit (),
    .client0_rsp_valid  (),
    .client0_rsp_tag    (),
    .client0_rsp_data   (),
    .client0_rsp_credit (1'b0),
    .client1_req_valid  (1'b0),
    .client1_req_data   (64'd0),
    .client1_req_credit (),
    .client1_rsp_valid  (),
    .client1_rsp_tag    (),
    .client1_rsp_data   (),
    .client1_rsp_credit (1'b0),
    .link_miss_valid    (),
    .link_miss_data     (),
    .link_miss_credit   (1'b0),
    .link_fill_valid    (1'b0),
    .link_fill_id       (7'd0),
    .link_fill_data     (512'd0),
    .link_inv_valid     (1'b0),
    .link_inv_data      (48'd0),
    .link_inv_credit    (),
    .link_ack_valid     (),
    .link_ack_id        (),
    .ring_in_valid      (1'b0),
    .ring_in_data       (48'd0),
    .ring_out_valid     (),
    .ring_out_data      (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both clocks at the shift rate, the ring clock a quarter period late
  // A chain that passed from a core flop to a ring flop would then lose one stage, which the length check shows.
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Drive a fresh random bit into every chain ahead of each rising edge and log what came out
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT ERROR: no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("SHIFT START chains=%0d cycles=%0d seed=%0d", CHAINS, cycles, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      #1;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
