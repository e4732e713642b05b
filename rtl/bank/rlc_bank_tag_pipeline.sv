// Bank tag pipeline

module rlc_bank_tag_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Tag read at T
  input  logic        t_read,
  input  logic [6:0]  t_set,

  // Install at T
  input  logic        install,
  input  logic        install_write,
  input  logic [6:0]  install_set,
  input  logic [1:0]  install_way,
  input  logic [31:0] install_tag,
  input  logic [31:0] install_partner,

  // Lookup or invalidation in C
  input  logic        c_lookup,
  input  logic        c_invalidation,
  input  logic [38:0] c_line,
  input  logic        allocate,
  input  logic [3:0]  reserved_ways,
  output logic [3:0]  way_hit,
  output logic        hit,
  output logic [1:0]  victim_way,
  output logic [31:0] victim_partner
);

  logic [63:0] write_word;
  logic [6:0]  tag_address;
  logic [1:0]  tag_enable;
  logic [1:0]  tag_write;
  logic [63:0] tag_word [2];
  logic [31:0] way_tag [4];
  logic [3:0]  valid [128];
  logic [3:0]  valid_next [128];
  logic [2:0]  lru [128];
  logic [6:0]  c_set;
  logic [3:0]  set_valid;
  logic [2:0]  set_lru;
  logic        tag_read;
  logic [3:0]  occupied;
  logic [3:0]  taken;
  logic [3:0]  replaceable;
  logic [1:0]  free_way;
  logic [1:0]  lru_way;
  logic [1:0]  lru_half;
  logic [1:0]  half_open;
  logic        victim_half;
  logic        half_choice;
  logic [1:0]  open_way;
  logic [63:0] victim_word;
  logic [31:0] stored_partner;
  logic        same_word;
  logic        touch;
  logic [1:0]  hit_way;
  logic [1:0]  touch_way;
  logic [2:0]  touched_lru;

  // Write the new tag and the partner tag as one word
  assign write_word = install_way[0] ? {install_tag, install_partner} : {install_partner, install_tag};
  assign tag_address = install ? install_set : t_set;
  assign tag_write[0] = install_write && !install_way[1];
  assign tag_write[1] = install_write && install_way[1];
  assign tag_enable[0] = t_read || tag_write[0];
  assign tag_enable[1] = t_read || tag_write[1];

  // Ways 0 and 1
  rlc_sram_128x64 u_tag_0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (write_word),
    .read_data  (tag_word[0])
  );

  // Ways 2 and 3
  rlc_sram_128x64 u_tag_1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (write_word),
    .read_data  (tag_word[1])
  );

  assign way_tag[0] = tag_word[0][31:0];
  assign way_tag[1] = tag_word[0][63:32];
  assign way_tag[2] = tag_word[1][31:0];
  assign way_tag[3] = tag_word[1][63:32];

  // Read the set state in C
  assign c_set = c_line[6:0];
  assign set_valid = valid[c_set];
  assign set_lru = lru[c_set];
  assign tag_read = c_lookup || c_invalidation;

  // Compare the four tags
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = tag_read && set_valid[way] && (way_tag[way] == c_line[38:7]);
  end

  assign hit = |way_hit;
  assign hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};

  // Treat the way that the install in T fills as occupied
  always_comb begin
    occupied = set_valid;
    if (install && (install_set == c_set)) begin
      occupied[install_way] = 1'b1;
    end
  end

  // Count the ways that pending fills of the set will install as taken
  assign taken = occupied | reserved_ways;
  assign replaceable = occupied & ~reserved_ways;

  // Choose the first way neither valid nor reserved
  always_comb begin
    casez (taken)
      4'b???0: free_way = 2'd0;
      4'b??01: free_way = 2'd1;
      4'b?011: free_way = 2'd2;
      default: free_way = 2'd3;
    endcase
  end

  // Else follow the pseudo-LRU bits, turning away from a half or way that a pending fill holds
  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};
  assign lru_half = {set_lru[2], set_lru[1]};
  assign half_open = {replaceable[3] || replaceable[2], replaceable[1] || replaceable[0]};
  assign victim_half = half_open[set_lru[0]] ? set_lru[0] : !set_lru[0];
  assign half_choice = replaceable[{victim_half, lru_half[victim_half]}] ? lru_half[victim_half] : !lru_half[victim_half];
  assign open_way = {victim_half, half_choice};

  // With every way reserved, the pseudo-LRU way is taken all the same
  always_comb begin
    if (!(&taken)) begin
      victim_way = free_way;
    end else if (|replaceable) begin
      victim_way = open_way;
    end else begin
      victim_way = lru_way;
    end
  end

  // Take the partner tag from the word read, or from the install in T
  assign victim_word = victim_way[1] ? tag_word[1] : tag_word[0];
  assign stored_partner = victim_way[0] ? victim_word[31:0] : victim_word[63:32];
  assign same_word = install_write && (install_set == c_set) && (install_way[1] == victim_way[1]);

  always_comb begin
    victim_partner = stored_partner;
    if (same_word) begin
      victim_partner = (install_way[0] != victim_way[0]) ? install_tag : install_partner;
    end
  end

  // Point the pseudo-LRU bits away from the touched way
  assign touch = c_lookup && (hit || allocate);
  assign touch_way = hit ? hit_way : victim_way;

  always_comb begin
    touched_lru = set_lru;
    touched_lru[0] = !touch_way[1];
    if (touch_way[1]) begin
      touched_lru[2] = !touch_way[0];
    end else begin
      touched_lru[1] = !touch_way[0];
    end
  end

  // Update the valid bits, where a flush wins over an install and an install over an invalidation
  always_comb begin
    for (int set = 0; set < 128; set++) begin
      valid_next[set] = valid[set];
      if (c_invalidation && (c_set == 7'(set))) begin
        valid_next[set] = valid[set] & ~way_hit;
      end
      if (install_write && (install_set == 7'(set))) begin
        valid_next[set][install_way] = 1'b1;
      end
      if (flush) begin
        valid_next[set] = 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 128; set++) begin
        valid[set] <= 4'b0000;
      end
    end else begin
      for (int set = 0; set < 128; set++) begin
        valid[set] <= valid_next[set];
      end
    end
  end

  // Update the pseudo-LRU bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 128; set++) begin
        lru[set] <= 3'b000;
      end
    end else begin
      for (int set = 0; set < 128; set++) begin
        if (touch && (c_set == 7'(set))) begin
          lru[set] <= touched_lru;
        end
      end
    end
  end

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  logic reset_seen;

  initial reset_seen = 1'b0;
  initial checks_armed = 1'b0;

  // Wait for two reset edges in a row, since the reset stages start in a random state
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a line sits in one way at most
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(way_hit))
        else $error("line valid in two ways of set %0d", c_set);
    end
  end

endmodule
