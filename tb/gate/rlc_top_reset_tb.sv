// Endpoint four-state reset bench

`timescale 1ns/1ps

module rlc_top_reset_tb;

  localparam int CORE_OUTPUTS = 7;

  logic                    core_clk = 1'b1;
  logic                    ring_clk = 1'b1;
  logic                    core_rst_n = 1'b1;
  logic                    ring_rst_n = 1'b1;
  logic [CORE_OUTPUTS-1:0] controls;
  logic                    ring_out_valid;
  string                   names [CORE_OUTPUTS + 1] = '{"client0_req_credit", "client0_rsp_valid",
                                                       "client1_req_credit", "client1_rsp_valid", "link_miss_valid",
                                                       "link_inv_credit", "link_ack_valid", "ring_out_valid"};
  int                      reset_edges;
  int                      cycles;
  int                      ring_cycles;
  int                      first_unknown [CORE_OUTPUTS + 1];
  int                      unknown_cycles [CORE_OUTPUTS + 1];
  int                      high_cycles [CORE_OUTPUTS + 1];
  int                      checked_cycles [CORE_OUTPUTS + 1];
  int                      unknown_at_start;
  int                      bank_reset_edges;
  int                      failed;

  rlc_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .client0_req_valid  (1'b0),
    .client0_req_data   (64'd0),
    .client0_req_credit (controls[0]),
    .client0_rsp_valid  (controls[1]),
    .client0_rsp_tag    (),
    .client0_rsp_data   (),
    .client0_rsp_credit (1'b0),
    .client1_req_valid  (1'b0),
    .client1_req_data   (64'd0),
    .client1_req_credit (controls[2]),
    .client1_rsp_valid  (controls[3]),
    .client1_rsp_tag    (),
    .client1_rsp_data   (),
    .client1_rsp_credit (1'b0),
    .link_miss_valid    (controls[4]),
    .link_miss_data     (),
    .link_miss_credit   (1'b0),
    .link_fill_valid    (1'b0),
    .link_fill_id       (7'd0),
    .link_fill_data     (512'd0),
    .link_inv_valid     (1'b0),
    .link_inv_data      (48'd0),
    .link_inv_credit    (controls[5]),
    .link_ack_valid     (controls[6]),
    .link_ack_id        (),
    .ring_in_valid      (1'b0),
    .ring_in_data       (48'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (),
    .scan_en            (1'b0),
    .scan_in            (105'd0),
    .scan_out           ()
  );

  // Core clock at 1 GHz, ring clock at 100 MHz
  // Core falling edges fall on odd half nanoseconds and ring edges on multiples of 5 ns, so they never meet.
  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Record one sample of an output
  task automatic sample(input int index, input logic value, input int cycle);
    checked_cycles[index]++;
    if ($isunknown(value)) begin
      unknown_cycles[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
    end else if (value) begin
      high_cycles[index]++;
    end
  endtask

  // Count the core edges at which bank 0 sees its reset
  always @(posedge core_clk) begin
    if (dut.u_bank_0.core_rst_n === 1'b0) begin
      bank_reset_edges++;
    end
  end

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
      reset_edges = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    ring_cycles = cycles / 10;
    for (int index = 0; index <= CORE_OUTPUTS; index++) begin
      first_unknown[index] = -1;
    end

    // Run from the unknown start
    repeat (3) @(negedge core_clk);
    unknown_at_start = $isunknown(ring_out_valid);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      unknown_at_start += $isunknown(controls[index]);
    end
    $display("RESET START %0d of %0d control outputs unknown before the reset", unknown_at_start, CORE_OUTPUTS + 1);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (!$isunknown(controls[index])) begin
        $display("RESET START %s known before the reset", names[index]);
      end
    end
    if (!$isunknown(ring_out_valid)) begin
      $display("RESET START ring_out_valid known before the reset");
    end
    bank_reset_edges = 0;

    // Assert both resets together; with no edge asked for, the pulses fall between edges
    fork
      begin
        core_rst_n = 1'b0;
        if (reset_edges == 0) begin
          #0.25;
        end else begin
          repeat (reset_edges) @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        $display("RESET core_rst_n released at %0.2f ns after %0d core edges", $realtime, reset_edges);

        // A pulse between edges reaches the logic at the next rising edge, so sampling starts after it
        if (reset_edges == 0) begin
          @(posedge core_clk);
        end

        // Sample the core outputs at each falling edge from the release on
        for (int cycle = 0; cycle < cycles; cycle++) begin
          @(negedge core_clk);
          for (int index = 0; index < CORE_OUTPUTS; index++) begin
            sample(index, controls[index], cycle);
          end
        end
      end
      begin
        ring_rst_n = 1'b0;
        if (reset_edges == 0) begin
          #0.25;
        end else begin
          repeat (reset_edges) @(posedge ring_clk);
          #0.25;
        end
        ring_rst_n = 1'b1;
        $display("RESET ring_rst_n released at %0.2f ns after %0d ring edges", $realtime, reset_edges);
        if (reset_edges == 0) begin
          @(posedge ring_clk);
        end

        // Sample the ring output at each ring falling edge from the release on
        for (int cycle = 0; cycle < ring_cycles; cycle++) begin
          @(negedge ring_clk);
          sample(CORE_OUTPUTS, ring_out_valid, cycle);
        end
      end
    join
    $display("RESET bank 0 saw its reset at %0d core edges", bank_reset_edges);

    // Report each output and the verdict
    failed = 0;
    for (int index = 0; index <= CORE_OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("RESET OUTPUT %s FAIL unknown in %0d of %0d cycles, first in cycle %0d", names[index],
                 unknown_cycles[index], checked_cycles[index], first_unknown[index]);
      end else begin
        $display("RESET OUTPUT %s PASS known in %0d cycles, high in %0d", names[index], checked_cycles[index],
                 high_cycles[index]);
      end
    end
    if (unknown_at_start == 0) begin
      $display("RESET FAIL every control output was known before the reset, so the run did not start unknown");
    end else if (failed != 0) begin
      $display("RESET FAIL %0d of %0d control outputs unknown after reset", failed, CORE_OUTPUTS + 1);
    end else begin
      $display("RESET PASS %0d control outputs known for %0d core and %0d ring cycles", CORE_OUTPUTS + 1, cycles,
               ring_cycles);
    end
    $finish;
  end

endmodule
