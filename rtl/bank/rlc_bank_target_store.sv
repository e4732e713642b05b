// Merged target store

module rlc_bank_target_store (
  input  logic        clk,
  input  logic        rst_n,

  // Merge in C
  input  logic        merge,
  input  logic        merge_client,
  input  logic [15:0] merge_tag,
  input  logic [6:0]  merge_next_row,
  input  logic        merge_has_next,
  input  logic        merge_next_has_next,
  output logic [6:0]  offered_row,
  output logic        offered_row_valid,

  // Answer read in C
  input  logic        read,
  input  logic [6:0]  read_row,

  // Target out in D
  output logic        target_client,
  output logic [15:0] target_tag,
  output logic [6:0]  target_next_row,
  output logic        target_has_next,
  output logic        target_next_has_next,
  output logic        row_freed
);

  logic [63:0]  write_word;
  logic [63:0]  read_word;
  logic [127:0] free_rows;
  logic [127:0] freed_vector;
  logic [127:0] available;
  logic [127:0] available_other;
  logic [6:0]   first_available;
  logic [6:0]   first_available_other;
  logic         d_read;
  logic [6:0]   d_read_row;

  // Pack the row: valid, client, tag, next row and the two list flags
  assign write_word = {37'd0,
                       merge_next_has_next,
                       merge_has_next,
                       merge_next_row,
                       merge_tag,
                       merge_client,
                       1'b1};

  // Write a merge or read an answer, never both
  rlc_sram_128x64 u_target (
    .clk        (clk),
    .enable     (merge || read),
    .write      (merge),
    .address    (merge ? offered_row : read_row),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // Unpack the row read in C
  assign target_client = read_word[1];
  assign target_tag = read_word[17:2];
  assign target_next_row = read_word[24:18];
  assign target_has_next = read_word[25];
  assign target_next_has_next = read_word[26];

  // Free the row of each answer in D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_read <= 1'b0;
    end else begin
      d_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    d_read_row <= read_row;
  end

  assign row_freed = d_read;
  assign freed_vector = d_read ? (128'(1) << d_read_row) : '0;

  // Offer the lowest free row, with the row freed at D counted free
  assign available = free_rows | freed_vector;
  assign available_other = available & ~(128'(1) << offered_row);

  always_comb begin
    first_available = '0;
    first_available_other = '0;
    for (int row = 127; row >= 0; row--) begin
      if (available[row]) begin
        first_available = 7'(row);
      end
      if (available_other[row]) begin
        first_available_other = 7'(row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= '1;
      offered_row <= '0;
      offered_row_valid <= 1'b1;
    end else if (merge) begin
      free_rows <= available_other;
      offered_row <= first_available_other;
      offered_row_valid <= |available_other;
    end else begin
      free_rows <= available;
      offered_row <= first_available;
      offered_row_valid <= |available;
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

  // Check the free list and the rows read
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!merge || (offered_row_valid && free_rows[offered_row]))
        else $error("merge into a row in use");
      if (d_read) begin
        assert (!free_rows[d_read_row])
          else $error("target row %0d freed twice", d_read_row);
        assert ((read_word[0] === 1'b1) && (read_word[63:27] == '0))
          else $error("target row %0d read before it was written", d_read_row);
      end
    end
  end

endmodule
