// Bank scan shift bench

`timescale 1ns/1ps

module rlc_bank_shift_tb;

  localparam int CHAINS = 16;

  logic                core_clk = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  int                  cycles;
  int                  seed;

  rlc_bank dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .req_valid         (1'b0),
    .req_client        (1'b0),
    .req_tag           (16'd0),
    .req_line          (39'd0),
    .req_credit        (),
    .inv_valid         (1'b0),
    .inv_line          (39'd0),
    .inv_id            (9'd0),
    .inv_credit        (),
    .miss_valid        (),
    .miss_line         (),
    .miss_entry        (),
    .miss_credit       (1'b0),
    .fill_notice_valid (1'b0),
    .fill_notice_entry (5'd0),
    .fill_valid        (1'b0),
    .fill_data         (512'd0),
    .fill_credit       (),
    .rsp_valid         (),
    .rsp_client        (),
    .rsp_tag           (),
    .rsp_data          (),
    .rsp_credit        (1'b0),
    .ack_valid         (),
    .ack_id            (),
    .flush             (1'b0)
  );

  // Shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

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
