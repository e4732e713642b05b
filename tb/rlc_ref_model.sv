// Endpoint reference model

module rlc_ref_model #(
  parameter int         CLIENT_CREDITS = 8,
  parameter int         INV_CREDITS    = 10,
  parameter int         PENDING_FILLS  = 24,
  parameter logic [5:0] RING_NODE      = 6'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic [1:0]   req_valid,
  output logic [63:0]  req_data [2],
  input  logic [1:0]   req_credit,
  input  logic [1:0]   rsp_valid,
  input  logic [15:0]  rsp_tag [2],
  input  logic [511:0] rsp_data [2],
  output logic [1:0]   rsp_credit,
  input  logic         miss_valid,
  input  logic [63:0]  miss_data,
  output logic         miss_credit,
  output logic         fill_valid,
  output logic [6:0]   fill_id,
  output logic [511:0] fill_data,
  output logic         inv_valid,
  output logic [47:0]  inv_data,
  input  logic         inv_credit,
  input  logic         ack_valid,
  input  logic [8:0]   ack_id,
  output logic         ring_in_valid,
  output logic [47:0]  ring_in_data,
  input  logic         ring_out_valid,
  input  logic [47:0]  ring_out_data
);

  import rlc_tb_pkg::*;

  localparam logic [31:0] ID_VALUE          = 32'h524C_4301;
  localparam int          CREDIT_FIRST_MIN  = 8;
  localparam int          CREDIT_FIRST_MAX  = 40;
  localparam int          PARTNER_CREDIT_AT = 16;
  localparam int          QUIET_AFTER       = 10;
  localparam int          RING_TAKE_AT      = 3;
  localparam int          RING_WAIT_LIMIT   = 300;
  localparam int          RING_LOST_LIMIT   = 60;
  localparam real         RING_PERIOD_NS    = 10.0;
  localparam int          ACK_LIMIT         = 370;
  localparam int          REQ_CREDIT_LIMIT  = 2000;
  localparam int          KEEP_UP_RETURN    = 8;
  localparam int          KEEP_UP_MISS      = 4;
  localparam int          KEEP_UP_FILL      = 200;
  localparam int          KEEP_UP_INVS      = 8;
  localparam int          KEEP_UP_WINDOW    = 10;
  localparam longint      NEVER             = 64'sh3fff_ffff_ffff_ffff;

  // Traffic records

  typedef struct {
    logic [38:0] line;
    logic [15:0] tag;
    bit          fixed_tag;
    logic [8:0]  reserved;
    longint      not_before;
  } request_item_t;

  typedef struct {
    logic [38:0] line;
    logic [15:0] tag;
    longint      accepted;
    int unsigned min_version;
    bit          missed;
  } request_t;

  typedef struct {
    logic [38:0] line;
    int unsigned version;
    longint      sent;
    longint      first_accept;
    longint      due;
    bit          driven;
    longint      read_order;
  } miss_t;

  typedef struct {
    logic [38:0] line;
    longint      not_before;
    int unsigned version;
    longint      sent_order;
  } inv_item_t;

  typedef struct {
    logic [38:0] line;
    int unsigned version;
    logic [1:0]  bank;
    longint      arrived;
    longint      sent_order;
    bit          late;
  } inv_t;

  typedef struct {
    logic [6:0]   id;
    logic [511:0] data;
    longint       only_at;
  } fill_item_t;

  typedef struct {
    int          id;
    miss_t       miss;
    longint      reset_at;
  } old_miss_t;

  typedef struct {
    logic [38:0] line;
    longint      arrived;
    longint      first_accept;
  } fill_record_t;

  typedef struct {
    bit          valid;
    logic [47:0] frame;
    int          seq;
    longint      at_edge;
  } ring_item_t;

  typedef struct {
    bit          valid;
    bit          optional;
    logic [1:0]  cmd;
    logic [7:0]  addr;
    logic [31:0] data;
    longint      taken;
    realtime     taken_time;
    int          free_slots;
    int          seq;
  } ring_access_t;

  typedef enum int {
    EXPECT_QUIET,
    EXPECT_FREE,
    EXPECT_PASS,
    EXPECT_MAYBE,
    EXPECT_ACCESS
  } ring_expect_t;

  typedef struct {
    ring_expect_t kind;
    logic [47:0]  frame;
    int           seq;
    longint       sampled;
    bit           optional;
    realtime      sampled_time;
  } ring_slot_t;

  typedef enum int {
    OVERLAP_NONE,
    OVERLAP_PARTIAL,
    OVERLAP_FULL
  } overlap_t;

  // Run settings

  real         core_period_ns = 1.0;
  int          rsp_credit_count [2] = '{8, 8};
  int          rsp_credit_delay_max [2] = '{0, 0};
  bit          rsp_credit_hold [2] = '{0, 0};
  int          rsp_credit_start = PARTNER_CREDIT_AT;
  int          miss_credit_count = 4;
  int          miss_credit_delay_max = 0;
  int          miss_credit_start = PARTNER_CREDIT_AT;
  int          fill_delay_min = 4;
  int          fill_delay_max = 20;
  int          long_fill_per_mille = 0;
  bit          hold_fills = 0;
  int          dup_fill_percent = 0;
  bit          random_traffic = 0;
  int          request_percent [2] = '{50, 50};
  int          fresh_percent = 0;
  int          inv_per_mille = 0;
  bit          random_reserved = 0;
  bit          ring_traffic = 0;
  bit          link_drops_old = 1;
  int          stream_bank = -1;
  logic [38:0] line_pool [$];

  bit          trace = 0;

  // The plusarg link_old_fills takes the link's new-session rule away, to show that the fill monitor fails
  initial begin
    trace = $test$plusargs("trace");
    link_drops_old = !$test$plusargs("link_old_fills");
  end

  // Core side state

  longint         cycle = 0;
  longint         since_reset = -1;
  longint         reset_edge = 0;
  longint         release_edge = 0;
  bit             core_in_reset = 0;
  int             errors = 0;
  longint unsigned core_rng = 64'h2545_F491_4F6C_DD1D;
  longint unsigned ring_rng = 64'h9E37_79B9_7F4A_7C15;

  request_item_t  send_queue [2][$];
  request_t       outstanding [2][$];
  int             req_credits [2];
  int             req_credit_pulses [2];
  longint         first_req_credit [2];
  logic [14:0]    next_tag [2] = '{15'd0, 15'd0};
  bit             drove_req [2];
  request_t       drove_rec [2];

  int             rsp_held [2];
  longint         rsp_credit_due [2][$];
  bit             drove_rsp_credit [2];

  int             miss_held;
  longint         miss_credit_due [$];
  bit             drove_miss_credit;
  miss_t          misses [int];

  fill_item_t     inject_queue [$];
  bit             drove_fill;
  bit             drove_fill_real;
  bit             drove_fill_in_reset;
  logic [6:0]     drove_fill_id;
  longint         drove_fill_sent;
  longint         drove_fill_reset_at;
  old_miss_t      old_misses [$];
  int             old_fills_answered = 0;
  int             old_fills_dropped = 0;
  int             invs_discarded = 0;

  inv_item_t      inv_queue [$];
  inv_t           invs [int];
  int             inv_order [4][$];
  int             inv_credits;
  int             inv_credit_pulses;
  int             acks_total;
  longint         first_inv_credit;
  logic [8:0]     next_inv_id = 0;
  longint         last_inv_arrival = -1;
  longint         inv_arrivals [$];
  int             inv_peak = 0;
  int             pending_peak [4] = '{0, 0, 0, 0};

  int unsigned    mem_version [logic [38:0]];
  int unsigned    min_fresh [logic [38:0]];
  longint         inv_last [logic [38:0]];
  int             inv_inflight [logic [38:0]];
  int             miss_count [logic [38:0]];
  longint         prev_miss_first [logic [38:0]];
  fill_record_t   fill_log [$];
  fill_record_t   set_history [512][$];
  longint         fresh_count = 0;
  longint         home_order = 0;
  int unsigned    read_version [logic [39:0]];

  longint         credit_waits [2][$];
  longint         credit_late_reported [2] = '{-1, -1};
  longint         keep_up_since = 0;
  int             credit_wait_max [2] = '{0, 0};
  longint         credit_waits_judged = 0;
  int             ack_wait_max = 0;

  longint         responses_total [2] = '{0, 0};
  longint         hits_total = 0;
  longint         fills_total = 0;
  longint         misses_total = 0;
  longint         requests_total [2] = '{0, 0};
  int             last_latency [2];
  longint         last_accept [2];

  // Register values as the ring must read them

  bit             error_flag = 0;
  int             error_count = 0;
  logic [6:0]     error_last_id = 0;
  bit             error_id_known = 1;
  bit             error_known = 1;
  logic [31:0]    error_before_reset = 0;
  logic [31:0]    scratch_value = 0;
  bit             scratch_known = 1;
  logic [31:0]    scratch_before_reset = 0;
  bit             flush_inflight = 0;
  longint         flush_last = -1;
  longint         flushes_done = 0;
  realtime        core_reset_asserts [$];
  realtime        core_reset_releases [$];

  // Ring side state

  ring_item_t     ring_queue [$];
  ring_item_t     ring_drove;
  ring_item_t     ring_sampled;
  ring_slot_t     ring_pipe [$];
  ring_access_t   held;
  ring_result_t   ring_results [int];
  longint         ring_cycle = 0;
  longint         ring_since = -1;
  longint         ring_reset_edge = 0;
  longint         last_answer_edge = -1;
  bit             ring_in_reset = 0;
  int             ring_seq_next = 1;
  longint         ring_frames_passed = 0;
  longint         ring_busy_frames = 0;
  longint         ring_responses = 0;

  // Next values of the driven ports

  logic [1:0]     next_req_valid;
  logic [63:0]    next_req_data [2];
  logic [1:0]     next_rsp_credit;
  logic           next_miss_credit;
  logic           next_fill_valid;
  logic [6:0]     next_fill_id;
  logic [511:0]   next_fill_data;
  logic           next_inv_valid;
  logic [47:0]    next_inv_data;
  logic           next_ring_valid;
  logic [47:0]    next_ring_data;

  initial begin
    req_valid = '0;
    req_data[0] = '0;
    req_data[1] = '0;
    rsp_credit = '0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    inv_valid = 1'b0;
    inv_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    held = '{default: 0};
    ring_drove = '{default: 0};
    ring_sampled = '{default: 0};
    partner_reset();
  end

  // Failure reporting

  function automatic void fail(input string message);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // Random numbers, one stream for each clock domain

  function automatic int core_random(input int range);
    core_rng ^= core_rng << 13;
    core_rng ^= core_rng >> 7;
    core_rng ^= core_rng << 17;
    return (range <= 1) ? 0 : int'(core_rng % longint'(range));
  endfunction

  function automatic int ring_random(input int range);
    ring_rng ^= ring_rng << 13;
    ring_rng ^= ring_rng >> 7;
    ring_rng ^= ring_rng << 17;
    return (range <= 1) ? 0 : int'(ring_rng % longint'(range));
  endfunction

  function automatic void seed_random(input int seed);
    core_rng = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    ring_rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (core_rng == 0)
      core_rng = 1;
    if (ring_rng == 0)
      ring_rng = 1;
  endfunction

  // Addresses and line data

  function automatic logic [1:0] bank_of(input logic [38:0] line);
    logic [1:0] bank;
    bank = 2'b00;
    for (int i = 0; i < 39; i++)
      bank[i % 2] = bank[i % 2] ^ line[i];
    return bank;
  endfunction

  function automatic logic [38:0] make_line(input logic [1:0] bank, input int set, input int seed);
    logic [38:0] line;
    logic [1:0]  hash;
    line = {32'(seed) * 32'h9E37_79B1 + 32'h5BD1_E995, 7'(set)};
    line[8:7] = 2'b00;
    hash = bank_of(line);
    line[8] = hash[0] ^ bank[0];
    line[7] = hash[1] ^ bank[1];
    return line;
  endfunction

  // Keep fresh lines out of sets 0 to 15, which the throughput runs preload.
  function automatic logic [38:0] fresh_line(input longint count);
    logic [38:0] line;
    logic [1:0]  hash;
    longint      group;
    group = count >>> 2;
    line = {30'(group / 112) * 30'h2E5B_9A71 + 30'h1357_9BDF, 2'b00, 7'(16 + group % 112)};
    hash = bank_of(line);
    line[8] = hash[0] ^ count[0];
    line[7] = hash[1] ^ count[1];
    return line;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(input logic [38:0] line, input int unsigned version);
    logic [511:0] data;
    logic [63:0]  word;
    word = {version[24:0], line};
    data[63:0] = word;
    for (int i = 1; i < 8; i++) begin
      word = mix64(word ^ 64'(i));
      data[64*i +: 64] = word;
    end
    return data;
  endfunction

  function automatic int unsigned version_of(input logic [38:0] line);
    return mem_version.exists(line) ? mem_version[line] : 0;
  endfunction

  function automatic int unsigned fresh_of(input logic [38:0] line);
    return min_fresh.exists(line) ? min_fresh[line] : 0;
  endfunction

  function automatic int misses_of(input logic [38:0] line);
    return miss_count.exists(line) ? miss_count[line] : 0;
  endfunction

  function automatic bit fill_arrived_at(input logic [38:0] line, input longint when);
    foreach (fill_log[k])
      if (fill_log[k].line == line && fill_log[k].arrived == when)
        return 1;
    return 0;
  endfunction

  // Partners reset with the core

  function automatic void partner_reset();
    for (int i = 0; i < 2; i++) begin
      send_queue[i].delete();
      outstanding[i].delete();
      req_credits[i] = 0;
      req_credit_pulses[i] = 0;
      first_req_credit[i] = -1;
      drove_req[i] = 0;
      credit_waits[i].delete();
      rsp_held[i] = 0;
      rsp_credit_due[i].delete();
      drove_rsp_credit[i] = 0;
      next_tag[i] = 15'(next_tag[i] + 15'd1000);
    end
    miss_held = 0;
    miss_credit_due.delete();
    drove_miss_credit = 0;

    // Leave the home's misses open, since the home node is not reset and answers them later
    foreach (misses[id])
      if (!misses[id].driven)
        old_misses.push_back('{id: id, miss: misses[id], reset_at: cycle});
    misses.delete();
    inject_queue.delete();
    drove_fill = 0;
    inv_queue.delete();
    inv_arrivals.delete();

    // Count the invalidations that the reset discarded as acknowledged, as the home node does
    foreach (invs[id]) begin
      if (invs[id].version > fresh_of(invs[id].line))
        min_fresh[invs[id].line] = invs[id].version;
      invs_discarded++;
    end
    invs.delete();
    for (int b = 0; b < 4; b++)
      inv_order[b].delete();
    inv_inflight.delete();
    inv_credits = 0;
    inv_credit_pulses = 0;
    acks_total = 0;
    first_inv_credit = -1;
    prev_miss_first.delete();
    for (int s = 0; s < 512; s++)
      set_history[s].delete();
    scratch_before_reset = scratch_value;
    error_before_reset = error_value();
    scratch_value = 0;
    scratch_known = 1;
    error_flag = 0;
    error_count = 0;
    error_last_id = 0;
    error_id_known = 1;
    error_known = 1;
  endfunction

  // Grant from cycle 16 after the release edge. A pulse in cycle N is registered at edge N + 1.
  function automatic void start_partner_credits();
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < rsp_credit_count[i]; k++)
        rsp_credit_due[i].push_back(release_edge + rsp_credit_start + 1);
    for (int k = 0; k < miss_credit_count; k++)
      miss_credit_due.push_back(release_edge + miss_credit_start + 1);
  endfunction

  // Core clock step

  always @(posedge core_clk) begin
    core_step();
    req_valid <= next_req_valid;
    req_data[0] <= next_req_data[0];
    req_data[1] <= next_req_data[1];
    rsp_credit <= next_rsp_credit;
    miss_credit <= next_miss_credit;
    fill_valid <= next_fill_valid;
    fill_id <= next_fill_id;
    fill_data <= next_fill_data;
    inv_valid <= next_inv_valid;
    inv_data <= next_inv_data;
  end

  function automatic void core_step();
    cycle++;
    next_req_valid = '0;
    next_rsp_credit = '0;
    next_miss_credit = 1'b0;
    next_fill_valid = 1'b0;
    next_inv_valid = 1'b0;
    for (int i = 0; i < 2; i++)
      next_req_data[i] = random_reserved ? {32'(core_random(1 << 30)), 32'(core_random(1 << 30))} : '0;

    // Reset the partners with the endpoint
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_edge = cycle;
        partner_reset();
      end
      since_reset = -1;
      drove_fill = 0;
      if (cycle >= reset_edge + QUIET_AFTER)
        check_core_quiet("during core reset");
      drive_fill();
      return;
    end

    if (core_in_reset) begin
      core_in_reset = 0;
      release_edge = cycle;
      since_reset = 0;
      start_partner_credits();
    end else begin
      since_reset++;
    end
    if (since_reset <= CREDIT_FIRST_MIN)
      check_core_quiet($sformatf("in cycle %0d after core reset", since_reset - 1));
    check_known();

    // Take what the endpoint sent
    take_acks();
    take_inv_credit();
    accept_requests();
    for (int i = 0; i < 2; i++)
      take_response(i);
    take_miss_request();
    take_fill();
    take_req_credits();
    check_credit_window();
    check_progress();

    // Send the next transfers
    if (random_traffic)
      generate_traffic();
    drive_requests();
    drive_rsp_credits();
    drive_miss_credit();
    drive_fill();
    drive_inv();
  endfunction

  function automatic void check_core_quiet(input string when);
    if (req_credit !== 2'b00 || rsp_valid !== 2'b00 || miss_valid !== 1'b0 || inv_credit !== 1'b0 || ack_valid !== 1'b0)
      fail($sformatf("core port active %s: req_credit %b rsp_valid %b miss_valid %b inv_credit %b ack_valid %b",
                     when, req_credit, rsp_valid, miss_valid, inv_credit, ack_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown({req_credit, rsp_valid, miss_valid, inv_credit, ack_valid}))
      fail($sformatf("unknown value on a valid or credit output: req_credit %b rsp_valid %b miss_valid %b inv_credit %b ack_valid %b",
                     req_credit, rsp_valid, miss_valid, inv_credit, ack_valid));
  endfunction

  // Acknowledges, in order within each bank

  function automatic void take_acks();
    inv_t   inv;
    int     id;
    int     position;
    if (ack_valid !== 1'b1)
      return;
    id = int'(ack_id);
    if (!invs.exists(id)) begin
      fail($sformatf("acknowledge with id %0d that no invalidation outstanding carries", id));
      return;
    end
    inv = invs[id];
    if (trace)
      $display("[%0d] acknowledge id %h line %h", cycle, id, inv.line);
    position = -1;
    for (int k = 0; k < inv_order[inv.bank].size(); k++)
      if (inv_order[inv.bank][k] == id)
        position = k;
    if (position != 0)
      fail($sformatf("acknowledge %0d of bank %0d overtakes invalidation %0d of the same bank",
                     id, inv.bank, inv_order[inv.bank][0]));
    if (position >= 0)
      inv_order[inv.bank].delete(position);
    if (inv.version > fresh_of(inv.line))
      min_fresh[inv.line] = inv.version;
    if (int'(cycle - 1 - inv.arrived) > ack_wait_max)
      ack_wait_max = int'(cycle - 1 - inv.arrived);
    inv_inflight[inv.line] = inv_inflight[inv.line] - 1;
    inv_last[inv.line] = cycle;
    invs.delete(id);
    acks_total++;
  endfunction

  function automatic void take_inv_credit();
    if (inv_credit !== 1'b1)
      return;
    inv_credits++;
    inv_credit_pulses++;
    if (first_inv_credit < 0) begin
      first_inv_credit = since_reset - 1;
      if (first_inv_credit < CREDIT_FIRST_MIN || first_inv_credit > CREDIT_FIRST_MAX)
        fail($sformatf("first invalidation credit in cycle %0d after core reset, outside %0d to %0d",
                       first_inv_credit, CREDIT_FIRST_MIN, CREDIT_FIRST_MAX));
    end
    if (inv_credits > INV_CREDITS)
      fail($sformatf("link holds %0d invalidation credits, more than %0d", inv_credits, INV_CREDITS));
    if (inv_credit_pulses > INV_CREDITS + acks_total)
      fail($sformatf("invalidation credit returned before its acknowledge (%0d credits, %0d acknowledges)",
                     inv_credit_pulses, acks_total));
  endfunction

  // Requests the endpoint registered at this edge

  function automatic void accept_requests();
    request_t rec;
    for (int i = 0; i < 2; i++) begin
      if (!drove_req[i])
        continue;
      rec = drove_rec[i];
      rec.accepted = cycle;
      rec.min_version = fresh_of(rec.line);
      rec.missed = line_has_miss(rec.line);
      outstanding[i].push_back(rec);
      credit_waits[i].push_back(cycle);
      if (trace)
        $display("[%0d] request client %0d tag %h line %h", cycle, i, rec.tag, rec.line);
      requests_total[i]++;
      last_accept[i] = cycle;
      drove_req[i] = 0;
    end
  endfunction

  function automatic bit line_has_miss(input logic [38:0] line);
    foreach (misses[id])
      if (misses[id].line == line)
        return 1;
    return 0;
  endfunction

  // Responses, matched by tag and line

  function automatic void take_response(input int client);
    logic [511:0] data;
    logic [38:0]  line;
    int unsigned  version;
    logic [15:0]  tag;
    int           match;
    bit           tag_seen;
    request_t     rec;

    if (rsp_valid[client] !== 1'b1) begin
      if (drove_rsp_credit[client])
        rsp_held[client]++;
      drove_rsp_credit[client] = 0;
      return;
    end

    if (rsp_held[client] <= 0)
      fail($sformatf("response on client %0d without a response credit", client));
    rsp_held[client]--;
    if (drove_rsp_credit[client])
      rsp_held[client]++;
    drove_rsp_credit[client] = 0;
    rsp_credit_due[client].push_back(cycle + 1 + core_random(rsp_credit_delay_max[client] + 1));

    data = rsp_data[client];
    tag = rsp_tag[client];
    line = data[38:0];
    version = 32'(data[63:39]);
    match = -1;
    tag_seen = 0;
    for (int k = 0; k < outstanding[client].size(); k++) begin
      if (outstanding[client][k].tag !== tag)
        continue;
      tag_seen = 1;
      if (outstanding[client][k].line !== line)
        continue;
      if (match < 0 || (outstanding[client][match].min_version > version && outstanding[client][k].min_version <= version))
        match = k;
    end
    if (match < 0) begin
      if (tag_seen)
        fail($sformatf("client %0d response with tag %h carries line %h, which no request of that tag asked for", client, tag, line));
      else
        fail($sformatf("client %0d response with tag %h that no outstanding request carries", client, tag));
      return;
    end
    rec = outstanding[client][match];
    outstanding[client].delete(match);
    if (trace)
      $display("[%0d] response client %0d tag %h line %h version %0d", cycle, client, tag, line, version);

    if (data !== line_data(line, version))
      fail($sformatf("client %0d tag %h: line %h data corrupt", client, tag, line));
    else if (version < rec.min_version)
      fail($sformatf("client %0d tag %h: stale line %h version %0d, request accepted in cycle %0d after the acknowledge of version %0d",
                     client, tag, line, version, rec.accepted, rec.min_version));
    else if (version > version_of(line))
      fail($sformatf("client %0d tag %h: line %h version %0d was never written", client, tag, line, version));

    read_version[{client[0], line}] = version;
    responses_total[client]++;
    if (!rec.missed)
      hits_total++;
    last_latency[client] = int'(cycle - rec.accepted) - 1;
  endfunction

  // Miss requests

  function automatic void take_miss_request();
    logic [38:0] line;
    logic [6:0]  id;
    longint      first_accept;
    int          delay;

    if (miss_valid !== 1'b1) begin
      if (drove_miss_credit)
        miss_held++;
      drove_miss_credit = 0;
      return;
    end

    if (miss_held <= 0)
      fail("miss request without a miss credit");
    miss_held--;
    if (drove_miss_credit)
      miss_held++;
    drove_miss_credit = 0;
    miss_credit_due.push_back(cycle + 1 + core_random(miss_credit_delay_max + 1));

    line = miss_data[38:0];
    id = miss_data[45:39];
    misses_total++;
    if (trace)
      $display("[%0d] miss id %h line %h", cycle, id, line);
    if (miss_data[63:46] != 0)
      fail($sformatf("miss request bits 63:46 not zero: %h", miss_data));
    if (id[6:5] != bank_of(line))
      fail($sformatf("miss request for line %h of bank %0d carries fill id %h of bank %0d", line, bank_of(line), id, id[6:5]));
    if (int'(id[4:0]) >= PENDING_FILLS)
      fail($sformatf("miss request fill id %h names entry %0d beyond %0d", id, id[4:0], PENDING_FILLS));
    if (misses.exists(int'(id)))
      fail($sformatf("miss request reuses fill id %h while its fill is outstanding", id));

    first_accept = NEVER;
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < outstanding[i].size(); k++)
        if (outstanding[i][k].line == line) begin
          outstanding[i][k].missed = 1;
          if (outstanding[i][k].accepted < first_accept)
            first_accept = outstanding[i][k].accepted;
        end
    if (first_accept == NEVER)
      fail($sformatf("miss request for line %h, which no outstanding request asks for", line));
    check_second_miss(line);

    if (hold_fills)
      delay = -1;
    else if (core_random(1000) < long_fill_per_mille)
      delay = 200 + core_random(400);
    else
      delay = fill_delay_min + core_random(fill_delay_max - fill_delay_min + 1);
    home_order++;
    misses[int'(id)] = '{line: line, version: version_of(line), sent: cycle, first_accept: first_accept,
                         due: (delay < 0) ? NEVER : cycle + longint'(delay), driven: 0, read_order: home_order};
    miss_count[line] = misses_of(line) + 1;
    prev_miss_first[line] = first_accept;
    note_pending_peak(id[6:5]);
  endfunction

  function automatic void note_pending_peak(input logic [1:0] bank);
    int count;
    count = 0;
    foreach (misses[id])
      if (id / 32 == int'(bank))
        count++;
    if (count > pending_peak[bank])
      pending_peak[bank] = count;
  endfunction

  // Allow a second miss only after an invalidation, a flush or a fill that could have evicted the line.
  function automatic void check_second_miss(input logic [38:0] line);
    longint since;
    bit     pending;
    if (!prev_miss_first.exists(line))
      return;
    since = prev_miss_first[line];
    if (inv_inflight.exists(line) && inv_inflight[line] > 0)
      return;
    if (inv_last.exists(line) && inv_last[line] >= since)
      return;
    if (flush_inflight || flush_last >= since)
      return;
    pending = line_has_miss(line);
    if (pending)
      fail($sformatf("second miss request for line %h while its fill is pending, with no invalidation or flush in between", line));
    else if (!could_be_evicted(line, since))
      fail($sformatf("miss request for line %h, which was filled and since neither invalidated, flushed nor evicted", line));
  endfunction

  // Count a later fill of another line of the set as an eviction only if three other lines could fill the set.
  // Lines that miss while others of the set wait for their fills take ways of their own.
  function automatic bit could_be_evicted(input logic [38:0] line, input longint since);
    int          set_key;
    longint      filled;
    logic [38:0] others [$];
    bit          known;
    set_key = {bank_of(line), line[6:0]};
    filled = -1;
    for (int k = 0; k < set_history[set_key].size(); k++) begin
      if (set_history[set_key][k].line == line) begin
        filled = set_history[set_key][k].arrived;
        continue;
      end
      known = 0;
      foreach (others[n])
        if (others[n] == set_history[set_key][k].line)
          known = 1;
      if (!known)
        others.push_back(set_history[set_key][k].line);
    end
    for (int k = 0; k < set_history[set_key].size(); k++) begin
      if (set_history[set_key][k].line == line || set_history[set_key][k].arrived < since)
        continue;
      if (filled < 0 || others.size() >= 3)
        return 1;
    end
    return 0;
  endfunction

  // Fills as the endpoint registered them

  function automatic void take_fill();
    int id;
    int set_key;
    if (!drove_fill)
      return;
    drove_fill = 0;
    id = int'(drove_fill_id);
    if (trace)
      $display("[%0d] fill id %h%s", cycle, drove_fill_id, drove_fill_real ? "" : " (no miss outstanding)");

    // Link monitor: no fill may answer a miss request sent before the latest core reset
    if (drove_fill_sent >= 0 && drove_fill_sent < reset_edge) begin
      fail($sformatf("link monitor: fill id %h answers a miss request sent in cycle %0d, before the core reset in cycle %0d",
                     drove_fill_id, drove_fill_sent, reset_edge));
      return;
    end
    if (drove_fill_real) begin
      set_key = {bank_of(misses[id].line), misses[id].line[6:0]};
      set_history[set_key].push_back('{line: misses[id].line, arrived: cycle, first_accept: misses[id].first_accept});
      if (set_history[set_key].size() > 16)
        void'(set_history[set_key].pop_front());
      fill_log.push_back('{line: misses[id].line, arrived: cycle, first_accept: misses[id].first_accept});
      if (fill_log.size() > 64)
        void'(fill_log.pop_front());
      misses.delete(id);
      fills_total++;
    end else if (!drove_fill_in_reset) begin
      error_flag = 1;
      if (error_count < 255)
        error_count++;
      error_last_id = drove_fill_id;
      error_id_known = 1;
    end
  endfunction

  function automatic void take_req_credits();
    for (int i = 0; i < 2; i++) begin
      if (req_credit[i] !== 1'b1)
        continue;
      req_credits[i]++;
      req_credit_pulses[i]++;
      if (req_credit_pulses[i] > CLIENT_CREDITS && credit_waits[i].size() != 0)
        note_credit_return(i, credit_waits[i].pop_front());
      if (first_req_credit[i] < 0) begin
        first_req_credit[i] = since_reset - 1;
        if (first_req_credit[i] < CREDIT_FIRST_MIN || first_req_credit[i] > CREDIT_FIRST_MAX)
          fail($sformatf("first request credit of client %0d in cycle %0d after core reset, outside %0d to %0d",
                         i, first_req_credit[i], CREDIT_FIRST_MIN, CREDIT_FIRST_MAX));
      end
      if (req_credits[i] > CLIENT_CREDITS)
        fail($sformatf("client %0d holds %0d request credits, more than %0d", i, req_credits[i], CLIENT_CREDITS));
    end
  endfunction

  function automatic void check_credit_window();
    if (since_reset == CREDIT_FIRST_MAX + 2) begin
      for (int i = 0; i < 2; i++)
        if (first_req_credit[i] < 0)
          fail($sformatf("no request credit for client %0d by cycle %0d after core reset", i, CREDIT_FIRST_MAX));
      if (first_inv_credit < 0)
        fail($sformatf("no invalidation credit by cycle %0d after core reset", CREDIT_FIRST_MAX));
    end
    if (since_reset == CREDIT_FIRST_MAX + CLIENT_CREDITS + 1) begin
      for (int i = 0; i < 2; i++)
        if (req_credit_pulses[i] < CLIENT_CREDITS)
          fail($sformatf("client %0d got %0d of its %0d request credits by cycle %0d after core reset",
                         i, req_credit_pulses[i], CLIENT_CREDITS, since_reset - 1));
      if (inv_credit_pulses < INV_CREDITS)
        fail($sformatf("link got %0d of its %0d invalidation credits by cycle %0d after core reset",
                       inv_credit_pulses, INV_CREDITS, since_reset - 1));
    end
  endfunction

  // Judge a request credit only while the partners keep up, because a link that holds its fills can stop a bank's
  // credits for good, and one that sends an invalidation on every credit can take all of a bank's issue cycles.
  // keep_up_since moves past every cycle in which they do not.
  function automatic bit partners_keep_up();
    for (int i = 0; i < 2; i++)
      if (rsp_credit_hold[i] || rsp_credit_count[i] < CLIENT_CREDITS || rsp_credit_delay_max[i] + 1 > KEEP_UP_RETURN)
        return 0;
    if (miss_credit_count < KEEP_UP_MISS || miss_credit_delay_max + 1 > KEEP_UP_RETURN)
      return 0;
    foreach (misses[id])
      if (!misses[id].driven && cycle - misses[id].sent >= KEEP_UP_FILL)
        return 0;
    while (inv_arrivals.size() != 0 && inv_arrivals[0] <= cycle - KEEP_UP_WINDOW)
      void'(inv_arrivals.pop_front());
    if (inv_arrivals.size() > KEEP_UP_INVS)
      return 0;
    return 1;
  endfunction

  // A credit pulse in cycle N is seen at edge N + 1
  function automatic void note_credit_return(input int client, input longint accepted);
    int waited;
    waited = int'(cycle - 1 - accepted);
    if (accepted >= keep_up_since) begin
      credit_waits_judged++;
      if (waited > credit_wait_max[client])
        credit_wait_max[client] = waited;
    end
  endfunction

  // Check the time bounds on acknowledges and request credits
  function automatic void check_progress();
    longint oldest;
    if (!partners_keep_up())
      keep_up_since = cycle + 1;
    for (int i = 0; i < 2; i++) begin
      if (credit_waits[i].size() == 0)
        continue;
      oldest = credit_waits[i][0];
      if (oldest >= keep_up_since && cycle - 1 - oldest > REQ_CREDIT_LIMIT && credit_late_reported[i] != oldest) begin
        credit_late_reported[i] = oldest;
        fail($sformatf("client %0d request accepted in cycle %0d has no request credit back after %0d cycles, with the partners keeping up",
                       i, oldest, REQ_CREDIT_LIMIT));
      end
    end
    foreach (invs[id])
      if (!invs[id].late && cycle - 1 - invs[id].arrived > ACK_LIMIT) begin
        invs[id].late = 1;
        fail($sformatf("invalidation %0d of line %h (bank %0d), arrived in cycle %0d, not acknowledged within %0d cycles",
                       id, invs[id].line, invs[id].bank, invs[id].arrived, ACK_LIMIT));
      end
  endfunction

  // Random traffic

  function automatic void generate_traffic();
    request_item_t item;
    if (since_reset < PARTNER_CREDIT_AT + 4)
      return;
    for (int i = 0; i < 2; i++) begin
      if (send_queue[i].size() >= 2 || core_random(100) >= request_percent[i])
        continue;
      item = '{line: 0, tag: 0, fixed_tag: 0, reserved: 0, not_before: 0};
      if (line_pool.size() == 0 || core_random(100) < fresh_percent) begin
        if (stream_bank >= 0)
          item.line = make_line(2'(stream_bank), 16 + int'(fresh_count % 112), 7000 + int'(fresh_count));
        else
          item.line = fresh_line(fresh_count);
        fresh_count++;
      end else
        item.line = line_pool[core_random(line_pool.size())];
      if (random_reserved)
        item.reserved = 9'(core_random(512));
      send_queue[i].push_back(item);
    end
    if (line_pool.size() != 0 && inv_queue.size() < 2 && core_random(1000) < inv_per_mille)
      inv_queue.push_back('{line: line_pool[core_random(line_pool.size())], not_before: 0, version: 0, sent_order: 0});
  endfunction

  // Drive the next transfers

  function automatic logic [15:0] new_tag(input int client);
    logic [15:0] tag;
    bit          used;
    do begin
      tag = {client[0], next_tag[client]};
      next_tag[client] = next_tag[client] + 15'd1;
      used = 0;
      for (int k = 0; k < outstanding[client].size(); k++)
        if (outstanding[client][k].tag == tag)
          used = 1;
    end while (used);
    return tag;
  endfunction

  function automatic void drive_requests();
    request_item_t item;
    logic [15:0]   tag;
    for (int i = 0; i < 2; i++) begin
      if (send_queue[i].size() == 0 || req_credits[i] <= 0 || send_queue[i][0].not_before > cycle + 1)
        continue;
      item = send_queue[i].pop_front();
      tag = item.fixed_tag ? item.tag : new_tag(i);
      next_req_valid[i] = 1'b1;
      next_req_data[i] = {item.reserved, tag, item.line};
      req_credits[i]--;
      drove_req[i] = 1;
      drove_rec[i] = '{line: item.line, tag: tag, accepted: 0, min_version: 0, missed: 0};
    end
  endfunction

  function automatic void drive_rsp_credits();
    for (int i = 0; i < 2; i++)
      if (!rsp_credit_hold[i])
        for (int k = 0; k < rsp_credit_due[i].size(); k++)
          if (rsp_credit_due[i][k] <= cycle + 1) begin
            rsp_credit_due[i].delete(k);
            next_rsp_credit[i] = 1'b1;
            drove_rsp_credit[i] = 1;
            break;
          end
  endfunction

  function automatic void drive_miss_credit();
    for (int k = 0; k < miss_credit_due.size(); k++)
      if (miss_credit_due[k] <= cycle + 1) begin
        miss_credit_due.delete(k);
        next_miss_credit = 1'b1;
        drove_miss_credit = 1;
        break;
      end
  endfunction

  // Hold a fill whose data was read after the home sent an invalidation of its line until that invalidation is
  // acknowledged. Without this the endpoint may return the new version to a client and then the old one.
  function automatic bit fill_waits_for_ack(input int id);
    foreach (invs[k])
      if (invs[k].line == misses[id].line && invs[k].sent_order < misses[id].read_order)
        return 1;
    foreach (inv_queue[k])
      if (inv_queue[k].line == misses[id].line && inv_queue[k].sent_order != 0 &&
          inv_queue[k].sent_order < misses[id].read_order)
        return 1;
    return 0;
  endfunction

  // Take the home's answers to misses sent before a core reset. The link layer started a new session at the
  // reset, so it drops them, unless the rule is taken away.
  function automatic void answer_old_misses();
    for (int k = old_misses.size() - 1; k >= 0; k--)
      if (link_drops_old && old_misses[k].miss.due <= cycle + 1) begin
        if (trace)
          $display("[%0d] fill id %h line %h of a miss sent in cycle %0d dropped by the link", cycle,
                   old_misses[k].id, old_misses[k].miss.line, old_misses[k].miss.sent);
        old_fills_answered++;
        old_fills_dropped++;
        old_misses.delete(k);
      end
  endfunction

  function automatic int first_old_due();
    for (int k = 0; k < old_misses.size(); k++)
      if (old_misses[k].miss.due <= cycle + 1)
        return k;
    return -1;
  endfunction

  function automatic void drive_fill();
    int         best;
    int         old;
    fill_item_t item;
    answer_old_misses();
    best = -1;
    if (!core_in_reset)
      foreach (misses[id])
        if (!misses[id].driven && misses[id].due <= cycle + 1 && !fill_waits_for_ack(id)) begin
          if (best < 0)
            best = id;
          else if (misses[id].due < misses[best].due ||
                   (misses[id].due == misses[best].due && misses[id].sent < misses[best].sent))
            best = id;
        end

    if (best >= 0) begin
      misses[best].driven = 1;
      next_fill_valid = 1'b1;
      next_fill_id = 7'(best);
      next_fill_data = line_data(misses[best].line, misses[best].version);
      drove_fill = 1;
      drove_fill_real = 1;
      drove_fill_in_reset = 0;
      drove_fill_id = 7'(best);
      drove_fill_sent = misses[best].sent;
      if (core_random(100) < dup_fill_percent)
        inject_queue.push_front('{id: 7'(best), data: line_data(misses[best].line, 25'h1ff_ffff), only_at: cycle + 2});
      return;
    end

    // Deliver an old fill in a free slot when the link keeps no new-session rule
    old = core_in_reset ? -1 : first_old_due();
    if (old >= 0) begin
      next_fill_valid = 1'b1;
      next_fill_id = 7'(old_misses[old].id);
      next_fill_data = line_data(old_misses[old].miss.line, old_misses[old].miss.version);
      drove_fill = 1;
      drove_fill_real = 0;
      drove_fill_in_reset = 0;
      drove_fill_id = 7'(old_misses[old].id);
      drove_fill_sent = old_misses[old].miss.sent;
      old_fills_answered++;
      old_misses.delete(old);
      return;
    end

    // Send injected fills in free slots. A repeat goes only in the cycle after its real fill, before the slot can be reused.
    while (inject_queue.size() != 0) begin
      item = inject_queue.pop_front();
      if (item.only_at >= 0 && item.only_at != cycle + 1)
        continue;
      if (misses.exists(int'(item.id))) begin
        if (item.only_at < 0)
          fail($sformatf("bench fault: injected fill id %h has a miss outstanding", item.id));
        continue;
      end
      next_fill_valid = 1'b1;
      next_fill_id = item.id;
      next_fill_data = item.data;
      drove_fill = 1;
      drove_fill_real = 0;
      drove_fill_in_reset = core_in_reset;
      drove_fill_id = item.id;
      drove_fill_sent = -1;
      return;
    end
  endfunction

  function automatic void drive_inv();
    inv_item_t  item;
    logic [8:0] id;
    logic [1:0] bank;
    if (inv_queue.size() == 0 || inv_credits <= 0 || inv_queue[0].not_before > cycle + 1)
      return;
    item = inv_queue.pop_front();
    do begin
      id = next_inv_id;
      next_inv_id = next_inv_id + 9'd1;
    end while (invs.exists(int'(id)));
    bank = bank_of(item.line);
    if (item.sent_order == 0) begin
      mem_version[item.line] = version_of(item.line) + 1;
      item.version = mem_version[item.line];
      home_order++;
      item.sent_order = home_order;
    end
    invs[int'(id)] = '{line: item.line, version: item.version, bank: bank, arrived: cycle + 1,
                       sent_order: item.sent_order, late: 0};
    inv_order[bank].push_back(int'(id));
    inv_inflight[item.line] = (inv_inflight.exists(item.line) ? inv_inflight[item.line] : 0) + 1;
    inv_last[item.line] = cycle + 1;
    last_inv_arrival = cycle + 1;
    inv_arrivals.push_back(cycle + 1);
    inv_credits--;
    if (invs.size() > inv_peak)
      inv_peak = invs.size();
    if (trace)
      $display("[%0d] invalidation id %h line %h version %0d", cycle + 1, id, item.line, item.version);
    next_inv_valid = 1'b1;
    next_inv_data = {id, item.line};
  endfunction

  // Traffic calls for the tests

  function automatic void request(input int client, input logic [38:0] line);
    send_queue[client].push_back('{line: line, tag: 0, fixed_tag: 0, reserved: 0, not_before: 0});
  endfunction

  function automatic void request_at(input int client, input logic [38:0] line, input longint when);
    send_queue[client].push_back('{line: line, tag: 0, fixed_tag: 0, reserved: 0, not_before: when});
  endfunction

  function automatic void request_tagged(input int client, input logic [38:0] line, input logic [15:0] tag);
    send_queue[client].push_back('{line: line, tag: tag, fixed_tag: 1, reserved: 0, not_before: 0});
  endfunction

  function automatic void invalidate(input logic [38:0] line);
    inv_queue.push_back('{line: line, not_before: 0, version: 0, sent_order: 0});
  endfunction

  function automatic void invalidate_at(input logic [38:0] line, input longint when);
    inv_queue.push_back('{line: line, not_before: when, version: 0, sent_order: 0});
  endfunction

  // Write a new version at the home and send its invalidation, which the link holds until the given cycle
  function automatic void invalidate_delayed(input logic [38:0] line, input longint when);
    mem_version[line] = version_of(line) + 1;
    home_order++;
    inv_queue.push_back('{line: line, not_before: when, version: mem_version[line], sent_order: home_order});
  endfunction

  function automatic void inject_fill(input logic [6:0] id);
    inject_queue.push_back('{id: id, data: line_data(39'h5a_5a5a_5a5a, 25'h1ff_ffff), only_at: -1});
  endfunction

  function automatic int miss_id_of(input logic [38:0] line);
    foreach (misses[id])
      if (misses[id].line == line)
        return id;
    return -1;
  endfunction

  // Release every held fill of the line for the given cycle
  function automatic int release_fill(input logic [38:0] line, input longint when);
    int count;
    count = 0;
    foreach (misses[id])
      if (misses[id].line == line && misses[id].due == NEVER) begin
        misses[id].due = when;
        count++;
      end
    return count;
  endfunction

  function automatic bit release_held_fill(input logic [38:0] line, input bit newest, input longint when);
    int pick;
    pick = -1;
    foreach (misses[id])
      if (misses[id].line == line && misses[id].due == NEVER) begin
        if (pick < 0)
          pick = id;
        else if (newest ? misses[id].sent > misses[pick].sent : misses[id].sent < misses[pick].sent)
          pick = id;
      end
    if (pick >= 0)
      misses[pick].due = when;
    return pick >= 0;
  endfunction

  // Read the line again at the home for a held fill and release it
  function automatic bit serve_held_fill(input logic [38:0] line, input bit newest, input longint when);
    int pick;
    pick = -1;
    foreach (misses[id])
      if (misses[id].line == line && misses[id].due == NEVER) begin
        if (pick < 0)
          pick = id;
        else if (newest ? misses[id].sent > misses[pick].sent : misses[id].sent < misses[pick].sent)
          pick = id;
      end
    if (pick >= 0) begin
      misses[pick].version = version_of(line);
      home_order++;
      misses[pick].read_order = home_order;
      misses[pick].due = when;
    end
    return pick >= 0;
  endfunction

  function automatic int unsigned version_read(input int client, input logic [38:0] line);
    return read_version.exists({client[0], line}) ? read_version[{client[0], line}] : 0;
  endfunction

  function automatic void release_all_fills(input int spread);
    foreach (misses[id])
      if (misses[id].due == NEVER)
        misses[id].due = cycle + 2 + core_random(spread + 1);
    foreach (old_misses[k])
      if (old_misses[k].miss.due == NEVER)
        old_misses[k].miss.due = cycle + 2;
  endfunction

  // Let the home answer the misses sent before the last core reset, spread over the given cycles
  function automatic int release_old_fills(input int spread);
    int count;
    count = 0;
    foreach (old_misses[k])
      if (old_misses[k].reset_at == reset_edge) begin
        old_misses[k].miss.due = cycle + 2 + core_random(spread + 1);
        count++;
      end
    return count;
  endfunction

  function automatic bit core_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 &&
           outstanding[0].size() == 0 && outstanding[1].size() == 0 &&
           !drove_req[0] && !drove_req[1] && misses.size() == 0 &&
           inv_queue.size() == 0 && invs.size() == 0 && inject_queue.size() == 0 && !drove_fill;
  endfunction

  function automatic string core_leftovers();
    return $sformatf("queued %0d/%0d, outstanding %0d/%0d, fills %0d, invalidations queued %0d outstanding %0d, injected %0d",
                     send_queue[0].size(), send_queue[1].size(), outstanding[0].size(), outstanding[1].size(),
                     misses.size(), inv_queue.size(), invs.size(), inject_queue.size());
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(input string what, input int limit = 20000);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!core_idle()) begin
      if (waited == limit) begin
        fail($sformatf("%s: endpoint not idle after %0d cycles (%s)", what, limit, core_leftovers()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_misses(input logic [38:0] line, input int count, input string what);
    int waited;
    waited = 0;
    while (misses_of(line) < count) begin
      if (waited == 2000) begin
        fail($sformatf("%s: line %h sent %0d miss requests, expected %0d", what, line, misses_of(line), count));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_acks(input string what);
    int waited;
    waited = 0;
    while (inv_queue.size() != 0 || invs.size() != 0) begin
      if (waited == 2000) begin
        fail($sformatf("%s: %0d invalidations not acknowledged", what, inv_queue.size() + invs.size()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_core_credits(input string what);
    int waited;
    waited = 0;
    while (!(req_credits[0] == CLIENT_CREDITS && req_credits[1] == CLIENT_CREDITS && inv_credits == INV_CREDITS &&
             rsp_credit_due[0].size() == 0 && rsp_credit_due[1].size() == 0 && miss_credit_due.size() == 0)) begin
      if (waited == 400) begin
        fail($sformatf("%s: credits not back at their reset values: request %0d/%0d, invalidation %0d of %0d, returns pending %0d/%0d/%0d",
                       what, req_credits[0], req_credits[1], inv_credits, INV_CREDITS,
                       rsp_credit_due[0].size(), rsp_credit_due[1].size(), miss_credit_due.size()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  function automatic void expect_misses(input logic [38:0] line, input int count, input string what);
    if (misses_of(line) != count)
      fail($sformatf("%s: line %h sent %0d miss requests in all, expected %0d", what, line, misses_of(line), count));
  endfunction

  // Register values

  function automatic logic [31:0] error_value();
    return {9'd0, error_last_id, 8'(error_count), 7'd0, error_flag};
  endfunction

  function automatic overlap_t core_reset_overlap(input realtime from, input realtime to);
    realtime asserted;
    realtime released;
    overlap_t result;
    result = OVERLAP_NONE;
    for (int k = 0; k < core_reset_asserts.size(); k++) begin
      asserted = core_reset_asserts[k];
      released = (k < core_reset_releases.size()) ? core_reset_releases[k] : 1.0e18;
      if (from >= asserted + 10.0 * core_period_ns && to <= released)
        return OVERLAP_FULL;
      if (from <= released + 12.0 * core_period_ns && to >= asserted)
        result = OVERLAP_PARTIAL;
    end
    return result;
  endfunction

  always @(negedge core_rst_n)
    core_reset_asserts.push_back($realtime);

  always @(posedge core_rst_n)
    if (core_reset_asserts.size() > core_reset_releases.size())
      core_reset_releases.push_back($realtime);

  // Ring clock step

  always @(posedge ring_clk) begin
    ring_step();
    ring_in_valid <= next_ring_valid;
    ring_in_data <= next_ring_data;
  end

  // Expect each frame two edges after it is sampled. The endpoint registers it at one edge and loads its out register at the next.
  function automatic void ring_step();
    ring_slot_t slot;
    ring_cycle++;
    ring_sampled = ring_drove;
    ring_drove = '{default: 0};

    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_edge = ring_cycle;
      end
      ring_since = -1;

      // Judge the out register loaded before the reset and expect quiet after it. At power-up it is still unknown.
      if (ring_cycle == 1) begin
        void'(next_ring_slot());
      end else if (ring_cycle == ring_reset_edge) begin
        slot = next_ring_slot();
        if (slot.kind == EXPECT_PASS)
          slot.kind = EXPECT_MAYBE;
        check_ring_out(slot);
      end else if (ring_cycle == ring_reset_edge + 1) begin
        if (ring_out_valid === 1'b1 && held.valid)
          ring_response(ring_out_data);
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring frame out during ring reset: %b %h", ring_out_valid, ring_out_data));
      end

      // Lose the access held and every frame in flight
      if (ring_cycle >= ring_reset_edge + 1) begin
        if (held.valid)
          lose_held();
        foreach (ring_pipe[k])
          if (ring_pipe[k].seq != 0)
            ring_results[ring_pipe[k].seq] = '{answered: 0, busy: 0, cmd: 0, data: 0};
        ring_pipe.delete();
      end
      if (ring_sampled.seq != 0)
        ring_results[ring_sampled.seq] = '{answered: 0, busy: 0, cmd: 0, data: 0};
      ring_pipe.push_back('{kind: EXPECT_QUIET, frame: 0, seq: 0, sampled: ring_cycle, optional: 0, sampled_time: $realtime});
      ring_drive();
      return;
    end

    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_since = 0;
    end else begin
      ring_since++;
    end
    if (trace && (ring_sampled.valid || ring_out_valid === 1'b1))
      $display("[ring %0d] in %b %h out %b %h", ring_cycle, ring_sampled.valid, ring_sampled.frame, ring_out_valid, ring_out_data);
    check_ring_out(next_ring_slot());
    ring_pipe.push_back(slot_of_sampled());
    if (ring_traffic)
      generate_ring_traffic();
    ring_drive();
  endfunction

  function automatic ring_slot_t next_ring_slot();
    if (ring_pipe.size() < 2)
      return '{kind: EXPECT_QUIET, frame: 0, seq: 0, sampled: 0, optional: 0, sampled_time: 0.0};
    return ring_pipe.pop_front();
  endfunction

  function automatic ring_slot_t slot_of_sampled();
    ring_slot_t slot;
    slot = '{kind: EXPECT_FREE, frame: ring_sampled.frame, seq: ring_sampled.seq, sampled: ring_cycle,
             optional: ring_since < RING_TAKE_AT, sampled_time: $realtime};
    if (!ring_sampled.valid)
      slot.kind = EXPECT_FREE;
    else if (ring_sampled.frame[45:40] != RING_NODE || ring_sampled.frame[47:46] >= CMD_RESPONSE)
      slot.kind = slot.optional ? EXPECT_MAYBE : EXPECT_PASS;
    else
      slot.kind = EXPECT_ACCESS;
    return slot;
  endfunction

  function automatic void ring_drive();
    next_ring_valid = 1'b0;
    next_ring_data = ring_traffic ? {16'(ring_random(1 << 16)), 32'(ring_random(1 << 30))} : '0;
    if (ring_queue.size() == 0 || ring_queue[0].at_edge > ring_cycle + 1)
      return;
    ring_drove = ring_queue.pop_front();
    next_ring_valid = ring_drove.valid;
    if (ring_drove.valid)
      next_ring_data = ring_drove.frame;
  endfunction

  function automatic void lose_held();
    if (held.seq != 0)
      ring_results[held.seq] = '{answered: 0, busy: 0, cmd: 0, data: 0};
    if (held.cmd == CMD_WRITE && held.addr == REG_CONTROL && held.data[0])
      end_flush();
    if (held.cmd == CMD_WRITE && held.addr == REG_SCRATCH)
      scratch_known = 0;
    if (held.cmd == CMD_WRITE && held.addr == REG_ERROR)
      error_known = 0;
    held.valid = 0;
  endfunction

  function automatic void end_flush();
    flush_inflight = 0;
    flush_last = cycle;
  endfunction

  function automatic void wait_slot();
    if (!held.valid)
      return;
    held.free_slots++;
    if (held.optional && held.free_slots > RING_LOST_LIMIT) begin
      lose_held();
    end else if (held.free_slots > RING_WAIT_LIMIT) begin
      fail($sformatf("ring access to register %h taken in ring cycle %0d got no response in %0d free slots",
                     held.addr, held.taken, RING_WAIT_LIMIT));
      lose_held();
    end
  endfunction

  function automatic void take_access(input ring_slot_t slot);
    held = '{valid: 1, optional: slot.optional, cmd: slot.frame[47:46], addr: slot.frame[39:32], data: slot.frame[31:0],
             taken: slot.sampled, taken_time: slot.sampled_time, free_slots: 0, seq: slot.seq};
    if (held.cmd == CMD_WRITE && held.addr == REG_CONTROL && held.data[0])
      flush_inflight = 1;
  endfunction

  function automatic bit is_busy_frame(input logic valid, input logic [47:0] frame, input logic [47:0] access);
    return valid && frame[47:46] == CMD_ERROR && frame[45:32] == access[45:32];
  endfunction

  function automatic void check_ring_out(input ring_slot_t slot);
    logic        valid;
    logic [47:0] frame;
    valid = ring_out_valid;
    frame = ring_out_data;
    if ($isunknown(valid)) begin
      fail("unknown value on ring_out_valid");
      return;
    end
    case (slot.kind)
      EXPECT_QUIET: begin
        if (valid)
          fail($sformatf("ring frame %h out while the ring slave leaves reset", frame));
      end
      EXPECT_PASS: begin
        if (!valid || frame !== slot.frame)
          fail($sformatf("ring frame %h not passed on unchanged (out %b %h)", slot.frame, valid, frame));
        else
          ring_frames_passed++;
      end
      EXPECT_MAYBE: begin
        if (valid && frame === slot.frame)
          ring_frames_passed++;
        else if (valid)
          ring_response(frame);
        else
          wait_slot();
      end
      EXPECT_ACCESS: begin
        if (held.valid) begin
          // Expect an error frame in its own slot
          if (!is_busy_frame(valid, frame, slot.frame))
            fail($sformatf("ring access %h that met a held access not passed on as an error frame (out %b %h)",
                           slot.frame, valid, frame));
          ring_busy_frames++;
          if (slot.seq != 0)
            ring_results[slot.seq] = '{answered: 1, busy: 1, cmd: valid ? frame[47:46] : 2'd0, data: frame[31:0]};
        end else if (last_answer_edge >= slot.sampled - 1 && is_busy_frame(valid, frame, slot.frame)) begin
          // Accept a refusal next to the previous answer, because the ports do not show when an access stops being held.
          $display("[%0.1f ns] NOTE ring access next to the previous answer refused as busy", $realtime);
          ring_busy_frames++;
          if (slot.seq != 0)
            ring_results[slot.seq] = '{answered: 1, busy: 1, cmd: CMD_ERROR, data: frame[31:0]};
        end else if (slot.optional && valid && frame === slot.frame) begin
          // Accept an access passed on while the slave leaves reset, because it is not taken then.
          ring_frames_passed++;
          if (slot.seq != 0)
            ring_results[slot.seq] = '{answered: 0, busy: 0, cmd: 0, data: 0};
        end else begin
          take_access(slot);
          if (valid)
            fail($sformatf("ring frame %h sent in the slot of access %h, which was taken", frame, slot.frame));
        end
      end
      default: begin
        if (valid)
          ring_response(frame);
        else
          wait_slot();
      end
    endcase
  endfunction

  // Answer to the access held
  function automatic void ring_response(input logic [47:0] frame);
    logic [1:0]  cmd;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] at_reset;
    overlap_t    overlap;
    string       name;

    if (!held.valid) begin
      fail($sformatf("ring frame %h sent in a free slot with no access held", frame));
      return;
    end
    cmd = frame[47:46];
    data = frame[31:0];
    ring_responses++;
    held.valid = 0;
    last_answer_edge = ring_cycle;
    if (held.seq != 0)
      ring_results[held.seq] = '{answered: 1, busy: 0, cmd: cmd, data: data};
    if (held.cmd == CMD_WRITE && held.addr == REG_CONTROL && held.data[0])
      end_flush();

    name = $sformatf("ring read of register %h taken in ring cycle %0d", held.addr, held.taken);
    if (held.cmd == CMD_WRITE)
      name = $sformatf("ring write of register %h taken in ring cycle %0d", held.addr, held.taken);
    if (frame[45:40] != RING_NODE || frame[39:32] != held.addr || cmd < CMD_RESPONSE) begin
      fail($sformatf("%s: answer frame %h has the wrong node, address or command", name, frame));
      return;
    end
    if (held.addr > REG_SCRATCH) begin
      if (cmd != CMD_ERROR)
        fail($sformatf("%s: address is not a register but the answer is a response", name));
      return;
    end

    overlap = core_reset_overlap(held.taken_time - RING_PERIOD_NS, $realtime);
    if (overlap == OVERLAP_FULL) begin
      if (cmd != CMD_ERROR)
        fail($sformatf("%s: the core was in reset throughout but the answer is a response", name));
      return;
    end
    if (cmd == CMD_ERROR) begin
      if (overlap == OVERLAP_NONE)
        fail($sformatf("%s: answered with an error frame", name));
      else if (held.cmd == CMD_WRITE && held.addr == REG_SCRATCH)
        scratch_known = 0;
      else if (held.cmd == CMD_WRITE && held.addr == REG_ERROR)
        error_known = 0;
      return;
    end

    // Writes echo their data
    if (held.cmd == CMD_WRITE) begin
      if (data !== held.data)
        fail($sformatf("%s: response data %h, written %h", name, data, held.data));
      if (held.addr == REG_SCRATCH) begin
        scratch_value = held.data;
        scratch_known = (overlap == OVERLAP_NONE);
      end
      if (held.addr == REG_ERROR && held.data[0]) begin
        error_flag = 0;
        error_count = 0;
        error_id_known = 0;
        error_known = error_known && (overlap == OVERLAP_NONE);
      end
      if (held.addr == REG_CONTROL && held.data[0])
        flushes_done++;
      return;
    end

    // Reads return the register, or its reset value if a core reset met the access
    mask = 32'hffff_ffff;
    at_reset = 32'h0;
    case (held.addr)
      REG_ID: begin
        expected = ID_VALUE;
        at_reset = ID_VALUE;
      end
      REG_CONTROL: begin
        expected = 32'h0;
      end
      REG_ERROR: begin
        expected = error_value();
        if (!error_id_known)
          mask = 32'hff80_ffff;
        if (!error_known)
          mask = 32'h0;
      end
      default: begin
        expected = scratch_value;
        if (!scratch_known)
          mask = 32'h0;
      end
    endcase
    if (((data ^ expected) & mask) != 0) begin
      if (overlap == OVERLAP_NONE)
        fail($sformatf("%s: read %h, expected %h", name, data, expected));
      else if (data !== at_reset && data !== scratch_before_reset && data !== error_before_reset)
        fail($sformatf("%s: read %h across a core reset, expected %h or a value from before the reset", name, data, expected));
    end
  endfunction

  // Random ring traffic

  function automatic void generate_ring_traffic();
    int          pick;
    logic [5:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [1:0]  cmd;
    if (ring_queue.size() != 0 || ring_random(100) >= 40)
      return;
    pick = ring_random(100);
    data = 32'(ring_random(1 << 30)) ^ (32'(ring_random(4)) << 30);
    addr = 8'(ring_random(256));
    if (pick < 55) begin
      node = 6'(1 + ring_random(63));
      cmd = 2'(ring_random(4));
      ring_queue.push_back('{valid: 1, frame: {cmd, node, addr, data}, seq: 0, at_edge: 0});
    end else if (pick < 70) begin
      cmd = 2'(2 + ring_random(2));
      ring_queue.push_back('{valid: 1, frame: {cmd, RING_NODE, addr, data}, seq: 0, at_edge: 0});
    end else if (!held.valid) begin
      pick = ring_random(100);
      if (pick < 20) begin
        cmd = CMD_READ;
        addr = REG_ID;
      end else if (pick < 45) begin
        cmd = CMD_WRITE;
        addr = REG_SCRATCH;
      end else if (pick < 70) begin
        cmd = CMD_READ;
        addr = REG_SCRATCH;
      end else if (pick < 78) begin
        cmd = CMD_READ;
        addr = REG_CONTROL;
      end else if (pick < 86) begin
        cmd = CMD_WRITE;
        addr = REG_CONTROL;
        data = 32'h1;
      end else if (pick < 92) begin
        cmd = CMD_WRITE;
        addr = REG_ERROR;
        data[0] = 1'b0;
      end else begin
        cmd = 2'(ring_random(2));
        addr = 8'(4 + ring_random(252));
      end
      ring_queue.push_back('{valid: 1, frame: {cmd, RING_NODE, addr, data}, seq: ring_seq_next++, at_edge: 0});
    end else if (ring_random(100) < 20) begin
      ring_queue.push_back('{valid: 1, frame: {CMD_READ, RING_NODE, REG_SCRATCH, 32'h0}, seq: ring_seq_next++, at_edge: 0});
    end
  endfunction

  // Ring calls for the tests

  function automatic void ring_frame(input logic [47:0] frame, input longint at_edge = 0);
    ring_queue.push_back('{valid: 1, frame: frame, seq: 0, at_edge: at_edge});
  endfunction

  function automatic int ring_frame_access(input logic [1:0] cmd, input logic [7:0] addr, input logic [31:0] data,
                                           input longint at_edge = 0);
    int seq;
    seq = ring_seq_next++;
    ring_queue.push_back('{valid: 1, frame: {cmd, RING_NODE, addr, data}, seq: seq, at_edge: at_edge});
    return seq;
  endfunction

  task automatic ring_wait_result(input int seq, input string what, output ring_result_t result);
    int waited;
    waited = 0;
    while (!ring_results.exists(seq)) begin
      if (waited == 1000) begin
        fail($sformatf("%s: ring access never resolved", what));
        result = '{default: 0};
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    result = ring_results[seq];
  endtask

  task automatic ring_access(input logic [1:0] cmd, input logic [7:0] addr, input logic [31:0] data,
                             input string what, output ring_result_t result);
    int seq;
    @(negedge ring_clk);
    seq = ring_frame_access(cmd, addr, data);
    ring_wait_result(seq, what, result);
  endtask

  task automatic ring_read(input logic [7:0] addr, input string what, output logic [31:0] data);
    ring_result_t result;
    ring_access(CMD_READ, addr, 32'h0, what, result);
    if (!result.answered || result.busy || result.cmd != CMD_RESPONSE)
      fail($sformatf("%s: read of register %h answered %0d busy %0d cmd %0d", what, addr, result.answered, result.busy, result.cmd));
    data = result.data;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data, input string what);
    ring_result_t result;
    ring_access(CMD_WRITE, addr, data, what, result);
    if (!result.answered || result.busy || result.cmd != CMD_RESPONSE)
      fail($sformatf("%s: write of register %h answered %0d busy %0d cmd %0d", what, addr, result.answered, result.busy, result.cmd));
  endtask

  task automatic wait_ring_idle(input string what);
    int waited;
    waited = 0;
    while (held.valid || ring_queue.size() != 0 || ring_drove.valid) begin
      if (waited == 1000) begin
        fail($sformatf("%s: ring access still held", what));
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    repeat (3) @(negedge ring_clk);
  endtask

  // End of run

  task automatic finish_run();
    random_traffic = 0;
    ring_traffic = 0;
    hold_fills = 0;
    long_fill_per_mille = 0;
    rsp_credit_hold = '{0, 0};
    wait_cycles(2);
    release_all_fills(0);
    wait_idle("end of run", 50000);
    wait_core_credits("end of run");
    wait_ring_idle("end of run");
    $display("[%0.1f ns] progress: longest acknowledge %0d cycles (limit %0d), longest request credit %0d/%0d cycles over %0d requests judged (limit %0d)",
             $realtime, ack_wait_max, ACK_LIMIT, credit_wait_max[0], credit_wait_max[1], credit_waits_judged,
             REQ_CREDIT_LIMIT);
    $display("[%0.1f ns] run done: %0d/%0d requests, %0d hits, %0d miss requests, %0d fills, %0d acknowledges, %0d ring frames passed, %0d ring answers, %0d busy frames",
             $realtime, requests_total[0], requests_total[1], hits_total, misses_total, fills_total, acks_total,
             ring_frames_passed, ring_responses, ring_busy_frames);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
