// Remote-line cache endpoint

module rlc_top #(
  parameter int CLIENT_CREDITS = 8,
  parameter int INV_CREDITS = 10,
  parameter int RING_NODE = 0,
  localparam int PENDING_FILLS = rlc_config_pkg::PENDING_FILLS,
  localparam int ENTRY_BITS = $clog2(PENDING_FILLS),
  localparam int FILL_ID_BITS = ENTRY_BITS + 2,
  localparam int SCAN_CHAINS = 105
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    client0_req_valid,
  input  logic [63:0]             client0_req_data,
  output logic                    client0_req_credit,
  output logic                    client0_rsp_valid,
  output logic [15:0]             client0_rsp_tag,
  output logic [511:0]            client0_rsp_data,
  input  logic                    client0_rsp_credit,
  input  logic                    client1_req_valid,
  input  logic [63:0]             client1_req_data,
  output logic                    client1_req_credit,
  output logic                    client1_rsp_valid,
  output logic [15:0]             client1_rsp_tag,
  output logic [511:0]            client1_rsp_data,
  input  logic                    client1_rsp_credit,
  output logic                    link_miss_valid,
  output logic [63:0]             link_miss_data,
  input  logic                    link_miss_credit,
  input  logic                    link_fill_valid,
  input  logic [FILL_ID_BITS-1:0] link_fill_id,
  input  logic [511:0]            link_fill_data,
  input  logic                    link_inv_valid,
  input  logic [47:0]             link_inv_data,
  output logic                    link_inv_credit,
  output logic                    link_ack_valid,
  output logic [8:0]              link_ack_id,
  input  logic                    ring_in_valid,
  input  logic [47:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [47:0]             ring_out_data,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int BANKS = 4;

  // Resets
  logic                            rst_n;
  logic [BANKS-1:0]                bank_rst_n;
  logic                            ring_domain_rst_n;
  logic                            handshake_rst_n;
  logic                            grant_enable;

  // Client side
  logic [1:0]                      route_valid;
  logic [1:0][1:0]                 route_bank;
  logic [1:0][15:0]                route_tag;
  logic [1:0][38:0]                route_line;
  logic [1:0]                      route_taken;
  logic [BANKS-1:0][1:0]           queue_request;
  logic [BANKS-1:0][1:0]           queue_accept;

  // Bank pins
  logic [BANKS-1:0]                bank_req_valid;
  logic [BANKS-1:0]                bank_req_client;
  logic [BANKS-1:0][15:0]          bank_req_tag;
  logic [BANKS-1:0][38:0]          bank_req_line;
  logic [BANKS-1:0]                bank_req_credit;
  logic [BANKS-1:0]                bank_inv_valid;
  logic [BANKS-1:0][38:0]          bank_inv_line;
  logic [BANKS-1:0][8:0]           bank_inv_id;
  logic [BANKS-1:0]                bank_inv_credit;
  logic [BANKS-1:0]                bank_miss_valid;
  logic [BANKS-1:0][38:0]          bank_miss_line;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_miss_entry;
  logic [BANKS-1:0]                bank_miss_credit;
  logic [BANKS-1:0]                bank_fill_notice_valid;
  logic [ENTRY_BITS-1:0]           bank_fill_notice_entry;
  logic [BANKS-1:0]                bank_fill_valid;
  logic [511:0]                    bank_fill_data;
  logic [BANKS-1:0]                bank_fill_credit;
  logic [BANKS-1:0]                bank_rsp_valid;
  logic [BANKS-1:0]                bank_rsp_client;
  logic [BANKS-1:0][15:0]          bank_rsp_tag;
  logic [BANKS-1:0][511:0]         bank_rsp_data;
  logic [BANKS-1:0]                bank_rsp_credit;
  logic [BANKS-1:0]                bank_ack_valid;
  logic [BANKS-1:0][8:0]           bank_ack_id;
  logic [BANKS-1:0]                bank_flush;

  // Response crossbar
  logic [BANKS-1:0]                pool_valid;
  logic [BANKS-1:0]                pool_client;
  logic [BANKS-1:0][15:0]          pool_tag;
  logic [BANKS-1:0][511:0]         pool_data;
  logic [BANKS-1:0][1:0]           pool_has_line;
  logic [BANKS-1:0][1:0]           pool_take;
  logic [BANKS-1:0][15:0]          pool_line_tag;
  logic [BANKS-1:0][511:0]         pool_line_data;
  logic [1:0][BANKS-1:0]           client_has_line;
  logic [1:0][BANKS-1:0]           client_take;
  logic [1:0]                      client_credit_available;

  // Link side
  logic [38:0]                     miss_line;
  logic [FILL_ID_BITS-1:0]         miss_id;
  logic                            drop_valid;
  logic [FILL_ID_BITS-1:0]         drop_id;

  // Register ring
  logic                            ring_request;
  logic                            ring_request_write;
  logic [7:0]                      ring_request_address;
  logic [31:0]                     ring_request_data;
  logic                            ring_acknowledge;
  logic [31:0]                     ring_response_data;
  logic                            ring_response_error;
  logic                            access_valid;
  logic                            access_write;
  logic [7:0]                      access_address;
  logic [31:0]                     access_data;
  logic [31:0]                     access_read_data;
  logic                            access_address_valid;

  rlc_reset_tree #(
    .BANKS (BANKS)
  ) u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n_in   (core_rst_n),
    .ring_rst_n_in   (ring_rst_n),
    .core_rst_n      (rst_n),
    .bank_rst_n      (bank_rst_n),
    .ring_rst_n      (ring_domain_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .grant_enable    (grant_enable)
  );

  // Client request ports
  rlc_client_port #(
    .CREDITS (CLIENT_CREDITS)
  ) u_client_0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .req_valid    (client0_req_valid),
    .req_data     (client0_req_data),
    .req_credit   (client0_req_credit),
    .route_valid  (route_valid[0]),
    .route_bank   (route_bank[0]),
    .route_tag    (route_tag[0]),
    .route_line   (route_line[0]),
    .route_taken  (route_taken[0])
  );

  rlc_client_port #(
    .CREDITS (CLIENT_CREDITS)
  ) u_client_1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .req_valid    (client1_req_valid),
    .req_data     (client1_req_data),
    .req_credit   (client1_req_credit),
    .route_valid  (route_valid[1]),
    .route_bank   (route_bank[1]),
    .route_tag    (route_tag[1]),
    .route_line   (route_line[1]),
    .route_taken  (route_taken[1])
  );

  // Route each client to its bank queue
  always_comb begin
    route_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 2; c++) begin
        queue_request[b][c] = route_valid[c] && (route_bank[c] == 2'(b));
      end
      route_taken = route_taken | queue_accept[b];
    end
  end

  // Bank request queues
  rlc_bank_queue u_queue_0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (queue_request[0]),
    .write_tag     (route_tag),
    .write_line    (route_line),
    .write_accept  (queue_accept[0]),
    .req_valid     (bank_req_valid[0]),
    .req_client    (bank_req_client[0]),
    .req_tag       (bank_req_tag[0]),
    .req_line      (bank_req_line[0]),
    .req_credit    (bank_req_credit[0])
  );

  rlc_bank_queue u_queue_1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (queue_request[1]),
    .write_tag     (route_tag),
    .write_line    (route_line),
    .write_accept  (queue_accept[1]),
    .req_valid     (bank_req_valid[1]),
    .req_client    (bank_req_client[1]),
    .req_tag       (bank_req_tag[1]),
    .req_line      (bank_req_line[1]),
    .req_credit    (bank_req_credit[1])
  );

  rlc_bank_queue u_queue_2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (queue_request[2]),
    .write_tag     (route_tag),
    .write_line    (route_line),
    .write_accept  (queue_accept[2]),
    .req_valid     (bank_req_valid[2]),
    .req_client    (bank_req_client[2]),
    .req_tag       (bank_req_tag[2]),
    .req_line      (bank_req_line[2]),
    .req_credit    (bank_req_credit[2])
  );

  rlc_bank_queue u_queue_3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (queue_request[3]),
    .write_tag     (route_tag),
    .write_line    (route_line),
    .write_accept  (queue_accept[3]),
    .req_valid     (bank_req_valid[3]),
    .req_client    (bank_req_client[3]),
    .req_tag       (bank_req_tag[3]),
    .req_line      (bank_req_line[3]),
    .req_credit    (bank_req_credit[3])
  );

  // Banks
  rlc_bank u_bank_0 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[56:41]),
    .scan_out          (scan_out[56:41]),
    .req_valid         (bank_req_valid[0]),
    .req_client        (bank_req_client[0]),
    .req_tag           (bank_req_tag[0]),
    .req_line          (bank_req_line[0]),
    .req_credit        (bank_req_credit[0]),
    .inv_valid         (bank_inv_valid[0]),
    .inv_line          (bank_inv_line[0]),
    .inv_id            (bank_inv_id[0]),
    .inv_credit        (bank_inv_credit[0]),
    .miss_valid        (bank_miss_valid[0]),
    .miss_line         (bank_miss_line[0]),
    .miss_entry        (bank_miss_entry[0]),
    .miss_credit       (bank_miss_credit[0]),
    .fill_notice_valid (bank_fill_notice_valid[0]),
    .fill_notice_entry (bank_fill_notice_entry),
    .fill_valid        (bank_fill_valid[0]),
    .fill_data         (bank_fill_data),
    .fill_credit       (bank_fill_credit[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_client        (bank_rsp_client[0]),
    .rsp_tag           (bank_rsp_tag[0]),
    .rsp_data          (bank_rsp_data[0]),
    .rsp_credit        (bank_rsp_credit[0]),
    .ack_valid         (bank_ack_valid[0]),
    .ack_id            (bank_ack_id[0]),
    .flush             (bank_flush[0])
  );

  rlc_bank u_bank_1 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[72:57]),
    .scan_out          (scan_out[72:57]),
    .req_valid         (bank_req_valid[1]),
    .req_client        (bank_req_client[1]),
    .req_tag           (bank_req_tag[1]),
    .req_line          (bank_req_line[1]),
    .req_credit        (bank_req_credit[1]),
    .inv_valid         (bank_inv_valid[1]),
    .inv_line          (bank_inv_line[1]),
    .inv_id            (bank_inv_id[1]),
    .inv_credit        (bank_inv_credit[1]),
    .miss_valid        (bank_miss_valid[1]),
    .miss_line         (bank_miss_line[1]),
    .miss_entry        (bank_miss_entry[1]),
    .miss_credit       (bank_miss_credit[1]),
    .fill_notice_valid (bank_fill_notice_valid[1]),
    .fill_notice_entry (bank_fill_notice_entry),
    .fill_valid        (bank_fill_valid[1]),
    .fill_data         (bank_fill_data),
    .fill_credit       (bank_fill_credit[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_client        (bank_rsp_client[1]),
    .rsp_tag           (bank_rsp_tag[1]),
    .rsp_data          (bank_rsp_data[1]),
    .rsp_credit        (bank_rsp_credit[1]),
    .ack_valid         (bank_ack_valid[1]),
    .ack_id            (bank_ack_id[1]),
    .flush             (bank_flush[1])
  );

  rlc_bank u_bank_2 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[88:73]),
    .scan_out          (scan_out[88:73]),
    .req_valid         (bank_req_valid[2]),
    .req_client        (bank_req_client[2]),
    .req_tag           (bank_req_tag[2]),
    .req_line          (bank_req_line[2]),
    .req_credit        (bank_req_credit[2]),
    .inv_valid         (bank_inv_valid[2]),
    .inv_line          (bank_inv_line[2]),
    .inv_id            (bank_inv_id[2]),
    .inv_credit        (bank_inv_credit[2]),
    .miss_valid        (bank_miss_valid[2]),
    .miss_line         (bank_miss_line[2]),
    .miss_entry        (bank_miss_entry[2]),
    .miss_credit       (bank_miss_credit[2]),
    .fill_notice_valid (bank_fill_notice_valid[2]),
    .fill_notice_entry (bank_fill_notice_entry),
    .fill_valid        (bank_fill_valid[2]),
    .fill_data         (bank_fill_data),
    .fill_credit       (bank_fill_credit[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_client        (bank_rsp_client[2]),
    .rsp_tag           (bank_rsp_tag[2]),
    .rsp_data          (bank_rsp_data[2]),
    .rsp_credit        (bank_rsp_credit[2]),
    .ack_valid         (bank_ack_valid[2]),
    .ack_id            (bank_ack_id[2]),
    .flush             (bank_flush[2])
  );

  rlc_bank u_bank_3 (
    .core_clk          (core_clk),
    .core_rst_n        (bank_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[104:89]),
    .scan_out          (scan_out[104:89]),
    .req_valid         (bank_req_valid[3]),
    .req_client        (bank_req_client[3]),
    .req_tag           (bank_req_tag[3]),
    .req_line          (bank_req_line[3]),
    .req_credit        (bank_req_credit[3]),
    .inv_valid         (bank_inv_valid[3]),
    .inv_line          (bank_inv_line[3]),
    .inv_id            (bank_inv_id[3]),
    .inv_credit        (bank_inv_credit[3]),
    .miss_valid        (bank_miss_valid[3]),
    .miss_line         (bank_miss_line[3]),
    .miss_entry        (bank_miss_entry[3]),
    .miss_credit       (bank_miss_credit[3]),
    .fill_notice_valid (bank_fill_notice_valid[3]),
    .fill_notice_entry (bank_fill_notice_entry),
    .fill_valid        (bank_fill_valid[3]),
    .fill_data         (bank_fill_data),
    .fill_credit       (bank_fill_credit[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_client        (bank_rsp_client[3]),
    .rsp_tag           (bank_rsp_tag[3]),
    .rsp_data          (bank_rsp_data[3]),
    .rsp_credit        (bank_rsp_credit[3]),
    .ack_valid         (bank_ack_valid[3]),
    .ack_id            (bank_ack_id[3]),
    .flush             (bank_flush[3])
  );

  // Top chains are stitched by the flow
  assign scan_out[40:0] = '0;

  // West banks write their pools directly
  assign pool_valid[1:0] = bank_rsp_valid[1:0];
  assign pool_client[1:0] = bank_rsp_client[1:0];
  assign pool_tag[1:0] = bank_rsp_tag[1:0];
  assign pool_data[1:0] = bank_rsp_data[1:0];

  // East banks cross the spine through one midway register
  rlc_response_midway u_midway_2 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (bank_rsp_valid[2]),
    .in_client  (bank_rsp_client[2]),
    .in_tag     (bank_rsp_tag[2]),
    .in_data    (bank_rsp_data[2]),
    .out_valid  (pool_valid[2]),
    .out_client (pool_client[2]),
    .out_tag    (pool_tag[2]),
    .out_data   (pool_data[2])
  );

  rlc_response_midway u_midway_3 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (bank_rsp_valid[3]),
    .in_client  (bank_rsp_client[3]),
    .in_tag     (bank_rsp_tag[3]),
    .in_data    (bank_rsp_data[3]),
    .out_valid  (pool_valid[3]),
    .out_client (pool_client[3]),
    .out_tag    (pool_tag[3]),
    .out_data   (pool_data[3])
  );

  // Line pools
  // Each pool holds one line for each cycle of its bank's response credit loop, from the lookup that reserves the
  // credit to the next lookup on it. The east pair's loop is one cycle longer, for the midway register.
  localparam int WEST_POOL_LINES = 6;
  localparam int EAST_POOL_LINES = 7;

  rlc_response_pool #(
    .LINES (WEST_POOL_LINES)
  ) u_pool_0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .write_valid  (pool_valid[0]),
    .write_client (pool_client[0]),
    .write_tag    (pool_tag[0]),
    .write_data   (pool_data[0]),
    .has_line     (pool_has_line[0]),
    .take         (pool_take[0]),
    .line_tag     (pool_line_tag[0]),
    .line_data    (pool_line_data[0]),
    .rsp_credit   (bank_rsp_credit[0])
  );

  rlc_response_pool #(
    .LINES (WEST_POOL_LINES)
  ) u_pool_1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .write_valid  (pool_valid[1]),
    .write_client (pool_client[1]),
    .write_tag    (pool_tag[1]),
    .write_data   (pool_data[1]),
    .has_line     (pool_has_line[1]),
    .take         (pool_take[1]),
    .line_tag     (pool_line_tag[1]),
    .line_data    (pool_line_data[1]),
    .rsp_credit   (bank_rsp_credit[1])
  );

  rlc_response_pool #(
    .LINES (EAST_POOL_LINES)
  ) u_pool_2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .write_valid  (pool_valid[2]),
    .write_client (pool_client[2]),
    .write_tag    (pool_tag[2]),
    .write_data   (pool_data[2]),
    .has_line     (pool_has_line[2]),
    .take         (pool_take[2]),
    .line_tag     (pool_line_tag[2]),
    .line_data    (pool_line_data[2]),
    .rsp_credit   (bank_rsp_credit[2])
  );

  rlc_response_pool #(
    .LINES (EAST_POOL_LINES)
  ) u_pool_3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_enable (grant_enable),
    .write_valid  (pool_valid[3]),
    .write_client (pool_client[3]),
    .write_tag    (pool_tag[3]),
    .write_data   (pool_data[3]),
    .has_line     (pool_has_line[3]),
    .take         (pool_take[3]),
    .line_tag     (pool_line_tag[3]),
    .line_data    (pool_line_data[3]),
    .rsp_credit   (bank_rsp_credit[3])
  );

  // Match clients to pools, one pool for each client a cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 2; c++) begin
        client_has_line[c][b] = pool_has_line[b][c];
        pool_take[b][c] = client_take[c][b];
      end
    end
  end

  rlc_response_arbiter #(
    .BANKS (BANKS)
  ) u_arbiter (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .has_line         (client_has_line),
    .credit_available (client_credit_available),
    .take             (client_take)
  );

  // Client response ports
  rlc_client_response #(
    .BANKS (BANKS)
  ) u_response_0 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .take             (client_take[0]),
    .line_tag         (pool_line_tag),
    .line_data        (pool_line_data),
    .credit_available (client_credit_available[0]),
    .rsp_valid        (client0_rsp_valid),
    .rsp_tag          (client0_rsp_tag),
    .rsp_data         (client0_rsp_data),
    .rsp_credit       (client0_rsp_credit)
  );

  rlc_client_response #(
    .BANKS (BANKS)
  ) u_response_1 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .take             (client_take[1]),
    .line_tag         (pool_line_tag),
    .line_data        (pool_line_data),
    .credit_available (client_credit_available[1]),
    .rsp_valid        (client1_rsp_valid),
    .rsp_tag          (client1_rsp_tag),
    .rsp_data         (client1_rsp_data),
    .rsp_credit       (client1_rsp_credit)
  );

  // Miss requests
  rlc_miss_arbiter #(
    .BANKS      (BANKS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_miss (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grant_enable     (grant_enable),
    .miss_valid       (bank_miss_valid),
    .miss_line        (bank_miss_line),
    .miss_entry       (bank_miss_entry),
    .miss_credit      (bank_miss_credit),
    .link_miss_valid  (link_miss_valid),
    .link_miss_line   (miss_line),
    .link_miss_id     (miss_id),
    .link_miss_credit (link_miss_credit)
  );

  assign link_miss_data = {18'd0, miss_id, miss_line};

  // Fills, with each slot expected from the cycle its miss is on the link port
  rlc_fill_buffer #(
    .BANKS         (BANKS),
    .PENDING_FILLS (PENDING_FILLS)
  ) u_fill (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .link_fill_valid   (link_fill_valid),
    .link_fill_id      (link_fill_id),
    .link_fill_data    (link_fill_data),
    .miss_sent         (link_miss_valid),
    .miss_sent_id      (miss_id),
    .drop_valid        (drop_valid),
    .drop_id           (drop_id),
    .fill_credit       (bank_fill_credit),
    .fill_notice_valid (bank_fill_notice_valid),
    .fill_notice_entry (bank_fill_notice_entry),
    .fill_valid        (bank_fill_valid),
    .fill_data         (bank_fill_data)
  );

  // Invalidations and acknowledges
  rlc_inv_router #(
    .BANKS   (BANKS),
    .CREDITS (INV_CREDITS)
  ) u_inv (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_inv_valid (link_inv_valid),
    .link_inv_data  (link_inv_data),
    .inv_credit     (bank_inv_credit),
    .inv_valid      (bank_inv_valid),
    .inv_line       (bank_inv_line),
    .inv_id         (bank_inv_id)
  );

  rlc_ack_merge #(
    .BANKS   (BANKS),
    .CREDITS (INV_CREDITS)
  ) u_ack (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grant_enable    (grant_enable),
    .ack_valid       (bank_ack_valid),
    .ack_id          (bank_ack_id),
    .link_ack_valid  (link_ack_valid),
    .link_ack_id     (link_ack_id),
    .link_inv_credit (link_inv_credit)
  );

  // Registers and the register ring
  rlc_config_regs #(
    .BANKS        (BANKS),
    .FILL_ID_BITS (FILL_ID_BITS)
  ) u_config (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (access_read_data),
    .address_valid  (access_address_valid),
    .drop_valid     (drop_valid),
    .drop_id        (drop_id),
    .flush          (bank_flush)
  );

  rlc_ring_access u_ring_access (
    .clk                  (core_clk),
    .rst_n                (handshake_rst_n),
    .core_rst_n           (rst_n),
    .request              (ring_request),
    .request_write        (ring_request_write),
    .request_address      (ring_request_address),
    .request_data         (ring_request_data),
    .acknowledge          (ring_acknowledge),
    .response_data        (ring_response_data),
    .response_error       (ring_response_error),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_read_data     (access_read_data),
    .access_address_valid (access_address_valid)
  );

  rlc_ring_slave #(
    .RING_NODE (RING_NODE)
  ) u_ring_slave (
    .clk             (ring_clk),
    .rst_n           (ring_domain_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_error  (ring_response_error)
  );

endmodule
