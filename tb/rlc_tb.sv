// Endpoint testbench

module rlc_tb;

  import rlc_tb_pkg::*;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [1:0]   req_valid;
  logic [63:0]  req_data [2];
  logic [1:0]   req_credit;
  logic [1:0]   rsp_valid;
  logic [15:0]  rsp_tag [2];
  logic [511:0] rsp_data [2];
  logic [1:0]   rsp_credit;
  logic         link_miss_valid;
  logic [63:0]  link_miss_data;
  logic         link_miss_credit;
  logic         link_fill_valid;
  logic [6:0]   link_fill_id;
  logic [511:0] link_fill_data;
  logic         link_inv_valid;
  logic [47:0]  link_inv_data;
  logic         link_inv_credit;
  logic         link_ack_valid;
  logic [8:0]   link_ack_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [104:0] scan_in = '0;
  logic [104:0] scan_out;

  real          period_ns = 1.0;
  string        test = "directed";
  int           seed = 1;
  bit           scan_noise = 0;

  // Take the endpoint's pending fills from its configuration, which tb/run.sh can replace
  localparam int PENDING_FILLS = rlc_config_pkg::PENDING_FILLS;

  rlc_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .client0_req_valid  (req_valid[0]),
    .client0_req_data   (req_data[0]),
    .client0_req_credit (req_credit[0]),
    .client0_rsp_valid  (rsp_valid[0]),
    .client0_rsp_tag    (rsp_tag[0]),
    .client0_rsp_data   (rsp_data[0]),
    .client0_rsp_credit (rsp_credit[0]),
    .client1_req_valid  (req_valid[1]),
    .client1_req_data   (req_data[1]),
    .client1_req_credit (req_credit[1]),
    .client1_rsp_valid  (rsp_valid[1]),
    .client1_rsp_tag    (rsp_tag[1]),
    .client1_rsp_data   (rsp_data[1]),
    .client1_rsp_credit (rsp_credit[1]),
    .link_miss_valid    (link_miss_valid),
    .link_miss_data     (link_miss_data),
    .link_miss_credit   (link_miss_credit),
    .link_fill_valid    (link_fill_valid),
    .link_fill_id       (link_fill_id),
    .link_fill_data     (link_fill_data),
    .link_inv_valid     (link_inv_valid),
    .link_inv_data      (link_inv_data),
    .link_inv_credit    (link_inv_credit),
    .link_ack_valid     (link_ack_valid),
    .link_ack_id        (link_ack_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  rlc_ref_model #(
    .PENDING_FILLS (PENDING_FILLS)
  ) model (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .miss_valid     (link_miss_valid),
    .miss_data      (link_miss_data),
    .miss_credit    (link_miss_credit),
    .fill_valid     (link_fill_valid),
    .fill_id        (link_fill_id),
    .fill_data      (link_fill_data),
    .inv_valid      (link_inv_valid),
    .inv_data       (link_inv_data),
    .inv_credit     (link_inv_credit),
    .ack_valid      (link_ack_valid),
    .ack_id         (link_ack_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the ring clock at 3.3 ns, so that its edges never meet the core clock's.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Drive noise on the scan inputs, which functional mode ignores
  always @(posedge core_clk)
    if (scan_noise)
      scan_in <= {$urandom(), $urandom(), $urandom(), $urandom()};

  // Watchdog

  real watchdog_us = 400.0;

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    model.fail($sformatf("watchdog: run %s not finished after %0.0f us", test, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Resets

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(0.41 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int hold);
    assert_core_reset();
    repeat (hold) @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic wait_core_ready();
    model.wait_cycles(60);
  endtask

  task automatic start_up();
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (20) @(posedge core_clk);
        release_core_reset();
      end
      begin
        repeat (3) @(posedge ring_clk);
        #3.7;
        ring_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    repeat (4) @(negedge ring_clk);
  endtask

  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model.core_period_ns = period_ns;
    model.seed_random(seed);
    configure();
    $display("[%0.1f ns] run %s seed %0d, core clock %0.3f ns", $realtime, test, seed, period_ns);
    start_up();
    run_tests(test);
    model.finish_run();
  end

  // Run the tests of a comma-separated list in turn
  task automatic run_tests(input string names);
    int start;
    start = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        run_test(names.substr(start, k - 1));
        start = k + 1;
      end
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed":    test_directed();
      "random":      test_random();
      "full":        test_full();
      "inv_race":    test_inv_race();
      "ring":        test_ring();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "workload":    test_workload();
      "bank_hits":   test_bank_hits();
      "bank_invalidations": test_bank_invalidations();
      "mixed":       test_mixed();
      "one_bank":    test_one_bank();
      "replacement": test_replacement();
      "reset_stale": test_reset_stale();
      "fill_stall":  test_fill_stall();
      "partner_race": test_partner_race();
      "entries":     test_entries();
      "set_overlap": test_set_overlap();
      default:       model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Settings taken at the first reset

  task automatic configure();
    case (test)
      "directed": begin
        model.rsp_credit_count = '{8, 3};
        model.rsp_credit_delay_max = '{0, 4};
        model.miss_credit_count = 4;
        model.fill_delay_min = 3;
        model.fill_delay_max = 25;
      end
      "random": begin
        model.rsp_credit_count[0] = 1 + model.core_random(8);
        model.rsp_credit_count[1] = 1 + model.core_random(8);
        model.rsp_credit_delay_max[0] = model.core_random(7);
        model.rsp_credit_delay_max[1] = model.core_random(7);
        model.miss_credit_count = 1 + model.core_random(6);
        model.miss_credit_delay_max = model.core_random(4);
        model.fill_delay_min = model.core_random(5);
        model.fill_delay_max = 10 + model.core_random(110);
        model.long_fill_per_mille = model.core_random(30);
        model.dup_fill_percent = 3;
        model.inv_per_mille = 20 + model.core_random(60);
        model.request_percent[0] = 30 + model.core_random(71);
        model.request_percent[1] = 30 + model.core_random(71);
        model.random_reserved = 1;
        scan_noise = 1;
        watchdog_us = 150.0;
      end
      "full": begin
        model.miss_credit_count = 8;
        model.fill_delay_min = 2;
        model.fill_delay_max = 12;
      end
      "inv_race": begin
        model.miss_credit_count = 4;
        model.fill_delay_min = 6;
        model.fill_delay_max = 12;
      end
      "core_reset": begin
        model.rsp_credit_delay_max = '{2, 2};
        watchdog_us = 150.0;
      end
      "ring_reset": begin
        watchdog_us = 150.0;
      end
      "replacement": begin
        model.miss_credit_count = 8;
        model.fill_delay_min = 40;
        model.fill_delay_max = 160;
      end
      "workload", "mixed", "one_bank", "bank_hits", "bank_invalidations": begin
        model.miss_credit_count = 8;
        model.fill_delay_min = 64;
        model.fill_delay_max = 64;
      end
      default: begin
      end
    endcase
  endtask

  // Directed cases

  task automatic test_directed();
    logic [38:0] line_a;
    logic [38:0] line_b;
    logic [38:0] line_c;
    logic [38:0] line_d;
    logic [38:0] line_e;
    logic [38:0] line_f;
    logic [38:0] line_g;
    logic [38:0] line_h;
    logic [38:0] line_k;
    logic [38:0] spread [8];
    logic [38:0] busy [12];
    logic [31:0] value;
    longint      when;

    // Miss, then hits from both clients
    $display("[%0.1f ns] directed: miss and hits", $realtime);
    line_a = model.make_line(2'd0, 1, 101);
    model.request(0, line_a);
    model.wait_idle("miss");
    model.expect_misses(line_a, 1, "first request of a line");
    model.request(0, line_a);
    model.request(1, line_a);
    model.request(1, line_a);
    model.wait_idle("hits");
    model.expect_misses(line_a, 1, "requests of a resident line");

    // Merge two clients on one line in one cycle
    $display("[%0.1f ns] directed: merges", $realtime);
    line_b = model.make_line(2'd1, 2, 102);
    when = model.cycle + 4;
    model.request_at(0, line_b, when);
    model.request_at(1, line_b, when);
    model.wait_idle("same-cycle requests");
    if (model.last_accept[0] != when || model.last_accept[1] != when)
      model.fail("bench fault: the two same-cycle requests were not sent in one cycle");
    model.expect_misses(line_b, 1, "two clients on one line in one cycle");

    // Merge two requests of one client, in consecutive cycles
    line_c = model.make_line(2'd2, 3, 103);
    model.request(0, line_c);
    model.request(0, line_c);
    model.request(1, line_c);
    model.wait_idle("requests of one client to one line");
    model.expect_misses(line_c, 1, "two requests of one client to one line");

    // Reuse one tag for two lines
    line_d = model.make_line(2'd3, 4, 104);
    line_e = model.make_line(2'd3, 5, 105);
    model.request_tagged(1, line_d, 16'h0abc);
    model.request_tagged(1, line_e, 16'h0abc);
    model.request_tagged(1, line_d, 16'h0abc);
    model.wait_idle("one tag on two lines");

    // Return fills in reverse order so that responses overtake each other
    $display("[%0.1f ns] directed: fills out of order", $realtime);
    model.hold_fills = 1;
    for (int k = 0; k < 8; k++) begin
      spread[k] = model.make_line(2'(k), 10 + k, 110 + k);
      model.request(k % 2, spread[k]);
      model.request((k + 1) % 2, spread[k]);
    end
    for (int k = 0; k < 8; k++)
      model.wait_misses(spread[k], 1, "misses to four banks");
    model.hold_fills = 0;
    for (int k = 0; k < 8; k++)
      void'(model.release_fill(spread[k], model.cycle + 3 + 2 * (7 - k)));
    model.wait_idle("fills out of order");

    // Invalidate a resident line
    $display("[%0.1f ns] directed: invalidations", $realtime);
    model.invalidate(line_a);
    model.wait_acks("invalidation of a resident line");
    model.request(1, line_a);
    model.wait_idle("request after invalidation");
    model.expect_misses(line_a, 2, "request after the acknowledge of an invalidation of a resident line");

    // Invalidate a pending line, then release the old fill first
    line_f = model.make_line(2'd1, 20, 120);
    model.hold_fills = 1;
    model.request(0, line_f);
    model.wait_misses(line_f, 1, "miss of a line to invalidate while pending");
    model.invalidate(line_f);
    model.wait_acks("invalidation of a pending line");
    model.request(1, line_f);
    model.wait_misses(line_f, 2, "request after the acknowledge of an invalidation of a pending line");
    model.hold_fills = 0;
    void'(model.release_held_fill(line_f, 0, model.cycle + 2));
    model.wait_cycles(12);
    void'(model.release_held_fill(line_f, 0, model.cycle + 2));
    model.wait_idle("old fill first");
    model.request(0, line_f);
    model.wait_idle("hit after refill");
    model.expect_misses(line_f, 2, "request of a line refilled after its invalidation");

    // Invalidate a pending line, then release the new fill first
    line_g = model.make_line(2'd2, 21, 121);
    model.hold_fills = 1;
    model.request(1, line_g);
    model.wait_misses(line_g, 1, "miss of a line to invalidate while pending");
    model.invalidate(line_g);
    model.wait_acks("invalidation of a pending line");
    model.request(0, line_g);
    model.request(1, line_g);
    model.wait_misses(line_g, 2, "requests after the acknowledge of an invalidation of a pending line");
    model.hold_fills = 0;
    void'(model.release_held_fill(line_g, 1, model.cycle + 2));
    model.wait_cycles(12);
    void'(model.release_held_fill(line_g, 1, model.cycle + 2));
    model.wait_idle("new fill first");
    model.request(0, line_g);
    model.wait_idle("hit after refill");
    model.expect_misses(line_g, 2, "request of a line whose marked fill came last");

    // Invalidate an absent line, and several lines of one bank back to back
    line_h = model.make_line(2'd2, 30, 130);
    model.invalidate(line_h);
    model.wait_acks("invalidation of an absent line");
    model.expect_misses(line_h, 0, "invalidation of an absent line");
    for (int k = 0; k < 6; k++)
      model.invalidate(model.make_line(2'd3, 40 + k, 140 + k));
    model.invalidate(line_d);
    model.invalidate(line_e);
    model.invalidate(line_b);
    model.wait_acks("invalidations in a row");

    // Flush resident lines
    $display("[%0.1f ns] directed: flush", $realtime);
    model.ring_write(REG_CONTROL, 32'h1, "flush");
    model.request(0, line_a);
    model.request(1, line_c);
    model.request(0, spread[3]);
    model.wait_idle("requests after a flush");
    model.expect_misses(line_a, 3, "request after a flush");
    model.expect_misses(line_c, 2, "request after a flush");
    model.expect_misses(spread[3], 2, "request after a flush");

    // Flush with a fill pending
    line_k = model.make_line(2'd0, 50, 150);
    model.hold_fills = 1;
    model.request(0, line_k);
    model.wait_misses(line_k, 1, "miss before a flush");
    model.ring_write(REG_CONTROL, 32'h1, "flush with a fill pending");
    model.request(1, line_k);
    model.wait_misses(line_k, 2, "request after a flush must not merge onto the marked fill");
    model.hold_fills = 0;
    model.release_all_fills(4);
    model.wait_idle("flush with a fill pending");
    model.request(0, line_k);
    model.wait_idle("hit after the flush");
    model.expect_misses(line_k, 2, "request of a line refilled after a flush");

    // Read CONTROL and ID
    model.ring_read(REG_CONTROL, "CONTROL", value);
    model.ring_read(REG_ID, "ID", value);

    // Send invalidations in bursts, over four banks and into one bank
    $display("[%0.1f ns] directed: invalidation bursts", $realtime);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++)
        model.invalidate(model.make_line(2'(k % 4), 60 + round, 1300 + 8 * round + k));
      model.wait_acks("burst over four banks");
    end
    for (int b = 0; b < 4; b++)
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 8; k++)
          model.invalidate(model.make_line(2'(b), 70 + k, 1400 + 32 * b + 8 * round + k));
        model.wait_acks("burst into one bank");
      end

    // Queue invalidations behind installs, five at a time so that the last one waits at every place of the router's queue
    $display("[%0.1f ns] directed: invalidations behind installs", $realtime);
    for (int b = 0; b < 4; b++)
      for (int round = 0; round < 8; round++) begin
        model.hold_fills = 1;
        for (int k = 0; k < 12; k++) begin
          busy[k] = model.make_line(2'(b), 80 + k, 7000 + 1024 * b + 16 * round + k);
          model.request(k % 2, busy[k]);
        end
        for (int k = 0; k < 12; k++)
          model.wait_misses(busy[k], 1, "lines to install");
        model.hold_fills = 0;
        for (int k = 0; k < 12; k++)
          void'(model.release_fill(busy[k], model.cycle + 3 + k));
        model.wait_cycles(5);
        for (int k = 0; k < 5; k++)
          model.invalidate(model.make_line(2'(b), 100 + k, 7500 + 1024 * b + 8 * round + k));
        model.wait_idle("invalidations behind installs");
      end

    // Miss and hit once in every set of every bank
    $display("[%0.1f ns] directed: every set", $realtime);
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.request((b + set) % 2, model.make_line(2'(b), set, 2000 + 128 * b + set));
    model.wait_idle("miss in every set");
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.request((b + set + 1) % 2, model.make_line(2'(b), set, 2000 + 128 * b + set));
    model.wait_idle("hit in every set");
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.expect_misses(model.make_line(2'(b), set, 2000 + 128 * b + set), 1, "second request in a set of its own");
  endtask

  // Random traffic over a few colliding lines

  task automatic test_random();
    logic [31:0] value;
    model.line_pool.delete();
    for (int k = 0; k < 6; k++)
      model.line_pool.push_back(model.make_line(2'd1, 9, 200 + k));
    for (int k = 0; k < 4; k++)
      model.line_pool.push_back(model.make_line(2'd2, 9, 210 + k));
    for (int k = 0; k < 6; k++)
      model.line_pool.push_back(model.make_line(2'(model.core_random(4)), model.core_random(128), 220 + k));
    $display("[%0.1f ns] random: responses credits %0d/%0d, miss credits %0d, fill delay %0d to %0d, request %0d/%0d %%, invalidation %0d per mille",
             $realtime, model.rsp_credit_count[0], model.rsp_credit_count[1], model.miss_credit_count,
             model.fill_delay_min, model.fill_delay_max, model.request_percent[0], model.request_percent[1],
             model.inv_per_mille);
    model.random_traffic = 1;
    model.ring_traffic = 1;
    for (int k = 0; k < 6; k++) begin
      model.wait_cycles(2000);
      $display("[%0.1f ns] random: %0d requests, %0d miss requests, %0d acknowledges", $realtime,
               model.requests_total[0] + model.requests_total[1], model.misses_total, model.acks_total);
    end
    model.random_traffic = 0;
    model.ring_traffic = 0;
    scan_noise = 0;
    model.wait_idle("end of random traffic");
    model.wait_ring_idle("end of random ring traffic");

    // Check the dropped fills in ERROR, then clear it
    model.ring_read(REG_ERROR, "ERROR after random traffic", value);
    $display("[%0.1f ns] random: register ERROR reads %h", $realtime, value);
    model.ring_write(REG_ERROR, 32'h1, "ERROR clear");
    model.ring_read(REG_ERROR, "ERROR after clear", value);
  endtask

  // Every table of one bank filled while its fills are held

  task automatic wait_stall(input string what, output longint accepted);
    longint last_total;
    int     quiet;
    quiet = 0;
    last_total = -1;
    while (quiet < 300) begin
      model.wait_cycles(1);
      accepted = model.requests_total[0] + model.requests_total[1];
      quiet = (accepted == last_total) ? quiet + 1 : 0;
      last_total = accepted;
    end
    $display("[%0.1f ns] %s: %0d requests taken, %0d fills pending, %0d/%0d requests waiting", $realtime, what,
             accepted, model.misses.size(), model.send_queue[0].size(), model.send_queue[1].size());
  endtask

  // Fill every entry of one bank beside resident lines, with merges onto each entry
  task automatic fill_entries(input logic [1:0] bank);
    logic [38:0] resident [40];
    logic [38:0] lines [40];
    longint      accepted;
    int          first;

    $display("[%0.1f ns] full: bank %0d entries", $realtime, bank);
    for (int k = 0; k < 40; k++) begin
      resident[k] = model.make_line(bank, k, 3000 + 64 * bank + k);
      lines[k] = model.make_line(bank, k, 3500 + 64 * bank + k);
      model.request(k % 2, resident[k]);
    end
    model.wait_idle("resident lines");
    model.wait_cycles(150);

    // Miss on 40 lines, five requests each, with every fill held
    model.hold_fills = 1;
    for (int k = 0; k < 40; k++)
      for (int r = 0; r < 5; r++)
        model.request(k % 2, lines[k]);
    wait_stall("full: pending fills", accepted);
    if (model.misses.size() != model.PENDING_FILLS)
      model.fail($sformatf("bank %0d holds %0d pending fills with 40 lines missing, expected %0d",
                           bank, model.misses.size(), model.PENDING_FILLS));

    // Invalidate four pending and four absent lines while the bank is full, keeping the high entries
    first = 0;
    for (int k = 0; k < 4; k++) begin
      model.invalidate(lines[first + k]);
      model.invalidate(model.make_line(bank, 100 + k, 3900 + 8 * bank + k));
    end
    model.wait_acks("invalidations while the bank is full");
    for (int k = 0; k < 4; k++)
      model.request(k % 2, lines[first + k]);
    model.wait_cycles(50);

    // Release every fill, with invalidations queued behind the answers, then ask for every line again
    model.hold_fills = 0;
    model.release_all_fills(40);
    model.wait_cycles(30);
    for (int k = 0; k < 8; k++)
      model.invalidate(model.make_line(bank, 104 + k, 3950 + 8 * bank + k));
    model.wait_idle("release of a full bank", 20000);
    for (int k = 0; k < 4; k++)
      model.expect_misses(lines[first + k], 2, "line invalidated while its fill was held");
    for (int k = 0; k < 40; k++) begin
      model.request(k % 2, lines[k]);
      model.request((k + 1) % 2, resident[k]);
    end
    model.wait_idle("hits after the release");
    for (int k = 0; k < 40; k++) begin
      model.expect_misses(resident[k], 1, "resident line beside an entry of a full bank");
      if (k < first || k >= first + 4)
        model.expect_misses(lines[k], 1, "line of a full bank after its fill");
    end
  endtask

  // Install into the other way of a pending line's tag word, with the pending line in every entry
  task automatic refresh_partners(input logic [1:0] bank);
    logic [38:0] resident [32];
    logic [38:0] pending [32];
    logic [38:0] other [32];
    logic [38:0] filler [16];
    int          half;

    $display("[%0.1f ns] full: bank %0d partner tags", $realtime, bank);
    half = model.PENDING_FILLS / 2;
    for (int k = 0; k < 2 * half; k++) begin
      resident[k] = model.make_line(bank, 40 + k, 4000 + 64 * bank + k);
      pending[k] = model.make_line(bank, 40 + k, 4300 + 64 * bank + k);
      other[k] = model.make_line(bank, 40 + k, 4600 + 64 * bank + k);
      model.request(k % 2, resident[k]);
    end
    model.wait_idle("resident lines");

    // Take the low entries first with lines of other sets, then the pending lines
    for (int round = 0; round < 2; round++) begin
      model.hold_fills = 1;
      if (round == 1) begin
        for (int k = 0; k < half; k++) begin
          filler[k] = model.make_line(bank, 100 + k, 4900 + 64 * bank + k);
          model.request(k % 2, filler[k]);
        end
        for (int k = 0; k < half; k++)
          model.wait_misses(filler[k], 1, "lines of other sets");
      end
      for (int k = round * half; k < (round + 1) * half; k++)
        model.request(k % 2, pending[k]);
      for (int k = round * half; k < (round + 1) * half; k++)
        model.wait_misses(pending[k], 1, "pending lines");

      // Invalidate the resident lines and give their ways to other lines
      for (int k = round * half; k < (round + 1) * half; k++)
        model.invalidate(resident[k]);
      model.wait_acks("invalidations of resident lines");
      if (round == 1) begin
        for (int k = 0; k < half; k++)
          void'(model.release_fill(filler[k], model.cycle + 2 + k));
        model.wait_cycles(half + 40);
      end
      for (int k = round * half; k < (round + 1) * half; k++)
        model.request(k % 2, other[k]);
      for (int k = round * half; k < (round + 1) * half; k++)
        model.wait_misses(other[k], 1, "lines for the freed ways");
      model.hold_fills = 0;

      // Install the other lines first, then the pending lines
      for (int k = round * half; k < (round + 1) * half; k++)
        void'(model.release_fill(other[k], model.cycle + 2 + k - round * half));
      model.wait_cycles(half + 40);
      model.release_all_fills(half);
      model.wait_idle("installs of pending lines");

      // The invalidated lines must miss, and the installed ones keep their data
      for (int k = round * half; k < (round + 1) * half; k++) begin
        model.request(k % 2, resident[k]);
        model.request((k + 1) % 2, other[k]);
        model.request(k % 2, pending[k]);
      end
      model.wait_idle("lookups beside refreshed partner tags");
      for (int k = round * half; k < (round + 1) * half; k++) begin
        model.expect_misses(resident[k], 2, "invalidated line whose way was given to another line");
        model.expect_misses(other[k], 1, "line installed in the partner way of a pending line");
        model.expect_misses(pending[k], 1, "pending line installed beside a refreshed partner tag");
      end
    end
  endtask

  // Give every entry merged targets and release all fills together, so that answers of several entries interleave
  task automatic answers_interleaved(input logic [1:0] bank);
    logic [38:0] lines [32];

    $display("[%0.1f ns] full: bank %0d answers of every entry", $realtime, bank);
    model.hold_fills = 1;
    for (int k = 0; k < model.PENDING_FILLS; k++) begin
      lines[k] = model.make_line(bank, 64 + k, 5600 + 32 * bank + k);
      for (int r = 0; r < 4; r++)
        model.request((r + k) % 2, lines[k]);
    end
    for (int k = 0; k < model.PENDING_FILLS; k++)
      model.wait_misses(lines[k], 1, "lines of every entry");
    model.wait_cycles(40);
    model.hold_fills = 0;
    model.release_all_fills(0);
    model.wait_idle("answers of every entry");
  endtask

  task automatic test_full();
    logic [38:0] merged [4];
    longint      accepted;

    for (int b = 0; b < 4; b++) begin
      fill_entries(2'(b));
      refresh_partners(2'(b));
      answers_interleaved(2'(b));
    end

    // Merge onto four lines until the target rows run out
    $display("[%0.1f ns] full: merges onto four lines with fills held", $realtime);
    model.hold_fills = 1;
    for (int k = 0; k < 4; k++)
      merged[k] = model.make_line(2'd2, 110 + k, 5400 + k);
    for (int r = 0; r < 50; r++)
      for (int k = 0; k < 4; k++)
        model.request((r + k) % 2, merged[k]);
    wait_stall("full: target rows", accepted);
    for (int k = 0; k < 4; k++)
      model.expect_misses(merged[k], 1, "line with many merged requests");

    // Release them while new misses queue behind the answers
    model.hold_fills = 0;
    model.release_all_fills(0);
    for (int k = 0; k < 16; k++)
      model.request(k % 2, model.make_line(2'd2, 112 + k, 5450 + k));
    model.wait_idle("release of the merged requests", 20000);

    // Keep every invalidation the link has credit for in one bank, behind its installs and answers
    for (int b = 0; b < 4; b++)
      invalidations_behind_answers(2'(b), 0);

    // Hold bank 0's invalidations again five places further on in the router's order queue for the bank. The
    // bank takes five at once and the other five wait, so over both rounds one waits in each of the ten places.
    for (int k = 0; k < model.INV_CREDITS / 2; k++)
      model.invalidate(model.make_line(2'd0, 80 + k, 5580 + k));
    model.wait_acks("invalidations between the rounds");
    invalidations_behind_answers(2'd0, 1);
  endtask

  task automatic invalidations_behind_answers(input logic [1:0] bank, input int round);
    logic [38:0] merged [4];
    longint      answered;
    int          waited;

    $display("[%0.1f ns] full: bank %0d invalidations behind answers, round %0d", $realtime, bank, round);
    model.hold_fills = 1;
    for (int k = 0; k < 4; k++)
      merged[k] = model.make_line(bank, 60 + k, 5500 + 300 * round + 8 * bank + k);
    for (int r = 0; r < 24; r++)
      for (int k = 0; k < 4; k++)
        model.request((r + k) % 2, merged[k]);
    for (int k = 0; k < 4; k++)
      model.wait_misses(merged[k], 1, "lines with merged requests");
    model.wait_cycles(60);

    // Send the invalidations once the answers have started
    model.inv_peak = 0;
    model.hold_fills = 0;
    answered = model.responses_total[0] + model.responses_total[1];
    for (int k = 0; k < 4; k++)
      void'(model.release_fill(merged[k], model.cycle + 2 + k));
    waited = 0;
    while (model.responses_total[0] + model.responses_total[1] == answered && waited < 200) begin
      model.wait_cycles(1);
      waited++;
    end
    model.wait_cycles(8);
    for (int k = 0; k < model.INV_CREDITS; k++)
      model.invalidate((k % 2 == 0 && k < 8) ? merged[k / 2]
                                             : model.make_line(bank, 70 + k, 5540 + 300 * round + 8 * bank + k));
    model.wait_acks("invalidations behind answers");
    model.wait_idle("answers with invalidations queued");
    $display("[%0.1f ns] full: bank %0d held %0d invalidations at once", $realtime, bank, model.inv_peak);
    if (model.inv_peak < model.INV_CREDITS)
      model.fail($sformatf("bench fault: bank %0d held at most %0d invalidations at once, expected %0d",
                           bank, model.inv_peak, model.INV_CREDITS));

    // Invalidated lines miss again
    for (int k = 0; k < 4; k++)
      model.request(k % 2, merged[k]);
    model.wait_idle("lookups after invalidations behind answers");
    for (int k = 0; k < 4; k++)
      model.expect_misses(merged[k], 2, "line invalidated while its targets were answered");
  endtask

  // An invalidation racing a fill through the pipeline

  task automatic test_inv_race();
    logic [38:0] line;
    longint      fill_edge;
    int          index;
    int unsigned version;

    index = 0;
    for (int offset = -10; offset <= 20; offset++) begin
      line = model.make_line(2'(index), 40 + index, 500 + index);
      model.hold_fills = 1;
      model.request(index % 2, line);
      model.wait_misses(line, 1, "miss of the raced line");
      model.hold_fills = 0;

      // Place the fill and the invalidation, and look the line up every cycle around them
      fill_edge = model.cycle + 20;
      if (model.release_fill(line, fill_edge) != 1)
        model.fail("bench fault: no held fill to race");
      model.invalidate_at(line, fill_edge + offset);
      for (longint when = fill_edge - 12; when <= fill_edge + 30; when++)
        model.request_at(int'(when % 2), line, when);
      model.wait_idle($sformatf("race at offset %0d", offset));
      if (!model.fill_arrived_at(line, fill_edge) || model.last_inv_arrival != fill_edge + offset)
        model.fail($sformatf("bench fault: race at offset %0d not placed (invalidation at %0d from the fill)",
                             offset, model.last_inv_arrival - fill_edge));

      // The line must now hold the version written before the invalidation
      version = model.version_of(line);
      model.request((index + 1) % 2, line);
      model.wait_idle("lookup after the race");
      $display("[%0.1f ns] inv_race: offset %0d, %0d miss requests for the line, version %0d", $realtime, offset,
               model.misses_of(line), version);
      index++;
    end

    read_order();
    merge_after_install();
  endtask

  // Wait until the client has no outstanding request of the line
  task automatic wait_answered(input int client, input logic [38:0] line, input string what);
    int  waited;
    bit  open;
    waited = 0;
    do begin
      open = 0;
      for (int k = 0; k < model.outstanding[client].size(); k++)
        if (model.outstanding[client][k].line == line)
          open = 1;
      if (open) begin
        if (waited == 2000) begin
          model.fail($sformatf("%s: client %0d not answered on line %h after %0d cycles", what, client, line, waited));
          return;
        end
        model.wait_cycles(1);
        waited++;
      end
    end while (open);
  endtask

  function automatic int open_requests(input int client, input logic [38:0] line);
    int count;
    count = 0;
    for (int k = 0; k < model.outstanding[client].size(); k++)
      if (model.outstanding[client][k].line == line)
        count++;
    return count;
  endfunction

  // A client that read a new version must not read an older one afterwards
  task automatic read_order();
    logic [38:0] line;
    int unsigned newest;
    int unsigned first;
    bit          early;

    $display("[%0.1f ns] inv_race: read order", $realtime);
    line = model.make_line(2'd2, 121, 9100);

    // Miss from client 0 and hold its fill
    model.hold_fills = 1;
    model.request(0, line);
    model.wait_misses(line, 1, "read order, first miss");

    // Invalidate, so that the held fill is marked
    model.invalidate(line);
    model.wait_acks("read order, first invalidation");

    // Miss from client 1, served with the version after the invalidation and installed
    model.request(1, line);
    model.wait_misses(line, 2, "read order, miss after the acknowledge");
    model.hold_fills = 0;
    if (!model.release_held_fill(line, 1, model.cycle + 2))
      model.fail("bench fault: read order, no held fill for client 1");
    wait_answered(1, line, "read order, client 1");
    model.wait_cycles(20);

    // Write again and hold the invalidation on the link, then serve the marked fill with the newest data
    model.invalidate_delayed(line, model.cycle + 40);
    newest = model.version_of(line);
    if (!model.serve_held_fill(line, 0, model.cycle + 2))
      model.fail("bench fault: read order, no held fill for client 0");

    // Client 0 takes its answer, then reads the line again
    wait_answered(0, line, "read order, client 0");
    early = model.invs.size() != 0 || model.inv_queue.size() != 0;
    first = model.version_read(0, line);
    model.request(0, line);
    model.wait_idle("read order");
    $display("[%0.1f ns] inv_race: read order, client 0 read versions %0d and %0d after version %0d was written, %0d miss requests",
             $realtime, first, model.version_read(0, line), newest, model.misses_of(line));
    if (model.version_read(0, line) < first)
      model.fail($sformatf("read order: client 0 read version %0d of line %h after it had read version %0d",
                           model.version_read(0, line), line, first));
    if (model.version_read(0, line) < newest)
      model.fail($sformatf("read order: client 0 read version %0d of line %h, expected %0d or later",
                           model.version_read(0, line), line, newest));
    if (early)
      model.fail("bench fault: read order, the marked fill answered client 0 before the second invalidation was acknowledged");
  endtask

  // A lookup of a line evicted while its installed entry still answers must not merge onto that entry
  localparam int POOL_LINES = 9;

  task automatic merge_after_install();
    logic [38:0] line_a;
    logic [38:0] line_c;
    logic [38:0] resident [3];
    int          open;
    int          open_at_miss;
    int          waited;

    $display("[%0.1f ns] inv_race: merge after install", $realtime);
    line_a = model.make_line(2'd1, 120, 9200);
    line_c = model.make_line(2'd1, 120, 9201);
    for (int k = 0; k < 3; k++)
      resident[k] = model.make_line(2'd1, 120, 9202 + k);

    // Install D, E and F into ways 0 to 2 of the empty set, one at a time
    for (int k = 0; k < 3; k++) begin
      model.request(k % 2, resident[k]);
      model.wait_idle("merge after install, lines D, E and F");
    end

    // Read A into the free way 3 with its fill held, and merge 100 more reads of A from both clients
    model.hold_fills = 1;
    model.request(0, line_a);
    model.wait_misses(line_a, 1, "merge after install, line A");
    for (int k = 0; k < 100; k++)
      model.request(k % 2, line_a);
    while (model.send_queue[0].size() != 0 || model.send_queue[1].size() != 0)
      model.wait_cycles(1);
    model.wait_cycles(20);

    // Deliver A's fill and wait for its first answer, which follows the install
    open = open_requests(0, line_a) + open_requests(1, line_a);
    void'(model.release_fill(line_a, model.cycle + 2));
    waited = 0;
    while (open_requests(0, line_a) + open_requests(1, line_a) == open && waited < 200) begin
      model.wait_cycles(1);
      waited++;
    end

    // Hit E, F and D, which points the tree at A's way, then read C and deliver its fill at once
    model.request(1, resident[1]);
    model.request(1, resident[2]);
    model.request(1, resident[0]);
    model.request(1, line_c);
    model.wait_misses(line_c, 1, "merge after install, line C");
    model.hold_fills = 0;
    void'(model.release_fill(line_c, model.cycle + 2));
    wait_answered(1, line_c, "merge after install, line C");

    // C's answer follows its install into way 3, so A is evicted while its entry still answers
    model.request(0, line_a);
    model.wait_misses(line_a, 2, "merge after install: lookup of a line evicted while its installed entry answers");
    open_at_miss = open_requests(0, line_a) + open_requests(1, line_a) - 1;
    model.wait_idle("merge after install");
    $display("[%0.1f ns] inv_race: merge after install, %0d miss requests for line A, %0d of its %0d targets open at the second",
             $realtime, model.misses_of(line_a), open_at_miss, open);
    model.expect_misses(line_a, 2, "merge after install: lookup of a line evicted while its installed entry answers");
    model.expect_misses(line_c, 1, "merge after install: line C");

    // Check that A's entry still held targets, beyond the lines of the pool and the two response registers
    if (open_at_miss <= POOL_LINES + 2)
      model.fail($sformatf("bench fault: merge after install, only %0d targets of line A open at its second miss", open_at_miss));

    // A's second allocation evicts E from way 1, so D, F and C must still hit
    model.request(0, resident[0]);
    model.request(1, resident[2]);
    model.request(0, line_c);
    model.wait_idle("merge after install, lines left in the set");
    model.expect_misses(resident[0], 1, "merge after install: line D in way 0");
    model.expect_misses(resident[2], 1, "merge after install: line F in way 2");
    model.expect_misses(line_c, 1, "merge after install: line C in way 3");
  endtask

  // Replacement order in every set

  localparam int SET_LINES = 6;
  localparam int SET_SLOTS = 10;

  logic [38:0] set_line [512][SET_SLOTS];
  int          set_way [512][4];
  bit [2:0]    set_tree [512];
  bit [3:0]    set_reserved [512];
  int          set_misses [512][SET_SLOTS];
  int          set_evicted [512];

  // Point the tree away from the touched way: node 0 picks ways 2-3 when set, nodes 1 and 2 pick the odd way
  function automatic void touch_way(input int key, input int way);
    set_tree[key][0] = (way < 2);
    if (way < 2)
      set_tree[key][1] = (way == 0);
    else
      set_tree[key][2] = (way == 2);
  endfunction

  // Take the first way that is neither valid nor reserved by a held fill. Else follow the tree, but turn to the
  // other half when both ways of its half are reserved and then to the other way when its way is reserved. With
  // all four reserved the plain tree way is taken.
  function automatic int victim_way(input int key);
    bit [3:0] replaceable;
    int       half;
    int       way;
    for (way = 0; way < 4; way++)
      if (set_way[key][way] < 0 && !set_reserved[key][way])
        return way;
    for (way = 0; way < 4; way++)
      replaceable[way] = !set_reserved[key][way];
    if (replaceable == 4'b0000)
      return set_tree[key][0] ? 2 + int'(set_tree[key][2]) : int'(set_tree[key][1]);
    half = int'(set_tree[key][0]);
    if (!replaceable[2 * half] && !replaceable[2 * half + 1])
      half = 1 - half;
    way = 2 * half + int'(set_tree[key][1 + half]);
    if (!replaceable[way])
      way = way ^ 1;
    return way;
  endfunction

  function automatic int way_of(input int key, input int pick);
    for (int way = 0; way < 4; way++)
      if (set_way[key][way] == pick)
        return way;
    return -1;
  endfunction

  task automatic test_replacement();
    int key;
    int choice;
    int pick;
    int way;
    int hits;
    int evictions;

    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++) begin
        key = 128 * b + set;
        for (int k = 0; k < SET_LINES; k++) begin
          set_line[key][k] = model.make_line(2'(b), set, 20000 + SET_LINES * key + k);
          set_misses[key][k] = 0;
        end
        set_way[key] = '{-1, -1, -1, -1};
        set_reserved[key] = 4'b0000;
        set_evicted[key] = -1;
      end

    // Fill the four ways in order, then mix hits, misses and invalidations, one operation a set each round.
    // Asking again for the line just evicted shows at once whether the right way was replaced.
    for (int round = 0; round < 16; round++) begin
      hits = 0;
      evictions = 0;
      for (key = 0; key < 512; key++) begin
        choice = model.core_random(100);
        if (round < 4)
          pick = round;
        else if (choice >= 12 && choice < 50 && set_evicted[key] >= 0)
          pick = set_evicted[key];
        else
          pick = model.core_random(SET_LINES);
        way = way_of(key, pick);
        if (round >= 4 && choice < 12) begin
          if (way >= 0)
            set_way[key][way] = -1;
          model.invalidate(set_line[key][pick]);
          continue;
        end
        if (way >= 0) begin
          hits++;
        end else begin
          way = victim_way(key);
          if (set_way[key][way] >= 0) begin
            evictions++;
            set_evicted[key] = set_way[key][way];
          end
          set_way[key][way] = pick;
          set_misses[key][pick]++;
        end
        touch_way(key, way);
        model.request((key + round) % 2, set_line[key][pick]);
      end
      model.wait_idle($sformatf("replacement round %0d", round));

      // Compare every line's miss count with the rule
      for (key = 0; key < 512; key++)
        for (int k = 0; k < SET_LINES; k++)
          if (model.misses_of(set_line[key][k]) != set_misses[key][k]) begin
            model.fail($sformatf("replacement round %0d, bank %0d set %0d: line %h sent %0d miss requests, expected %0d (ways hold %0d %0d %0d %0d)",
                                 round, key / 128, key % 128, set_line[key][k], model.misses_of(set_line[key][k]),
                                 set_misses[key][k], set_way[key][0], set_way[key][1], set_way[key][2], set_way[key][3]));
            return;
          end
      $display("[%0.1f ns] replacement: round %0d, %0d hits and %0d evictions as expected", $realtime, round, hits, evictions);
    end
    $display("[%0.1f ns] replacement: at most %0d/%0d/%0d/%0d fills pending in banks 0 to 3", $realtime,
             model.pending_peak[0], model.pending_peak[1], model.pending_peak[2], model.pending_peak[3]);
  endtask

  // Ring access

  task automatic test_ring();
    logic [31:0]  value;
    logic [38:0]  line;
    logic [6:0]   last_id;
    int           seq;
    int           seq_busy;
    ring_result_t result;
    ring_result_t result_busy;

    // Registers
    $display("[%0.1f ns] ring: registers", $realtime);
    model.ring_read(REG_ID, "ID", value);
    if (value !== 32'h524C_4301)
      model.fail($sformatf("ID read %h", value));
    model.ring_read(REG_SCRATCH, "SCRATCH after reset", value);
    model.ring_write(REG_SCRATCH, 32'ha5a5_5a5a, "SCRATCH write");
    model.ring_read(REG_SCRATCH, "SCRATCH read", value);
    model.ring_write(REG_SCRATCH, 32'hffff_ffff, "SCRATCH write");
    model.ring_read(REG_SCRATCH, "SCRATCH read", value);
    model.ring_write(REG_SCRATCH, 32'h0000_0001, "SCRATCH write");
    model.ring_read(REG_SCRATCH, "SCRATCH read", value);
    model.ring_read(REG_CONTROL, "CONTROL", value);
    model.ring_write(REG_CONTROL, 32'h0, "CONTROL write 0");
    model.ring_read(REG_ERROR, "ERROR after reset", value);

    // Flush over the ring, seen as a miss of a resident line
    line = model.make_line(2'd1, 7, 600);
    model.request(0, line);
    model.wait_idle("line before the flush");
    model.ring_write(REG_CONTROL, 32'h1, "CONTROL flush");
    model.ring_read(REG_CONTROL, "CONTROL after flush", value);
    model.request(1, line);
    model.wait_idle("line after the flush");
    model.expect_misses(line, 2, "request after a flush over the ring");

    // Drop a fill for an idle slot, then read and clear ERROR
    $display("[%0.1f ns] ring: dropped fills", $realtime);
    model.inject_fill(7'h23);
    model.wait_idle("fill for an idle slot");
    model.ring_read(REG_ERROR, "ERROR after one dropped fill", value);
    if (value[0] !== 1'b1 || value[15:8] !== 8'd1 || value[22:16] !== 7'h23)
      model.fail($sformatf("ERROR after one dropped fill reads %h", value));
    model.ring_write(REG_ERROR, 32'hffff_fffe, "ERROR write without bit 0");
    model.ring_read(REG_ERROR, "ERROR kept", value);
    model.ring_write(REG_ERROR, 32'h1, "ERROR clear");
    model.ring_read(REG_ERROR, "ERROR cleared", value);
    if (value[0] !== 1'b0 || value[15:8] !== 8'd0)
      model.fail($sformatf("ERROR after clear reads %h", value));

    // Repeat a fill for a slot already filled
    model.dup_fill_percent = 100;
    line = model.make_line(2'd3, 8, 601);
    model.request(0, line);
    model.wait_idle("fill sent twice");
    model.dup_fill_percent = 0;
    model.ring_read(REG_ERROR, "ERROR after a repeated fill", value);
    if (value[15:8] !== 8'd1)
      model.fail($sformatf("ERROR after a repeated fill reads %h", value));

    // Saturate the count
    for (int k = 0; k < 260; k++) begin
      last_id = 7'(k * 37);
      model.inject_fill(last_id);
    end
    model.wait_idle("many dropped fills");
    model.ring_read(REG_ERROR, "ERROR saturated", value);
    if (value[15:8] !== 8'd255 || value[22:16] !== last_id)
      model.fail($sformatf("ERROR after 261 dropped fills reads %h", value));
    model.ring_write(REG_ERROR, 32'h1, "ERROR clear");
    model.ring_read(REG_ERROR, "ERROR cleared", value);

    // Addresses that are not registers
    $display("[%0.1f ns] ring: errors, pass-through and the busy rule", $realtime);
    model.ring_access(CMD_READ, 8'h04, 32'h0, "read of address 04", result);
    model.ring_access(CMD_READ, 8'hff, 32'h0, "read of address ff", result);
    model.ring_access(CMD_WRITE, 8'h10, 32'hdead_beef, "write of address 10", result);
    model.ring_access(CMD_WRITE, 8'h80, 32'h1, "write of address 80", result);
    if (result.cmd !== CMD_ERROR)
      model.fail("write of address 80 not answered with an error frame");

    // Frames for other nodes and answer frames go past
    @(negedge ring_clk);
    for (int k = 0; k < 24; k++)
      model.ring_frame({2'(k % 4), 6'(1 + k * 5), 8'(k * 11), 32'(k) * 32'h0101_0101});
    model.ring_frame({CMD_RESPONSE, 6'd0, REG_SCRATCH, 32'h1111_2222});
    model.ring_frame({CMD_ERROR, 6'd0, REG_ID, 32'h3333_4444});
    model.ring_frame({CMD_READ, 6'd63, REG_ID, 32'h0});
    model.wait_ring_idle("pass-through");

    // A second access while one is held leaves as an error frame in its own slot
    model.ring_write(REG_SCRATCH, 32'h0bad_cafe, "SCRATCH before the busy test");
    @(negedge ring_clk);
    seq = model.ring_frame_access(CMD_READ, REG_SCRATCH, 32'h0);
    seq_busy = model.ring_frame_access(CMD_WRITE, REG_SCRATCH, 32'h5555_5555);
    model.ring_wait_result(seq, "access held", result);
    model.ring_wait_result(seq_busy, "access refused", result_busy);
    if (!result_busy.busy)
      model.fail("a second access while one was held was not refused");
    model.ring_read(REG_SCRATCH, "SCRATCH after the refused write", value);

    // The answer waits for a free slot
    @(negedge ring_clk);
    seq = model.ring_frame_access(CMD_READ, REG_ID, 32'h0);
    for (int k = 0; k < 30; k++)
      model.ring_frame({CMD_WRITE, 6'(2 + k % 40), 8'(k), 32'(k)});
    model.ring_wait_result(seq, "answer behind a stream of frames", result);

    // Accesses back to back, each sent as soon as the previous answer is seen
    for (int k = 0; k < 6; k++) begin
      model.ring_write(REG_SCRATCH, 32'(k) * 32'h1357_9bdf, "back-to-back write");
      model.ring_read(REG_SCRATCH, "back-to-back read", value);
    end

    // Ring accesses while the core is busy
    model.line_pool.delete();
    for (int k = 0; k < 8; k++)
      model.line_pool.push_back(model.make_line(2'(k), 60 + k, 610 + k));
    model.request_percent = '{60, 60};
    model.inv_per_mille = 30;
    model.random_traffic = 1;
    for (int k = 0; k < 10; k++) begin
      model.ring_write(REG_SCRATCH, 32'(k) ^ 32'hc0de_0000, "write under traffic");
      model.ring_read(REG_SCRATCH, "read under traffic", value);
      model.ring_read(REG_ID, "ID under traffic", value);
    end
    model.random_traffic = 0;
  endtask

  // Core reset alone

  task automatic check_post_reset_start(input logic [38:0] line_a, input logic [38:0] line_b,
                                        input int misses_a, input int misses_b, input string what);
    logic [38:0] absent;
    absent = model.make_line(2'd3, 99, 790);

    // Queue traffic so that each transfer leaves in the first cycle its credit allows
    model.request(0, line_a);
    model.request(1, line_b);
    model.request(0, line_b);
    model.invalidate(absent);
    model.wait_idle(what);
    model.expect_misses(line_a, misses_a, $sformatf("%s: first request after core reset", what));
    model.expect_misses(line_b, misses_b, $sformatf("%s: first request after core reset", what));
    $display("[%0.1f ns] core_reset: %s: first credits in cycles %0d/%0d/%0d after reset", $realtime, what,
             model.first_req_credit[0], model.first_req_credit[1], model.first_inv_credit);
  endtask

  // Send a burst of hits, misses and invalidations to one bank and reset the core while they are in flight.
  // Nothing accepted before the reset may be answered after it, and every line misses once when asked again.
  task automatic reset_in_flight(input logic [1:0] bank, input int phase);
    logic [38:0] resident [4];
    logic [38:0] fresh [8];
    int          misses_before [12];
    longint      start;

    for (int k = 0; k < 4; k++) begin
      resident[k] = model.make_line(bank, 20 + k, 8000 + 256 * bank + 32 * phase + k);
      model.request(k % 2, resident[k]);
    end
    for (int k = 0; k < 8; k++)
      fresh[k] = model.make_line(bank, 30 + k, 8000 + 256 * bank + 32 * phase + 4 + k);
    model.wait_idle("lines before a reset in flight");

    // Two requests a cycle for six cycles, and two invalidations
    start = model.cycle + 4;
    for (int k = 0; k < 12; k++)
      model.request_at(k % 2, (k % 3 == 2) ? resident[k / 3] : fresh[k - k / 3], start + k / 2);
    model.invalidate_at(resident[3], start + 1);
    model.invalidate_at(fresh[7], start + 2);
    while (model.cycle < start + 2 + phase)
      model.wait_cycles(1);
    pulse_core_reset(10 + phase % 3);
    wait_core_ready();

    // Every line misses once after the reset
    for (int k = 0; k < 4; k++)
      misses_before[k] = model.misses_of(resident[k]);
    for (int k = 0; k < 8; k++)
      misses_before[4 + k] = model.misses_of(fresh[k]);
    for (int k = 0; k < 4; k++)
      model.request(k % 2, resident[k]);
    for (int k = 0; k < 8; k++)
      model.request((k + 1) % 2, fresh[k]);
    model.wait_idle("lookups after a reset in flight");
    for (int k = 0; k < 4; k++)
      model.expect_misses(resident[k], misses_before[k] + 1,
                          $sformatf("bank %0d phase %0d: resident line after a reset in flight", bank, phase));
    for (int k = 0; k < 8; k++)
      model.expect_misses(fresh[k], misses_before[4 + k] + 1,
                          $sformatf("bank %0d phase %0d: line in flight at the reset", bank, phase));
  endtask

  task automatic test_core_reset();
    logic [38:0] line_a;
    logic [38:0] line_b;
    logic [38:0] stale_line;
    logic [31:0] value;
    int          seq;
    int          stale_id;
    ring_result_t result;

    // Traffic, registers set, lines resident
    line_a = model.make_line(2'd0, 70, 700);
    line_b = model.make_line(2'd3, 71, 701);
    model.request(0, line_a);
    model.request(1, line_b);
    model.wait_idle("lines before core reset");
    model.ring_write(REG_SCRATCH, 32'h1234_5678, "SCRATCH before core reset");
    model.inject_fill(7'h45);
    model.wait_idle("dropped fill before core reset");
    model.ring_read(REG_ERROR, "ERROR before core reset", value);
    model.line_pool.delete();
    for (int k = 0; k < 8; k++)
      model.line_pool.push_back(model.make_line(2'(k), 72 + k, 710 + k));
    model.request_percent = '{70, 70};
    model.inv_per_mille = 40;
    model.random_traffic = 1;
    model.wait_cycles(400);

    // Make a line resident in every set of every bank
    model.random_traffic = 0;
    model.wait_idle("traffic before the set sweep");
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.request((b + set) % 2, model.make_line(2'(b), set, 6000 + 128 * b + set));
    model.wait_idle("a line in every set");
    model.random_traffic = 1;
    model.wait_cycles(200);

    // Reset the core in mid-traffic while other nodes' frames pass on the ring
    $display("[%0.1f ns] core_reset: reset in mid-traffic", $realtime);
    @(negedge ring_clk);
    for (int k = 0; k < 12; k++)
      model.ring_frame({CMD_WRITE, 6'(5 + k), 8'(k), 32'(k) * 32'h0011_0011});
    model.random_traffic = 0;
    assert_core_reset();
    repeat (12) @(posedge core_clk);
    model.inject_fill(7'h11);
    repeat (13) @(posedge core_clk);
    release_core_reset();
    check_post_reset_start(line_a, line_b, 2, 2, "reset in mid-traffic");

    // Every set of every bank must have been emptied
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.request((b + set + 1) % 2, model.make_line(2'(b), set, 6000 + 128 * b + set));
    model.wait_idle("a line in every set after the core reset");
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++)
        model.expect_misses(model.make_line(2'(b), set, 6000 + 128 * b + set), 2, "line resident before the core reset");
    model.ring_read(REG_SCRATCH, "SCRATCH after core reset", value);
    model.ring_read(REG_ERROR, "ERROR after core reset", value);

    // A ring read that starts and ends within a core reset gets an error frame
    $display("[%0.1f ns] core_reset: ring read during core reset", $realtime);
    model.ring_write(REG_SCRATCH, 32'h0f0f_0f0f, "SCRATCH before the second core reset");
    assert_core_reset();
    repeat (40) @(posedge core_clk);
    model.ring_access(CMD_READ, REG_SCRATCH, 32'h0, "ring read during core reset", result);
    if (!result.answered || result.cmd != CMD_ERROR)
      model.fail($sformatf("ring read during core reset answered %0d with cmd %0d, expected an error frame",
                           result.answered, result.cmd));
    release_core_reset();
    check_post_reset_start(line_a, line_b, 3, 3, "after a long core reset");

    // A ring read that a core reset meets must still be answered
    @(negedge ring_clk);
    seq = model.ring_frame_access(CMD_READ, REG_SCRATCH, 32'h0);
    repeat (2) @(negedge ring_clk);
    assert_core_reset();
    repeat (30) @(posedge core_clk);
    release_core_reset();
    model.ring_wait_result(seq, "ring read met by a core reset", result);
    if (!result.answered)
      model.fail("ring read met by a core reset got no answer");
    wait_core_ready();

    // Drop a fill of a miss sent before the core reset
    stale_line = model.make_line(2'd1, 75, 760);
    model.hold_fills = 1;
    model.request(0, stale_line);
    model.wait_misses(stale_line, 1, "miss before a core reset");
    stale_id = model.miss_id_of(stale_line);
    pulse_core_reset(20);
    model.hold_fills = 0;
    wait_core_ready();
    model.inject_fill(7'(stale_id));
    model.wait_idle("fill of a miss from before the core reset");
    model.ring_read(REG_ERROR, "ERROR after a fill from before the core reset", value);
    if (value[0] !== 1'b1 || value[15:8] !== 8'd1 || value[22:16] !== 7'(stale_id))
      model.fail($sformatf("ERROR after a fill of id %h from before the core reset reads %h", stale_id, value));
    model.request(1, stale_line);
    model.wait_idle("line of the dropped fill");
    model.expect_misses(stale_line, 2, "request after a fill from before the core reset was dropped");

    // Ring reads around the end of a core reset, one ring cycle apart
    for (int k = -3; k <= 4; k++) begin
      assert_core_reset();
      repeat (40) @(posedge core_clk);
      @(negedge ring_clk);
      seq = model.ring_frame_access(CMD_READ, REG_ID, 32'h0, model.ring_cycle + 8);
      #(67.0 - 10.0 * k);
      release_core_reset();
      model.ring_wait_result(seq, $sformatf("ring read %0d ring cycles after core reset", k), result);
      $display("[%0.1f ns] core_reset: ring read %0d ring cycles from the end of a core reset: cmd %0d", $realtime, k, result.cmd);
      wait_core_ready();
    end
    check_post_reset_start(line_a, line_b, 4, 4, "after ring reads at reset");

    // Reset with lookups in flight to each bank, at several phases
    $display("[%0.1f ns] core_reset: resets with lookups in flight", $realtime);
    for (int b = 0; b < 4; b++)
      for (int phase = 0; phase < 4; phase++)
        reset_in_flight(2'(b), phase);

    // Repeated core resets under random traffic on both sides
    $display("[%0.1f ns] core_reset: resets under random traffic", $realtime);
    model.ring_traffic = 1;
    model.dup_fill_percent = 3;
    for (int k = 0; k < 3; k++) begin
      model.random_traffic = 1;
      model.wait_cycles(600 + 97 * k);
      pulse_core_reset(15 + 10 * k);
      wait_core_ready();
    end
    model.random_traffic = 0;
    model.dup_fill_percent = 0;
    model.ring_traffic = 0;
  endtask

  // Ring reset alone

  task automatic test_ring_reset();
    logic [31:0] value;
    longint      first_edge;
    int          seq;
    ring_result_t result;

    // Registers set, core traffic running
    model.ring_write(REG_SCRATCH, 32'hdead_beef, "SCRATCH before ring reset");
    model.inject_fill(7'h52);
    model.wait_idle("dropped fill before ring reset");
    model.line_pool.delete();
    for (int k = 0; k < 8; k++)
      model.line_pool.push_back(model.make_line(2'(k), 80 + k, 800 + k));
    model.request_percent = '{70, 70};
    model.inv_per_mille = 40;
    model.dup_fill_percent = 0;
    model.random_traffic = 1;
    model.wait_cycles(300);

    // Reset the ring with an access in progress, which is lost
    $display("[%0.1f ns] ring_reset: reset with an access in progress", $realtime);
    @(negedge ring_clk);
    seq = model.ring_frame_access(CMD_READ, REG_SCRATCH, 32'h0);
    for (int k = 0; k < 6; k++)
      model.ring_frame({CMD_READ, 6'(9 + k), 8'(k), 32'h0});
    repeat (2) @(negedge ring_clk);
    #1.2;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    #6.0;
    ring_rst_n = 1'b1;
    model.ring_wait_result(seq, "access in progress at ring reset", result);
    if (result.answered)
      model.fail("access in progress at ring reset was answered");
    repeat (6) @(negedge ring_clk);
    model.ring_read(REG_SCRATCH, "SCRATCH after ring reset", value);
    model.ring_read(REG_ERROR, "ERROR after ring reset", value);

    // One access in each of the first ring cycles after the reset
    for (int k = 0; k <= 5; k++) begin
      @(negedge ring_clk);
      seq = model.ring_frame_access(CMD_READ, REG_SCRATCH, 32'h0, model.ring_cycle + 3 + k);
      model.ring_frame({CMD_WRITE, 6'd17, 8'(k), 32'(k)}, model.ring_cycle + 4 + k);
      #1.2;
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      #6.0;
      ring_rst_n = 1'b1;
      first_edge = model.ring_cycle + 1;
      model.ring_wait_result(seq, $sformatf("access in ring cycle %0d after ring reset", k), result);
      $display("[%0.1f ns] ring_reset: access in ring cycle %0d after reset: answered %0d cmd %0d data %h",
               $realtime, k, result.answered, result.cmd, result.data);
      if (k >= 3 && !result.answered)
        model.fail($sformatf("access in ring cycle %0d after ring reset got no answer", k));
      repeat (4) @(negedge ring_clk);
    end

    // Registers kept through the ring resets
    model.ring_read(REG_SCRATCH, "SCRATCH kept", value);
    if (value !== 32'hdead_beef)
      model.fail($sformatf("SCRATCH after ring resets reads %h", value));
    model.ring_read(REG_ERROR, "ERROR kept", value);
    if (value[0] !== 1'b1 || value[22:16] !== 7'h52)
      model.fail($sformatf("ERROR after ring resets reads %h", value));
    model.random_traffic = 0;
  endtask

  // Throughput and latency

  task automatic preload_pool();
    model.line_pool.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 16; s++)
        model.line_pool.push_back(model.make_line(2'(b), s, 900 + 16 * b + s));
    for (int k = 0; k < model.line_pool.size(); k++)
      model.request(k % 2, model.line_pool[k]);
    model.wait_idle("preload");
  endtask

  longint client_lines [2];

  task automatic measure(input int warmup, input int window, output longint responses, output longint hits,
                         output longint fills);
    longint responses_start;
    longint hits_start;
    longint fills_start;
    longint client_start [2];
    model.wait_cycles(warmup);
    responses_start = model.responses_total[0] + model.responses_total[1];
    client_start = model.responses_total;
    hits_start = model.hits_total;
    fills_start = model.fills_total;
    model.wait_cycles(window);
    responses = model.responses_total[0] + model.responses_total[1] - responses_start;
    for (int c = 0; c < 2; c++)
      client_lines[c] = model.responses_total[c] - client_start[c];
    hits = model.hits_total - hits_start;
    fills = model.fills_total - fills_start;
  endtask

  function automatic void check_hit_latency(input int bank, input int latency, input string what);
    int expected;
    expected = (bank < 2) ? 8 : 9;
    if (latency != expected)
      model.fail($sformatf("%s: bank %0d hit latency %0d cycles, expected %0d", what, bank, latency, expected));
  endfunction

  // Lines of each bank's pool, one for each cycle of its response credit loop
  function automatic int pool_lines(input int bank);
    return (bank < 2) ? 6 : 7;
  endfunction

  // Let one client use up its response credits and withhold them, so that lines of one bank wait in its pool.
  // The bank still holds a response credit for each free pool line, and the other client's path is free, so a
  // hit of the other client must come back in the idle hit latency.
  task automatic hit_beside_waiting_lines(input int bank, input int waiting, input int holder,
                                          input logic [38:0] lines [4]);
    int     probe;
    longint taken;
    int     waited;

    probe = 1 - holder;
    model.wait_cycles(40);
    model.rsp_credit_hold[holder] = 1;
    taken = model.responses_total[holder];
    for (int k = 0; k < model.rsp_credit_count[holder]; k++)
      model.request(holder, lines[(bank + 1) % 4]);
    waited = 0;
    while (model.responses_total[holder] < taken + model.rsp_credit_count[holder] && waited < 200) begin
      model.wait_cycles(1);
      waited++;
    end
    for (int k = 0; k < waiting; k++)
      model.request(holder, lines[bank]);
    model.wait_cycles(30);
    if (model.responses_total[holder] != taken + model.rsp_credit_count[holder])
      model.fail($sformatf("bench fault: client %0d took %0d responses with its credits withheld, expected %0d",
                           holder, model.responses_total[holder] - taken, model.rsp_credit_count[holder]));

    // Probe the bank from the other client
    taken = model.responses_total[probe];
    model.request(probe, lines[bank]);
    waited = 0;
    while (model.responses_total[probe] == taken && waited < 100) begin
      model.wait_cycles(1);
      waited++;
    end
    if (model.responses_total[probe] == taken)
      model.fail($sformatf("hit of client %0d on bank %0d with %0d lines waiting for client %0d: no response in 100 cycles",
                           probe, bank, waiting, holder));
    else begin
      $display("[%0.1f ns] workload: hit of client %0d on bank %0d beside %0d lines waiting for client %0d: %0d cycles",
               $realtime, probe, bank, waiting, holder, model.last_latency[probe]);
      check_hit_latency(bank, model.last_latency[probe],
                        $sformatf("hit of client %0d beside %0d lines waiting for client %0d", probe, waiting, holder));
    end
    model.rsp_credit_hold[holder] = 0;
    model.wait_idle("lines waiting for a client");
  endtask

  task automatic test_workload();
    logic [38:0] lines [4];
    int          latency;
    int          worst;
    longint      responses;
    longint      hits;
    longint      fills;

    // Single hits on an idle endpoint
    for (int b = 0; b < 4; b++) begin
      lines[b] = model.make_line(2'(b), 20 + b, 950 + b);
      model.request(b % 2, lines[b]);
    end
    model.wait_idle("latency preload");
    worst = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 2; c++) begin
        model.wait_cycles(40);
        model.request(c, lines[b]);
        model.wait_idle("single hit");
        latency = model.last_latency[c];
        $display("[%0.1f ns] workload: hit latency bank %0d client %0d: %0d cycles", $realtime, b, c, latency);
        check_hit_latency(b, latency, $sformatf("hit of client %0d on an idle endpoint", c));
        if (latency > worst)
          worst = latency;
      end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Hits beside lines of the same bank that wait in its pool for the other client
    for (int b = 0; b < 4; b++)
      for (int waiting = 1; waiting < pool_lines(b); waiting++)
        hit_beside_waiting_lines(b, waiting, (b + waiting) % 2, lines);

    // Hits on both clients every cycle
    preload_pool();
    model.fresh_percent = 0;
    model.request_percent = '{100, 100};
    model.random_traffic = 1;
    measure(500, 4000, responses, hits, fills);
    model.random_traffic = 0;
    model.wait_idle("hit stream");
    $display("[%0.1f ns] workload: %0d responses (%0d and %0d to clients 0 and 1), %0d hits in 4000 cycles", $realtime,
             responses, client_lines[0], client_lines[1], hits);
    $display("FIGURE hit_lines_per_kcycle %0d", responses / 4);

    // Each client port returns one line a cycle, so each must keep its half of the 1,900 lines per 1,000 cycles
    for (int c = 0; c < 2; c++)
      if (client_lines[c] / 4 < 950)
        model.fail($sformatf("client %0d took %0d lines per 1000 cycles with hits every cycle, below 950", c,
                             client_lines[c] / 4));

    // Misses to distinct lines, each filled 64 cycles after its miss request
    model.fresh_percent = 100;
    model.random_traffic = 1;
    measure(500, 4000, responses, hits, fills);
    model.random_traffic = 0;
    model.wait_idle("miss stream");
    $display("[%0.1f ns] workload: %0d fills, %0d responses in 4000 cycles", $realtime, fills, responses);
    $display("FIGURE fill_installs_per_kcycle %0d", fills / 4);

    test_bank_hits();
    test_bank_invalidations();
    for (int c = 0; c < 2; c++)
      answers_beside_stream(c);
  endtask

  // Let bank 3 answer a line for one client while the client streams hits from a lower bank, then send requests of
  // the other client into bank 3. The client's pick must turn to bank 3 between the hits, or its answers fill the
  // bank's pool, the bank stops, and the other client's request credits stay away past the bound of 2,000 cycles.
  task automatic answers_beside_stream(input int client);
    logic [38:0] answered;
    logic [38:0] resident [16];
    int          other;
    int          stream;

    other = 1 - client;
    stream = client;
    answered = model.make_line(2'd3, 30, 8700 + client);
    $display("[%0.1f ns] workload: answers of bank 3 for client %0d beside its hits from bank %0d", $realtime,
             client, stream);
    model.line_pool.delete();
    for (int s = 0; s < 16; s++) begin
      model.line_pool.push_back(model.make_line(2'(stream), s, 900 + 16 * stream + s));
      resident[s] = model.make_line(2'd3, s, 948 + s);
      model.request(client, model.line_pool[s]);
      model.request(other, resident[s]);
    end
    model.wait_idle("lines for the answers beside a stream");

    // Merge twelve requests onto a held fill
    model.hold_fills = 1;
    for (int k = 0; k < 12; k++)
      model.request(client, answered);
    model.wait_misses(answered, 1, "line answered beside a stream");
    model.wait_cycles(30);

    // Start the stream, then release the fill
    model.fresh_percent = 0;
    model.request_percent[client] = 100;
    model.request_percent[other] = 0;
    model.random_traffic = 1;
    model.wait_cycles(40);
    model.hold_fills = 0;
    void'(model.release_fill(answered, model.cycle + 2));
    model.wait_cycles(40);

    // Ask bank 3 for its resident lines from the other client while the stream goes on
    for (int k = 0; k < 40; k++)
      model.request(other, resident[k % 16]);
    model.wait_cycles(2100);
    model.random_traffic = 0;
    model.wait_idle("answers beside a stream");
    model.expect_misses(answered, 1, "line answered beside a stream");
  endtask

  // Stream hits into one bank at a time, first from one client and then from both. The bank takes one lookup a
  // cycle, so every stream must keep the 950 lines per 1,000 cycles of the sign-off goal.
  task automatic test_bank_hits();
    longint responses;
    longint hits;
    longint fills;
    int     rate;
    int     worst;
    string  source;
    string  slow [$];

    preload_pool();
    model.fresh_percent = 0;
    worst = -1;
    for (int b = 0; b < 4; b++)
      for (int clients = 1; clients <= 2; clients++) begin
        model.line_pool.delete();
        for (int s = 0; s < 16; s++)
          model.line_pool.push_back(model.make_line(2'(b), s, 900 + 16 * b + s));
        model.request_percent[0] = (clients == 2 || b % 2 == 0) ? 100 : 0;
        model.request_percent[1] = (clients == 2 || b % 2 == 1) ? 100 : 0;
        source = (clients == 2) ? "both clients" : $sformatf("client %0d alone", b % 2);
        model.random_traffic = 1;
        measure(500, 4000, responses, hits, fills);
        model.random_traffic = 0;
        model.wait_idle("bank hit stream");
        rate = int'(responses / 4);
        $display("[%0.1f ns] bank_hits: bank %0d, %s: %0d responses (%0d and %0d to clients 0 and 1), %0d hits in 4000 cycles",
                 $realtime, b, source, responses, client_lines[0], client_lines[1], hits);
        if (hits != responses)
          model.fail($sformatf("bench fault: bank_hits, bank %0d stream had %0d misses", b, responses - hits));
        if (rate < 950)
          slow.push_back($sformatf("bank %0d took %0d lines per 1000 cycles from %s, below 950", b, rate, source));
        if (worst < 0 || rate < worst)
          worst = rate;
      end

    // Print the figure before failing, since the first error ends a Verilator run
    $display("FIGURE bank_hit_lines_per_kcycle %0d", worst);
    foreach (slow[k])
      model.fail(slow[k]);
  endtask

  // Stream invalidations into one bank at a time, the link sending on each credit in the cycle after it arrives.
  // Half of the lines are resident. The bank takes one invalidation a cycle, so every stream must keep the 950
  // acknowledges per 1,000 cycles of the sign-off goal.
  task automatic test_bank_invalidations();
    logic [38:0] lines [32];
    longint      acks_start;
    longint      acks;
    int          rate;
    int          worst;
    int          next;
    string       slow [$];

    worst = -1;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 32; k++) begin
        lines[k] = model.make_line(2'(b), 3 * k, 8100 + 64 * b + k);
        if (k % 2 == 0)
          model.request(k % 4 / 2, lines[k]);
      end
      model.wait_idle("resident lines for the invalidation stream");

      // Keep the link's queue topped up, so that only its credits hold it back
      next = 0;
      acks_start = 0;
      for (int cycle = 0; cycle < 4500; cycle++) begin
        while (model.inv_queue.size() < 4) begin
          model.invalidate(lines[next % 32]);
          next++;
        end
        if (cycle == 500)
          acks_start = model.acks_total;
        model.wait_cycles(1);
      end
      acks = model.acks_total - acks_start;
      rate = int'(acks / 4);
      $display("[%0.1f ns] bank_invalidations: bank %0d, %0d acknowledges in 4000 cycles", $realtime, b, acks);
      model.wait_acks("bank invalidation stream");
      model.wait_idle("bank invalidation stream");
      if (rate < 950)
        slow.push_back($sformatf("bank %0d took %0d invalidations per 1000 cycles, below 950", b, rate));
      if (worst < 0 || rate < worst)
        worst = rate;
    end

    // Print the figure before failing, since the first error ends a Verilator run
    $display("FIGURE bank_invalidations_per_kcycle %0d", worst);
    foreach (slow[k])
      model.fail(slow[k]);
  endtask

  task automatic test_mixed();
    longint responses;
    longint hits;
    longint fills;
    preload_pool();
    model.fresh_percent = 50;
    model.request_percent = '{100, 100};
    model.random_traffic = 1;
    measure(500, 4000, responses, hits, fills);
    model.random_traffic = 0;
    model.wait_idle("mixed stream");
    $display("[%0.1f ns] mixed: %0d responses, %0d hits, %0d fills in 4000 cycles", $realtime, responses, hits, fills);
    $display("FIGURE mixed_hit_lines_per_kcycle %0d", hits / 4);
    $display("FIGURE mixed_fill_installs_per_kcycle %0d", fills / 4);
    test_one_bank();
  endtask

  // Both clients and the link aimed at one bank, so that its request queue stays full and the clients meet at its
  // last place in every cycle
  task automatic test_one_bank();
    logic [1:0] bank;
    longint     requests [2];

    bank = 2'd0;
    model.line_pool.delete();
    for (int s = 0; s < 16; s++)
      model.line_pool.push_back(model.make_line(bank, s, 980 + s));
    for (int k = 0; k < model.line_pool.size(); k++)
      model.request(k % 2, model.line_pool[k]);
    model.wait_idle("one-bank preload");

    // Stream hits, a tenth of misses and invalidations of resident lines into the bank
    model.credit_wait_max = '{0, 0};
    model.ack_wait_max = 0;
    requests = model.requests_total;
    model.stream_bank = bank;
    model.fresh_percent = 10;
    model.inv_per_mille = 50;
    model.request_percent = '{100, 100};
    model.random_traffic = 1;
    model.wait_cycles(2500);
    model.random_traffic = 0;
    model.wait_idle("one-bank stream");
    model.stream_bank = -1;
    model.inv_per_mille = 0;
    $display("[%0.1f ns] one_bank: bank %0d took %0d and %0d requests of clients 0 and 1, longest request credit %0d and %0d cycles, longest acknowledge %0d cycles",
             $realtime, bank, model.requests_total[0] - requests[0], model.requests_total[1] - requests[1],
             model.credit_wait_max[0], model.credit_wait_max[1], model.ack_wait_max);
    $display("FIGURE one_bank_request_credit_cycles %0d",
             (model.credit_wait_max[0] > model.credit_wait_max[1]) ? model.credit_wait_max[0] : model.credit_wait_max[1]);
    $display("FIGURE one_bank_acknowledge_cycles %0d", model.ack_wait_max);
  endtask

  // Core reset while the home node still holds misses

  task automatic test_reset_stale();
    logic [38:0] old_lines [$];
    logic [38:0] new_lines [$];
    logic [38:0] gone;
    int          top_entry [4];
    int          held_old;
    int          reused;
    int          discarded;
    int          answered;
    int          dropped;
    bit          pending;
    int unsigned written;

    $display("[%0.1f ns] reset_stale: misses left at the home by a core reset", $realtime);
    pulse_core_reset(12);
    wait_core_ready();

    // Make one line resident, then run traffic
    gone = model.make_line(2'd1, 40, 11000);
    model.request(0, gone);
    model.wait_idle("reset_stale: line to invalidate at the reset");
    model.line_pool.delete();
    for (int k = 0; k < 8; k++)
      model.line_pool.push_back(model.make_line(2'(k), 24 + k, 11001 + k));
    model.request_percent = '{60, 60};
    model.inv_per_mille = 20;
    model.random_traffic = 1;
    model.wait_cycles(300);

    // Miss on eight lines of every bank, with the fills held at the home
    model.hold_fills = 1;
    for (int k = 0; k < 32; k++)
      old_lines.push_back(model.make_line(2'(k / 8), 32 + k % 8, 11100 + k));
    foreach (old_lines[k])
      model.request(k % 2, old_lines[k]);
    foreach (old_lines[k])
      model.wait_misses(old_lines[k], 1, "reset_stale: miss before the reset");

    // Invalidate the resident line and reset the core before its acknowledge
    model.random_traffic = 0;
    discarded = model.invs_discarded;
    answered = model.old_fills_answered;
    dropped = model.old_fills_dropped;
    written = model.version_of(gone) + 1;
    model.invalidate(gone);
    while (model.inv_queue.size() != 0)
      model.wait_cycles(1);
    pending = 0;
    foreach (model.invs[id])
      if (model.invs[id].line == gone)
        pending = 1;
    if (!pending)
      model.fail("bench fault: reset_stale, the invalidation was acknowledged before the reset");
    pulse_core_reset(12);
    wait_core_ready();
    if (model.invs_discarded == discarded)
      model.fail("bench fault: reset_stale, the reset discarded no invalidation");

    // Take every entry that an old miss holds with a new miss, and hold the new fills
    held_old = 0;
    top_entry = '{-1, -1, -1, -1};
    foreach (model.old_misses[k])
      if (model.old_misses[k].reset_at == model.reset_edge) begin
        held_old++;
        if (model.old_misses[k].id % 32 > top_entry[model.old_misses[k].id / 32])
          top_entry[model.old_misses[k].id / 32] = model.old_misses[k].id % 32;
      end
    for (int b = 0; b < 4; b++)
      for (int k = 0; k <= top_entry[b]; k++)
        new_lines.push_back(model.make_line(2'(b), 48 + k, 11200 + 32 * b + k));
    foreach (new_lines[k])
      model.request(k % 2, new_lines[k]);
    foreach (new_lines[k])
      model.wait_misses(new_lines[k], 1, "reset_stale: miss after the reset");
    reused = 0;
    foreach (model.old_misses[k])
      if (model.old_misses[k].reset_at == model.reset_edge && model.misses.exists(model.old_misses[k].id))
        reused++;

    // The home answers the old misses first, then the new ones
    void'(model.release_old_fills(10));
    model.wait_cycles(40);
    model.hold_fills = 0;
    model.release_all_fills(10);
    model.wait_idle("reset_stale: fills after the reset");
    $display("[%0.1f ns] reset_stale: %0d misses held at the home across the reset, %0d of their fill ids taken again, %0d answered and %0d dropped by the link, %0d invalidations discarded",
             $realtime, held_old, reused, model.old_fills_answered - answered, model.old_fills_dropped - dropped,
             model.invs_discarded - discarded);
    if (reused == 0)
      model.fail("bench fault: reset_stale, no fill id of an old miss was taken again");
    if (model.old_fills_answered - answered < held_old)
      model.fail("bench fault: reset_stale, the home did not answer every old miss");

    // Ask for every line again: the new lines hit, the old ones miss once more, the invalidated line is new
    foreach (new_lines[k])
      model.request((k + 1) % 2, new_lines[k]);
    foreach (old_lines[k])
      model.request((k + 1) % 2, old_lines[k]);
    model.request(1, gone);
    model.wait_idle("reset_stale: lines asked for again");
    foreach (new_lines[k])
      model.expect_misses(new_lines[k], 1, "reset_stale: line whose fill id an old miss had held");
    foreach (old_lines[k])
      model.expect_misses(old_lines[k], 2, "reset_stale: line missed before the reset");
    model.expect_misses(gone, 2, "reset_stale: line invalidated at the reset");
    if (model.version_read(1, gone) < written)
      model.fail($sformatf("reset_stale: line %h read version %0d after its invalidation of version %0d was discarded",
                           gone, model.version_read(1, gone), written));
  endtask

  // One client withholds its response credits while a bank's misses are filled

  task automatic test_fill_stall();
    logic [38:0] lines [$];
    int          banks [$] = '{0, 1, 2, 3};
    int          bank;
    longint      taken;
    longint      filled;
    int unsigned waits;

    // Loop over queues, which Verilator does not unroll, because every unrolled copy of a wait lengthens the build
    foreach (banks[n]) begin
      bank = banks[n];
      $display("[%0.1f ns] fill_stall: bank %0d, client 0 holds its response credits", $realtime, bank);
      waits = fill_wait_cycles[bank];
      model.rsp_credit_hold[0] = 1;
      taken = model.responses_total[0];
      filled = model.fills_total;
      lines.delete();
      for (int k = 0; k < 16; k++)
        lines.push_back(model.make_line(2'(bank), 80 + k, 12000 + 16 * bank + k));

      // Merge every request before the fills come, because lookups need the response credits that the stall takes
      model.hold_fills = 1;
      foreach (lines[k]) begin
        model.request(1, lines[k]);
        model.request(0, lines[k]);
        model.request(0, lines[k]);
        model.request(0, lines[k]);
      end
      foreach (lines[k])
        model.wait_misses(lines[k], 1, "fill_stall: miss");
      while (model.send_queue[0].size() != 0)
        model.wait_cycles(1);
      model.wait_cycles(20);

      // Deliver every fill and stay stalled
      model.hold_fills = 0;
      model.release_all_fills(16);
      model.wait_cycles(400);
      $display("[%0.1f ns] fill_stall: bank %0d, %0d fills delivered, %0d of 48 answers to client 0 while it held its credits",
               $realtime, bank, model.fills_total - filled, model.responses_total[0] - taken);
      if (model.fills_total - filled != 16)
        model.fail($sformatf("bench fault: fill_stall, bank %0d took %0d fills during the stall, expected 16", bank,
                             model.fills_total - filled));
      if (model.responses_total[0] - taken >= 48)
        model.fail($sformatf("bench fault: fill_stall, bank %0d answered client 0 in full while it held its credits", bank));

      // Release the credits, then every line must be resident
      model.rsp_credit_hold[0] = 0;
      model.wait_idle("fill_stall: release");
      foreach (lines[k])
        model.request(1, lines[k]);
      model.wait_idle("fill_stall: lines asked for again");
      foreach (lines[k])
        model.expect_misses(lines[k], 1, "fill_stall: line filled while the bank was stalled");

      // Check that the bank was full with a fill waiting for it
      if (inside_checks) begin
        $display("[%0.1f ns] fill_stall: bank %0d, %0d cycles with every fill line register busy and a fill waiting",
                 $realtime, bank, fill_wait_cycles[bank] - waits);
        if (fill_wait_cycles[bank] == waits)
          model.fail($sformatf("fill_stall: bank %0d never had every fill line register busy with a fill waiting", bank));
      end
    end
    if (!inside_checks)
      $display("[%0.1f ns] fill_stall: full banks not counted, because the checks inside the design are not built in",
               $realtime);
  endtask

  // Allocations and installs racing for one tag word

  localparam int RACE_FIRST = 64;
  localparam int RACE_PAIRS = 96;
  localparam int RACE_END = 112;

  // Book a request in the bench's copy of the set, as test=replacement does, and return its way
  function automatic int book_request(input int key, input int pick);
    int way;
    way = way_of(key, pick);
    if (way < 0) begin
      way = victim_way(key);
      set_way[key][way] = pick;
      set_misses[key][pick]++;
    end
    touch_way(key, way);
    return way;
  endfunction

  // Sets 64 to 95 race an allocation against an install, with the pair and offset from the set. Sets 96 to 111
  // release two fills of one word in either order, 0 to 3 cycles apart.
  function automatic int race_pair(input int set);
    return (set < RACE_PAIRS) ? (set - RACE_FIRST) / 16 : (set - RACE_PAIRS) / 8;
  endfunction

  task automatic race_set(input int bank, input int set);
    int          key;
    int          pair;
    int          order;
    int          gap;
    int          way_held;
    longint      start;
    logic [38:0] line_b;
    logic [38:0] line_l;
    logic [38:0] turn;

    key = 128 * bank + set;
    pair = race_pair(set);
    line_b = set_line[key][4];
    line_l = set_line[key][5];
    turn = set_line[key][2 * (1 - pair) + 1];

    // B misses into the odd way of the pair, and a hit in the other pair turns the tree to the even way
    model.hold_fills = 1;
    if (book_request(key, 4) != 2 * pair + 1)
      model.fail($sformatf("bench fault: partner_race, bank %0d set %0d: B not booked into way %0d", bank, set, 2 * pair + 1));
    set_reserved[key][2 * pair + 1] = 1'b1;
    model.request(0, line_b);
    model.wait_misses(line_b, 1, "partner_race: line B");
    void'(book_request(key, 2 * (1 - pair) + 1));
    model.request(1, turn);
    wait_answered(1, turn, "partner_race: hit in the other pair");

    // L's lookup may come before or after B's install, so L must take the even way either way
    way_held = victim_way(key);
    set_reserved[key] = 4'b0000;
    if (way_held != 2 * pair || victim_way(key) != 2 * pair)
      model.fail($sformatf("bench fault: partner_race, bank %0d set %0d: victim way %0d with B held and %0d after, expected %0d",
                           bank, set, way_held, victim_way(key), 2 * pair));
    void'(book_request(key, 5));

    if (set < RACE_PAIRS) begin
      // Release B's fill and look L up 0 to 15 cycles later
      start = model.cycle + 4;
      void'(model.release_fill(line_b, start));
      model.request_at(1, line_l, start + (set - RACE_FIRST) % 16);
      model.wait_misses(line_l, 1, "partner_race: line L");
      void'(model.release_fill(line_l, model.cycle + 10));
    end else begin
      // Miss on L as well, then release both fills
      order = ((set - RACE_PAIRS) / 4) % 2;
      gap = (set - RACE_PAIRS) % 4;
      model.request(1, line_l);
      model.wait_misses(line_l, 1, "partner_race: line L");
      start = model.cycle + 4;
      void'(model.release_fill(order ? line_l : line_b, start));
      void'(model.release_fill(order ? line_b : line_l, start + gap));
    end
    model.hold_fills = 0;
    wait_answered(0, line_b, "partner_race: line B");
    wait_answered(1, line_l, "partner_race: line L");
  endtask

  function automatic bit race_key(input int key);
    return key % 128 >= RACE_FIRST && key % 128 < RACE_END;
  endfunction

  task automatic test_partner_race();
    int unsigned races;
    int unsigned pairs [3];
    int          pair;

    $display("[%0.1f ns] partner_race: flush, then four lines in each set", $realtime);
    model.ring_write(REG_CONTROL, 32'h1, "partner_race: flush");
    model.wait_idle("partner_race: flush");
    races = allocation_races;
    pairs = install_pairs;
    for (int key = 0; key < 512; key++) begin
      if (!race_key(key))
        continue;
      for (int k = 0; k < SET_LINES; k++) begin
        set_line[key][k] = model.make_line(2'(key / 128), key % 128, 30000 + SET_LINES * key + k);
        set_misses[key][k] = 0;
      end
      set_way[key] = '{-1, -1, -1, -1};
      set_reserved[key] = 4'b0000;
      set_tree[key] = 3'b000;
    end

    // Fill ways 0 to 3 in order
    for (int round = 0; round < 4; round++) begin
      for (int key = 0; key < 512; key++) begin
        if (!race_key(key))
          continue;
        if (book_request(key, round) != round)
          model.fail($sformatf("bench fault: partner_race, bank %0d set %0d: line %0d not booked into its way",
                               key / 128, key % 128, round));
        model.request((key + round) % 2, set_line[key][round]);
      end
      model.wait_idle("partner_race: ways filled in order");
    end

    // Touch the even way of the pair, then the even way of the other pair, so that the tree points at the odd way
    for (int round = 0; round < 2; round++) begin
      for (int key = 0; key < 512; key++) begin
        if (!race_key(key))
          continue;
        pair = race_pair(key % 128);
        void'(book_request(key, (round == 0) ? 2 * pair : 2 * (1 - pair)));
        model.request((key + round) % 2, set_line[key][(round == 0) ? 2 * pair : 2 * (1 - pair)]);
      end
      model.wait_idle("partner_race: tree turned");
    end

    // Race one set at a time
    for (int key = 0; key < 512; key++) begin
      if (!race_key(key))
        continue;
      if (key % 128 == RACE_FIRST)
        $display("[%0.1f ns] partner_race: bank %0d", $realtime, key / 128);
      race_set(key / 128, key % 128);
    end
    model.wait_idle("partner_race: races");

    // B and L must hit, and the lines they evicted must miss
    for (int key = 0; key < 512; key++)
      if (race_key(key)) begin
        model.request(0, set_line[key][4]);
        model.request(1, set_line[key][5]);
      end
    model.wait_idle("partner_race: lines installed by the races");
    for (int key = 0; key < 512; key++)
      if (race_key(key)) begin
        pair = race_pair(key % 128);
        model.request(1, set_line[key][2 * pair]);
        model.request(0, set_line[key][2 * pair + 1]);
      end
    model.wait_idle("partner_race: lines evicted by the races");
    for (int key = 0; key < 512; key++)
      if (race_key(key)) begin
        pair = race_pair(key % 128);
        model.expect_misses(set_line[key][4], 1, $sformatf("partner_race: bank %0d set %0d, line B", key / 128, key % 128));
        model.expect_misses(set_line[key][5], 1, $sformatf("partner_race: bank %0d set %0d, line L", key / 128, key % 128));
        model.expect_misses(set_line[key][2 * pair], 2,
                            $sformatf("partner_race: bank %0d set %0d, line evicted by L", key / 128, key % 128));
        model.expect_misses(set_line[key][2 * pair + 1], 2,
                            $sformatf("partner_race: bank %0d set %0d, line evicted by B", key / 128, key % 128));
      end

    // Count the races that the checks inside the bank saw
    if (inside_checks) begin
      $display("[%0.1f ns] partner_race: allocations in C beside an install in T to the same word: %0d; installs into both ways of a word 1, 2 and 3 cycles apart: %0d, %0d, %0d",
               $realtime, allocation_races - races, install_pairs[0] - pairs[0], install_pairs[1] - pairs[1],
               install_pairs[2] - pairs[2]);
      if (allocation_races == races)
        model.fail("partner_race: no allocation in C met an install in T to the same word");
      if (install_pairs[0] == pairs[0])
        model.fail("partner_race: no two installs wrote both ways of a word in consecutive cycles");
    end else begin
      $display("[%0.1f ns] partner_race: races not counted, because the checks inside the design are not built in", $realtime);
    end
  endtask

  // Every pending-fill entry of one bank taken while the link holds the fills

  task automatic test_entries();
    logic [38:0] lines [$];
    bit          used [32];
    int          entry;
    longint      accepted;

    $display("[%0.1f ns] entries: %0d lines of bank 1 missing with every fill held, PENDING_FILLS %0d", $realtime,
             model.PENDING_FILLS + 12, model.PENDING_FILLS);
    model.hold_fills = 1;
    for (int k = 0; k < model.PENDING_FILLS + 12; k++) begin
      lines.push_back(model.make_line(2'd1, k, 13000 + k));
      model.request(k % 2, lines[k]);
    end
    wait_stall("entries: every entry taken", accepted);

    // Each entry must carry exactly one miss request
    used = '{default: 0};
    foreach (model.misses[id]) begin
      entry = id % 32;
      if (id / 32 != 1 || entry >= model.PENDING_FILLS || used[entry])
        model.fail($sformatf("entries: miss request with fill id %h while %0d fills are pending", id, model.misses.size()));
      used[entry] = 1;
    end
    $display("[%0.1f ns] entries: %0d miss requests with the fills held", $realtime, model.misses.size());
    if (model.misses.size() != model.PENDING_FILLS)
      model.fail($sformatf("entries: bank 1 sent %0d miss requests with %0d lines missing and every fill held, expected %0d",
                           model.misses.size(), lines.size(), model.PENDING_FILLS));

    // Release the fills, then every line must be resident
    model.hold_fills = 0;
    model.release_all_fills(20);
    model.wait_idle("entries: release");
    foreach (lines[k])
      model.request((k + 1) % 2, lines[k]);
    model.wait_idle("entries: lines asked for again");
    foreach (lines[k])
      model.expect_misses(lines[k], 1, "entries: line of a full bank after its fill");
  endtask

  // Misses of one set pending together

  // Miss on two or four lines of an empty set in consecutive cycles, release their fills gap cycles apart, and
  // ask for each line again, which must hit
  task automatic pending_together(input int bank, input int set, input int count, input int gap);
    logic [38:0] lines [4];
    longint      start;

    for (int k = 0; k < count; k++)
      lines[k] = model.make_line(2'(bank), set, 40000 + 4 * (128 * bank + set) + k);
    start = model.cycle + 4;
    for (int k = 0; k < count; k++)
      model.request_at(k % 2, lines[k], start + k);
    for (int k = 0; k < count; k++)
      model.wait_misses(lines[k], 1, "set_overlap: miss");
    start = model.cycle + 4;
    for (int k = 0; k < count; k++)
      void'(model.release_fill(lines[k], start + k * gap));
    for (int k = 0; k < count; k++)
      wait_answered(k % 2, lines[k], "set_overlap: answer");
    for (int k = 0; k < count; k++)
      model.request((k + 1) % 2, lines[k]);
    for (int k = 0; k < count; k++)
      wait_answered((k + 1) % 2, lines[k], "set_overlap: line asked for again");
    for (int k = 0; k < count; k++)
      model.expect_misses(lines[k], 1, $sformatf("set_overlap: bank %0d set %0d, line %0d of %0d pending together, fills %0d cycles apart",
                                                 bank, set, k, count, gap));
  endtask

  // Book a request whose fill is held, so that a miss keeps its way reserved until the install
  function automatic int book_held(input int key, input int pick);
    bit miss;
    int way;
    miss = way_of(key, pick) < 0;
    way = book_request(key, pick);
    if (miss)
      set_reserved[key][way] = 1'b1;
    return way;
  endfunction

  // Send one request in the set of every bank, with the fill held, and wait until each is decided
  task automatic overlap_step(input int set, input int pick, input int expected, input string what);
    int  key;
    int  way;
    bit  miss [4];
    model.hold_fills = 1;
    for (int b = 0; b < 4; b++) begin
      key = 128 * b + set;
      miss[b] = way_of(key, pick) < 0;
      way = book_held(key, pick);
      if (expected >= 0 && way != expected)
        model.fail($sformatf("bench fault: set_overlap, bank %0d set %0d, %s booked into way %0d, expected %0d", b, set,
                             what, way, expected));
      model.request(b % 2, set_line[key][pick]);
    end
    for (int b = 0; b < 4; b++) begin
      key = 128 * b + set;
      if (miss[b])
        model.wait_misses(set_line[key][pick], set_misses[key][pick], $sformatf("set_overlap: %s", what));
      else
        wait_answered(b % 2, set_line[key][pick], $sformatf("set_overlap: %s", what));
    end
  endtask

  // Release the held fills of the set in every bank in the given order, and end the reservations
  task automatic overlap_release(input int set, input int picks [$]);
    int key;
    foreach (picks[n])
      for (int b = 0; b < 4; b++) begin
        key = 128 * b + set;
        void'(model.release_fill(set_line[key][picks[n]], model.cycle + 4 + 8 * n + b));
      end
    model.wait_idle("set_overlap: releases");
    for (int b = 0; b < 4; b++)
      set_reserved[128 * b + set] = 4'b0000;
  endtask

  // Ask for every line of the set once more, one line at a time, and compare each line's miss count
  task automatic overlap_check(input int set, input int lines);
    int key;
    model.hold_fills = 0;
    for (int pick = 0; pick < lines; pick++) begin
      for (int b = 0; b < 4; b++) begin
        key = 128 * b + set;
        void'(book_request(key, pick));
        model.request((b + 1) % 2, set_line[key][pick]);
      end
      model.wait_idle("set_overlap: lines asked for again");
    end
    for (int b = 0; b < 4; b++) begin
      key = 128 * b + set;
      for (int pick = 0; pick < lines; pick++)
        model.expect_misses(set_line[key][pick], set_misses[key][pick],
                            $sformatf("set_overlap: bank %0d set %0d, line %0d (ways hold %0d %0d %0d %0d)", b, set, pick,
                                      set_way[key][0], set_way[key][1], set_way[key][2], set_way[key][3]));
    end
  endtask

  task automatic overlap_set_up(input int set, input int lines);
    int key;
    for (int b = 0; b < 4; b++) begin
      key = 128 * b + set;
      for (int k = 0; k < lines; k++) begin
        set_line[key][k] = model.make_line(2'(b), set, 41000 + SET_SLOTS * key + k);
        set_misses[key][k] = 0;
      end
      set_way[key] = '{-1, -1, -1, -1};
      set_reserved[key] = 4'b0000;
      set_tree[key] = 3'b000;
    end
  endtask

  task automatic test_set_overlap();
    logic [38:0] other;

    $display("[%0.1f ns] set_overlap: flush, then two and four misses of one set pending together", $realtime);
    model.ring_write(REG_CONTROL, 32'h1, "set_overlap: flush");
    model.wait_idle("set_overlap: flush");

    // Hold a miss in set 127 of the bank, whose reserved way 0 must not count in the other sets
    model.hold_fills = 1;
    for (int b = 0; b < 4; b++) begin
      other = model.make_line(2'(b), 127, 40900 + b);
      model.request(0, other);
      model.wait_misses(other, 1, "set_overlap: miss in another set");
      for (int gap = 0; gap <= 12; gap++) begin
        pending_together(b, gap, 2, gap);
        pending_together(b, 13 + gap, 4, gap);
      end
      void'(model.release_fill(other, model.cycle + 2));
      wait_answered(0, other, "set_overlap: miss in another set");
    end
    model.hold_fills = 0;
    model.wait_idle("set_overlap: pairs and quads");

    // Fill set 40, then turn the tree back onto reserved ways
    $display("[%0.1f ns] set_overlap: pseudo-LRU way beside reserved ways", $realtime);
    overlap_set_up(40, 9);
    for (int k = 0; k < 4; k++)
      overlap_step(40, k, k, "line of an empty way");
    overlap_release(40, '{0, 1, 2, 3});
    overlap_step(40, 4, 0, "P, the pseudo-LRU way");
    overlap_step(40, 1, -1, "hit on way 1");
    overlap_step(40, 2, -1, "hit on way 2");
    overlap_step(40, 5, 1, "Q, beside P's reserved way");
    overlap_step(40, 3, -1, "hit on way 3");
    overlap_step(40, 6, 2, "S, in the other half from P and Q");
    overlap_step(40, 7, 3, "T, in the other half from P and Q");
    overlap_step(40, 8, 0, "U, with every way reserved");
    overlap_release(40, '{4, 5, 6, 7, 8});
    overlap_check(40, 9);

    // A marked fill reserves no way: P is invalidated while held, and Q takes its way
    $display("[%0.1f ns] set_overlap: way of an invalidated pending fill", $realtime);
    overlap_set_up(41, 6);
    for (int k = 0; k < 4; k++)
      overlap_step(41, k, k, "line of an empty way");
    overlap_release(41, '{0, 1, 2, 3});
    overlap_step(41, 4, 0, "P, the pseudo-LRU way");
    for (int b = 0; b < 4; b++) begin
      model.invalidate(set_line[128 * b + 41][4]);
      set_way[128 * b + 41][0] = 0;
      set_reserved[128 * b + 41] = 4'b0000;
    end
    model.wait_acks("set_overlap: invalidation of P");
    overlap_step(41, 1, -1, "hit on way 1");
    overlap_step(41, 2, -1, "hit on way 2");
    overlap_step(41, 5, 0, "Q, in the way of the invalidated P");
    overlap_release(41, '{4, 5});
    overlap_check(41, 6);

    // An installed fill reserves no way while it answers: Q misses during P's answers and takes P's way
    $display("[%0.1f ns] set_overlap: way of an installed fill that still answers", $realtime);
    overlap_set_up(42, 6);
    for (int k = 0; k < 4; k++)
      overlap_step(42, k, k, "line of an empty way");
    overlap_release(42, '{0, 1, 2, 3});
    overlap_step(42, 4, 0, "P, the pseudo-LRU way");
    overlap_step(42, 1, -1, "hit on way 1");
    overlap_step(42, 2, -1, "hit on way 2");
    for (int b = 0; b < 4; b++)
      answering_victim(b, 42);
    overlap_check(42, 6);
  endtask

  // Merge many targets onto P, release its fill, and look Q up as soon as P's first answer is out
  task automatic answering_victim(input int bank, input int set);
    logic [38:0] line_p;
    logic [38:0] line_q;
    int          key;
    int          open;
    int          open_at_miss;
    int          waited;

    key = 128 * bank + set;
    line_p = set_line[key][4];
    line_q = set_line[key][5];
    for (int r = 0; r < 40; r++)
      model.request(r % 2, line_p);
    while (model.send_queue[0].size() != 0 || model.send_queue[1].size() != 0)
      model.wait_cycles(1);
    model.wait_cycles(20);

    // Wait for P's first answer, which follows its install
    open = open_requests(0, line_p) + open_requests(1, line_p);
    void'(model.release_fill(line_p, model.cycle + 2));
    waited = 0;
    while (open_requests(0, line_p) + open_requests(1, line_p) == open && waited < 200) begin
      model.wait_cycles(1);
      waited++;
    end
    set_reserved[key] = 4'b0000;
    if (book_held(key, 5) != 0)
      model.fail($sformatf("bench fault: set_overlap, bank %0d set %0d, Q not booked into way 0", bank, set));
    model.request(bank % 2, line_q);
    model.wait_misses(line_q, 1, "set_overlap: Q during P's answers");
    open_at_miss = open_requests(0, line_p) + open_requests(1, line_p);
    $display("[%0.1f ns] set_overlap: bank %0d, %0d of P's %0d targets open at Q's miss request", $realtime, bank,
             open_at_miss, open);
    if (open_at_miss <= POOL_LINES + 2)
      model.fail($sformatf("bench fault: set_overlap, bank %0d, only %0d targets of P open at Q's miss request", bank,
                           open_at_miss));
    void'(model.release_fill(line_q, model.cycle + 2));
    wait_answered(0, line_p, "set_overlap: answers of P");
    wait_answered(1, line_p, "set_overlap: answers of P");
    wait_answered(bank % 2, line_q, "set_overlap: answer of Q");
    set_reserved[key] = 4'b0000;
  endtask

endmodule
