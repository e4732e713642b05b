// Fill landing buffer and read scheduler

module rlc_fill_buffer #(
  parameter int BANKS = 4,
  parameter int PENDING_FILLS = 24,
  localparam int ENTRY_BITS = $clog2(PENDING_FILLS),
  localparam int FILL_ID_BITS = ENTRY_BITS + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_fill_valid,
  input  logic [FILL_ID_BITS-1:0] link_fill_id,
  input  logic [511:0]            link_fill_data,
  input  logic                    miss_sent,
  input  logic [FILL_ID_BITS-1:0] miss_sent_id,
  output logic                    drop_valid,
  output logic [FILL_ID_BITS-1:0] drop_id,
  input  logic [BANKS-1:0]        fill_credit,
  output logic [BANKS-1:0]        fill_notice_valid,
  output logic [ENTRY_BITS-1:0]   fill_notice_entry,
  output logic [BANKS-1:0]        fill_valid,
  output logic [511:0]            fill_data
);

  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int SLOTS = BANKS * ENTRIES;

  logic                                port_valid;
  logic [FILL_ID_BITS-1:0]             port_id;
  logic [511:0]                        port_data;
  logic [SLOTS-1:0]                    expected;
  logic [SLOTS-1:0]                    landed;
  logic                                landing;
  logic                                arrived;
  logic [FILL_ID_BITS-1:0]             arrived_id;
  logic [SLOTS-1:0]                    queued;
  logic [BANKS-1:0][ENTRY_BITS-1:0]    next_entry;
  logic [BANKS-1:0][ENTRY_BITS-1:0]    bank_entry;
  logic [BANKS-1:0]                    bank_queued;
  logic [BANKS-1:0]                    credit_available;
  logic [BANKS-1:0]                    pick;
  logic                                picking;
  logic [ENTRY_BITS-1:0]               pick_entry;
  logic [1:0]                          pick_bank;
  logic [BANKS-1:0]                    schedule_valid;
  logic [FILL_ID_BITS-1:0]             schedule_id;
  logic                                read_valid;
  logic [FILL_ID_BITS-1:0]             read_row;
  logic [BANKS-1:0]                    read_bank;
  logic [BANKS-1:0]                    line_valid;
  logic [511:0]                        line;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= link_fill_id;
    port_data <= link_fill_data;
  end

  // Land a fill only in a slot that expects one, and report any other a cycle later
  assign landing = port_valid && expected[port_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= port_valid && !expected[port_id];
    end
  end

  always_ff @(posedge clk) begin
    drop_id <= port_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      if (landing) begin
        expected[port_id] <= 1'b0;
      end
      if (miss_sent) begin
        expected[miss_sent_id] <= 1'b1;
      end
    end
  end

  // Landing rows, one 64-bit slice each
  rlc_regfile_128x64 u_landing_0 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[63:0]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[63:0])
  );

  rlc_regfile_128x64 u_landing_1 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[127:64]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[127:64])
  );

  rlc_regfile_128x64 u_landing_2 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[191:128]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[191:128])
  );

  rlc_regfile_128x64 u_landing_3 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[255:192]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[255:192])
  );

  rlc_regfile_128x64 u_landing_4 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[319:256]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[319:256])
  );

  rlc_regfile_128x64 u_landing_5 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[383:320]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[383:320])
  );

  rlc_regfile_128x64 u_landing_6 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[447:384]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[447:384])
  );

  rlc_regfile_128x64 u_landing_7 (
    .clk           (clk),
    .write         (landing),
    .write_address (port_id),
    .write_data    (port_data[511:448]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (line[511:448])
  );

  // Mark each landed entry for its bank a cycle later, off the expected-bit path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= landing;
    end
  end

  always_ff @(posedge clk) begin
    arrived_id <= port_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      if (picking) begin
        queued[{pick_bank, pick_entry}] <= 1'b0;
      end
      if (arrived) begin
        queued[arrived_id] <= 1'b1;
      end
    end
  end

  // Serve the entries of each bank in turn, from the one after the last served
  function automatic logic [ENTRY_BITS-1:0] first_from(input logic [ENTRIES-1:0] marked,
                                                       input logic [ENTRY_BITS-1:0] start);
    logic [ENTRIES-1:0] later;
    logic [ENTRY_BITS-1:0] index;
    for (int i = 0; i < ENTRIES; i++) begin
      later[i] = marked[i] && (i >= int'(start));
    end
    if (later == '0) begin
      later = marked;
    end
    index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (later[i]) begin
        index = ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_queued[b] = queued[b * ENTRIES +: ENTRIES] != '0;
    assign bank_entry[b] = first_from(queued[b * ENTRIES +: ENTRIES], next_entry[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_entry[b] <= '0;
      end else if (pick[b]) begin
        next_entry[b] <= bank_entry[b] + ENTRY_BITS'(1);
      end
    end

    rlc_credit_counter #(
      .WIDTH (3)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .grant     (fill_credit[b]),
      .spend     (pick[b]),
      .available (credit_available[b])
    );
  end

  // Pick one bank a cycle in turn
  rlc_round_robin #(
    .COUNT (BANKS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_queued & credit_available),
    .grant   (pick)
  );

  assign picking = pick != '0;

  always_comb begin
    pick_entry = '0;
    pick_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pick[b]) begin
        pick_entry = bank_entry[b];
        pick_bank = 2'(b);
      end
    end
  end

  // Schedule, then notify the bank and read the row a cycle apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= '0;
      read_valid <= 1'b0;
      read_bank <= '0;
      fill_notice_valid <= '0;
      line_valid <= '0;
      fill_valid <= '0;
    end else begin
      schedule_valid <= pick;
      read_valid <= schedule_valid != '0;
      read_bank <= schedule_valid;
      fill_notice_valid <= schedule_valid;
      line_valid <= read_bank;
      fill_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picking) begin
      schedule_id <= {pick_bank, pick_entry};
    end
    if (schedule_valid != '0) begin
      read_row <= schedule_id;
      fill_notice_entry <= schedule_id[ENTRY_BITS-1:0];
    end
  end

  // Register the fill bus midway
  rlc_gated_register #(
    .WIDTH (512)
  ) u_fill_bus (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (line_valid != '0),
    .data_in  (line),
    .data_out (fill_data)
  );

  // Track landed rows until they are read, for the checks below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      if (read_valid) begin
        landed[read_row] <= 1'b0;
      end
      if (landing) begin
        landed[port_id] <= 1'b1;
      end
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
      fill_lands_in_free_row: assert (!landing || !landed[port_id]);
      miss_for_free_row: assert (!miss_sent || !landed[miss_sent_id]);
      queued_rows_landed: assert ((queued & ~landed) == '0);
    end
  end

endmodule
