// Bank data path

module rlc_bank_data_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] fill_data,

  // Install at T
  input  logic         issue_install,
  input  logic         install_cancel,
  input  logic [6:0]   install_set,
  input  logic [1:0]   install_way,
  output logic [1:0]   fill_index,

  // Answer at T
  input  logic [1:0]   answer_fill_index,

  // Lookup or answer in C
  input  logic         c_lookup,
  input  logic [6:0]   c_set,
  input  logic [3:0]   way_hit,
  input  logic         hit,
  input  logic         c_client,
  input  logic [15:0]  c_tag,
  input  logic         c_answer,
  input  logic         answer_client,
  input  logic [15:0]  answer_tag,
  input  logic         target_read,

  // Answer in D
  input  logic         target_client,
  input  logic [15:0]  target_tag,
  input  logic         entry_freed,

  // Response register
  output logic         rsp_valid,
  output logic         rsp_client,
  output logic [15:0]  rsp_tag,
  output logic [511:0] rsp_data
);

  logic [3:0]   fill_busy;
  logic [511:0] fill_line [4];
  logic         c_write;
  logic [6:0]   c_write_set;
  logic [1:0]   c_write_way;
  logic [1:0]   c_write_fill_index;
  logic [1:0]   c_answer_fill_index;
  logic [511:0] write_line;
  logic [1:0]   group_read;
  logic [1:0]   group_write;
  logic [1:0]   group_enable;
  logic [7:0]   group_address [2];
  logic [511:0] group_data [2];
  logic         d_hit;
  logic         d_group;
  logic         d_answer;
  logic         d_from_store;
  logic         d_client;
  logic [15:0]  d_tag;
  logic [1:0]   d_fill_index;
  logic         response_load;
  logic         response_clock;
  logic         response_enable;

  // Pick the lowest free fill line register
  always_comb begin
    casez (fill_busy)
      4'b???0: fill_index = 2'd0;
      4'b??01: fill_index = 2'd1;
      4'b?011: fill_index = 2'd2;
      default: fill_index = 2'd3;
    endcase
  end

  // Take the line off the fill bus at the install
  for (genvar index = 0; index < 4; index++) begin : g_fill_line
    logic         line_clock;
    logic         line_enable;
    logic [511:0] line_data;

    assign line_enable = (issue_install && (fill_index == 2'(index))) || !rst_n;

    rlc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_data <= fill_data;
    end

    assign fill_line[index] = line_data;

    // Hold the register until the last target of its entry is answered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_busy[index] <= 1'b0;
      end else if (issue_install && (fill_index == 2'(index))) begin
        fill_busy[index] <= 1'b1;
      end else if (entry_freed && (d_fill_index == 2'(index))) begin
        fill_busy[index] <= 1'b0;
      end
    end
  end

  // Carry the install and the answer into C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_write <= 1'b0;
    end else begin
      c_write <= issue_install && !install_cancel;
    end
  end

  always_ff @(posedge clk) begin
    c_write_set <= install_set;
    c_write_way <= install_way;
    c_write_fill_index <= fill_index;
    c_answer_fill_index <= answer_fill_index;
  end

  // Write the installed line, or read the hit way, in C
  assign write_line = fill_line[c_write_fill_index];
  assign group_read[0] = c_lookup && (way_hit[0] || way_hit[1]);
  assign group_read[1] = c_lookup && (way_hit[2] || way_hit[3]);
  assign group_write[0] = c_write && !c_write_way[1];
  assign group_write[1] = c_write && c_write_way[1];
  assign group_enable = group_read | group_write;
  assign group_address[0] = group_write[0] ? {c_write_set, c_write_way[0]} : {c_set, way_hit[1]};
  assign group_address[1] = group_write[1] ? {c_write_set, c_write_way[0]} : {c_set, way_hit[3]};

  // Ways 0 and 1, one slice a macro
  rlc_sram_256x128 u_data_g0_s0 (
    .clk        (clk),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address[0]),
    .write_data (write_line[127:0]),
    .read_data  (group_data[0][127:0])
  );

  rlc_sram_256x128 u_data_g0_s1 (
    .clk        (clk),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address[0]),
    .write_data (write_line[255:128]),
    .read_data  (group_data[0][255:128])
  );

  rlc_sram_256x128 u_data_g0_s2 (
    .clk        (clk),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address[0]),
    .write_data (write_line[383:256]),
    .read_data  (group_data[0][383:256])
  );

  rlc_sram_256x128 u_data_g0_s3 (
    .clk        (clk),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address[0]),
    .write_data (write_line[511:384]),
    .read_data  (group_data[0][511:384])
  );

  // Ways 2 and 3, one slice a macro
  rlc_sram_256x128 u_data_g1_s0 (
    .clk        (clk),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address[1]),
    .write_data (write_line[127:0]),
    .read_data  (group_data[1][127:0])
  );

  rlc_sram_256x128 u_data_g1_s1 (
    .clk        (clk),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address[1]),
    .write_data (write_line[255:128]),
    .read_data  (group_data[1][255:128])
  );

  rlc_sram_256x128 u_data_g1_s2 (
    .clk        (clk),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address[1]),
    .write_data (write_line[383:256]),
    .read_data  (group_data[1][383:256])
  );

  rlc_sram_256x128 u_data_g1_s3 (
    .clk        (clk),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address[1]),
    .write_data (write_line[511:384]),
    .read_data  (group_data[1][511:384])
  );

  // Carry the response fields into D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_hit <= 1'b0;
      d_answer <= 1'b0;
    end else begin
      d_hit <= c_lookup && hit;
      d_answer <= c_answer;
    end
  end

  always_ff @(posedge clk) begin
    d_group <= way_hit[2] || way_hit[3];
    d_from_store <= target_read;
    d_fill_index <= c_answer_fill_index;
    if (c_lookup) begin
      d_client <= c_client;
      d_tag <= c_tag;
    end else begin
      d_client <= answer_client;
      d_tag <= answer_tag;
    end
  end

  // Load the response register from the data group or the fill line register
  assign response_load = d_hit || d_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_client <= 1'b0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= response_load;
      if (response_load) begin
        rsp_client <= d_from_store ? target_client : d_client;
        rsp_tag <= d_from_store ? target_tag : d_tag;
      end
    end
  end

  assign response_enable = response_load || !rst_n;

  rlc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_data <= d_hit ? group_data[d_group] : fill_line[d_fill_index];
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

  // Check the fill line registers
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!issue_install || !(&fill_busy))
        else $error("fill line register overrun");
      assert (!(entry_freed && !fill_busy[d_fill_index]))
        else $error("fill line register %0d freed while idle", d_fill_index);
      assert (!(hit && c_lookup && c_write))
        else $error("hit read meets an install write");
    end
  end

endmodule
