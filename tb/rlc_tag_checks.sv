// Partner tag checks in the bank

module rlc_tag_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        install_write,
  input  logic [6:0]  install_set,
  input  logic [1:0]  install_way,
  input  logic [31:0] install_tag,
  input  logic [31:0] install_partner,
  input  logic [3:0]  valid [128],
  input  logic        allocate,
  input  logic [6:0]  c_set,
  input  logic [1:0]  victim_way
);

  import rlc_tb_pkg::*;

  logic [31:0] shadow [128][4];
  logic        armed;
  logic        reset_seen;
  logic        past_write [3];
  logic [6:0]  past_set [3];
  logic [1:0]  past_way [3];
  logic [1:0]  partner_way;

  initial begin
    inside_checks = 1;
    armed = 1'b0;
    reset_seen = 1'b0;
  end

  // Arm after two reset edges in a row, as the bank's own checks do
  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen)
      armed <= 1'b1;
  end

  assign partner_way = {install_way[1], !install_way[0]};

  // Keep each way's tag from the installs, and compare the partner half of every tag word written
  always @(posedge clk) begin
    if (rst_n && armed && install_write) begin
      if (valid[install_set][partner_way] && install_partner !== shadow[install_set][partner_way]) begin
        $display("[%0.1f ns] ERROR tag checks: %m: install into set %0d way %0d writes partner tag %h, but way %0d holds %h",
                 $realtime, install_set, install_way, install_partner, partner_way, shadow[install_set][partner_way]);
        $error("stale partner tag written into set %0d", install_set);
      end
      shadow[install_set][install_way] <= install_tag;
    end
  end

  // Count an allocation in C whose victim shares the word that the install in T writes
  always @(posedge clk) begin
    if (rst_n && armed && allocate && install_write && install_set == c_set && install_way[1] == victim_way[1] &&
        install_way[0] != victim_way[0])
      allocation_races++;
  end

  // Count installs into both ways of one word one to three cycles apart
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++)
        past_write[k] <= 1'b0;
    end else begin
      if (armed && install_write)
        for (int k = 0; k < 3; k++)
          if (past_write[k] && past_set[k] == install_set && past_way[k] == partner_way)
            install_pairs[k]++;
      past_write[0] <= install_write;
      past_set[0] <= install_set;
      past_way[0] <= install_way;
      for (int k = 1; k < 3; k++) begin
        past_write[k] <= past_write[k - 1];
        past_set[k] <= past_set[k - 1];
        past_way[k] <= past_way[k - 1];
      end
    end
  end

endmodule
