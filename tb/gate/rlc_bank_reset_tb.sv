// Bank four-state reset bench

`timescale 1ns/1ps

module rlc_bank_reset_tb;

  localparam int OUTPUTS = 6;

  logic               core_clk = 1'b1;
  logic               core_rst_n = 1'b1;
  logic [OUTPUTS-1:0] controls;
  string              names [OUTPUTS] = '{"req_credit", "inv_credit", "miss_valid", "fill_credit", "rsp_valid",
                                          "ack_valid"};
  int                 reset_edges;
  int                 cycles;
  int                 first_unknown [OUTPUTS];
  int                 unknown_cycles [OUTPUTS];
  int                 high_cycles [OUTPUTS];
  int                 failed;
  int                 unknown_at_start;

  rlc_bank dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (),
    .req_valid         (1'b0),
    .req_client        (1'b0),
    .req_tag           (16'd0),
    .req_line          (39'd0),
    .req_credit        (controls[0]),
    .inv_valid         (1'b0),
    .inv_line          (39'd0),
    .inv_id            (9'd0),
    .inv_credit        (controls[1]),
    .miss_valid        (controls[2]),
    .miss_line         (),
    .miss_entry        (),
    .miss_credit       (1'b0),
    .fill_notice_valid (1'b0),
    .fill_notice_entry (5'd0),
    .fill_valid        (1'b0),
    .fill_data         (512'd0),
    .fill_credit       (controls[3]),
    .rsp_valid         (controls[4]),
    .rsp_client        (),
    .rsp_tag           (),
    .rsp_data          (),
    .rsp_credit        (1'b0),
    .ack_valid         (controls[5]),
    .ack_id            (),
    .flush             (1'b0)
  );

  // Core clock, 1 GHz
  always #0.5 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
      reset_edges = 4;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (reset_edges < 1) begin
      $fatal(1, "RESET ERROR: the bank takes its reset at a clock edge, so +reset_edges must be 1 or more");
    end

    // Run from the unknown start, then reset across the given number of rising edges
    repeat (3) @(negedge core_clk);
    unknown_at_start = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown_at_start += $isunknown(controls[output_index]);
    end
    $display("RESET START %0d of %0d control outputs unknown before the reset", unknown_at_start, OUTPUTS);
    core_rst_n = 1'b0;
    repeat (reset_edges) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("RESET released at %0.1f ns after %0d rising edges, inputs idle", $realtime, reset_edges);

    // Sample every control output at each falling edge from the release on
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      first_unknown[output_index] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(controls[output_index])) begin
          unknown_cycles[output_index]++;
          if (first_unknown[output_index] < 0) begin
            first_unknown[output_index] = cycle;
          end
        end else if (controls[output_index]) begin
          high_cycles[output_index]++;
        end
      end
      @(negedge core_clk);
    end

    // Report each output and the verdict
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index] != 0) begin
        failed++;
        $display("RESET OUTPUT %s FAIL unknown in %0d of %0d cycles, first in cycle %0d", names[output_index],
                 unknown_cycles[output_index], cycles, first_unknown[output_index]);
      end else begin
        $display("RESET OUTPUT %s PASS known in %0d cycles, high in %0d", names[output_index], cycles,
                 high_cycles[output_index]);
      end
    end
    if (unknown_at_start == 0) begin
      $display("RESET FAIL every control output was known before the reset, so the run did not start unknown");
    end else if (failed != 0) begin
      $display("RESET FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("RESET PASS %0d control outputs known for %0d cycles", OUTPUTS, cycles);
    end
    $finish;
  end

endmodule
