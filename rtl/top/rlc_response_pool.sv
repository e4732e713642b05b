// Response line pool

module rlc_response_pool #(
  parameter int LINES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grant_enable,
  input  logic         write_valid,
  input  logic         write_client,
  input  logic [15:0]  write_tag,
  input  logic [511:0] write_data,
  output logic [1:0]   has_line,
  input  logic [1:0]   take,
  output logic [15:0]  line_tag,
  output logic [511:0] line_data,
  output logic         rsp_credit
);

  localparam int PAIRS = LINES * (LINES - 1) / 2;

  logic [LINES-1:0]        valid;
  logic [PAIRS-1:0]        first_older;
  logic [LINES-1:0][16:0]  header;
  logic [LINES-1:0]        free_slot;
  logic [LINES-1:0]        write_slot;
  logic [1:0][LINES-1:0]   candidate;
  logic [1:0][LINES-1:0]   oldest;
  logic [1:0][LINES-1:0]   second;
  logic [1:0][LINES-1:0]   oldest_check;
  logic [1:0][LINES-1:0]   remaining;
  logic [LINES-1:0]        select;
  logic                    taken;

  // Keep one age bit for each pair of lines i < j
  function automatic int pair(input int i, input int j);
    return i * LINES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic is_older(input logic [PAIRS-1:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair(i, j)];
    end
    return !order[pair(j, i)];
  endfunction

  function automatic logic [LINES-1:0] first_of(input logic [LINES-1:0] lines,
                                                input logic [PAIRS-1:0] order);
    logic [LINES-1:0] result;
    result = lines;
    for (int i = 0; i < LINES; i++) begin
      for (int j = 0; j < LINES; j++) begin
        if ((j != i) && lines[j] && is_older(order, j, i)) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Find the lowest free line
  always_comb begin
    free_slot = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign write_slot = write_valid ? free_slot : '0;

  // Prepare the oldest line of each client a cycle ahead, both for a take and for none
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < LINES; i++) begin
        candidate[c][i] = valid[i] && (header[i][16] == c[0]);
      end
      second[c] = first_of(candidate[c] & ~oldest[c], first_older);
      oldest_check[c] = first_of(candidate[c], first_older);
      remaining[c] = take[c] ? second[c] : oldest[c];
    end
  end

  assign has_line[0] = oldest[0] != '0;
  assign has_line[1] = oldest[1] != '0;

  // Read out the oldest line of the client that takes from this pool
  assign taken = take != '0;
  assign select = take[1] ? oldest[1] : oldest[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first_older <= '0;
      oldest <= '0;
    end else begin
      valid <= (valid & ~(taken ? select : '0)) | write_slot;
      for (int i = 0; i < LINES; i++) begin
        for (int j = i + 1; j < LINES; j++) begin
          if (write_slot[j]) begin
            first_older[pair(i, j)] <= 1'b1;
          end else if (write_slot[i]) begin
            first_older[pair(i, j)] <= 1'b0;
          end
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (remaining[c] != '0) begin
          oldest[c] <= remaining[c];
        end else if (write_client == c[0]) begin
          oldest[c] <= write_slot;
        end else begin
          oldest[c] <= '0;
        end
      end
    end
  end

  // Keep client and tag beside the data slices
  for (genvar i = 0; i < LINES; i++) begin : gen_header
    rlc_gated_register #(
      .WIDTH (17)
    ) u_header (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (write_slot[i]),
      .data_in  ({write_client, write_tag}),
      .data_out (header[i])
    );
  end

  always_comb begin
    line_tag = '0;
    for (int i = 0; i < LINES; i++) begin
      line_tag = line_tag | ({16{select[i]}} & header[i][15:0]);
    end
  end

  rlc_pool_slice #(
    .LINES (LINES),
    .WIDTH (128)
  ) u_slice_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_slot (write_slot),
    .write_data (write_data[127:0]),
    .select     (select),
    .read_data  (line_data[127:0])
  );

  rlc_pool_slice #(
    .LINES (LINES),
    .WIDTH (128)
  ) u_slice_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_slot (write_slot),
    .write_data (write_data[255:128]),
    .select     (select),
    .read_data  (line_data[255:128])
  );

  rlc_pool_slice #(
    .LINES (LINES),
    .WIDTH (128)
  ) u_slice_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_slot (write_slot),
    .write_data (write_data[383:256]),
    .select     (select),
    .read_data  (line_data[383:256])
  );

  rlc_pool_slice #(
    .LINES (LINES),
    .WIDTH (128)
  ) u_slice_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_slot (write_slot),
    .write_data (write_data[511:384]),
    .select     (select),
    .read_data  (line_data[511:384])
  );

  // Return a credit for each line taken
  rlc_credit_return #(
    .CREDITS (LINES),
    .RETURNS (1),
    .PROMPT  (1'b1)
  ) u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_enable (grant_enable),
    .returned     (taken),
    .credit       (rsp_credit)
  );

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the pool bounds
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      pool_no_overrun: assert (!write_valid || (free_slot != '0));
      pool_no_underrun: assert ((take & ~has_line) == '0);
      pool_one_reader: assert (take != 2'b11);
      pool_oldest_in_order: assert (oldest == oldest_check);
    end
  end

endmodule
