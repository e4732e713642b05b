// Reset distribution

module rlc_reset_tree #(
  parameter int BANKS = 4
) (
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             core_rst_n_in,
  input  logic             ring_rst_n_in,
  output logic             core_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             ring_rst_n,
  output logic             handshake_rst_n,
  output logic             grant_enable
);

  logic       core_sync_n;
  logic       bank_rst_n_west;
  logic [1:0] grant_delay;

  rlc_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_in),
    .rst_n_out (core_sync_n)
  );

  // Stage the top's own reset as deep as the banks' path
  // These stages clear at once with the reset pin, so that a reset reaches the top's logic at the next edge
  // and the banks two edges later, whatever its length and whatever state the stages start in.
  logic [3:0] core_stage;

  always_ff @(posedge core_clk or negedge core_rst_n_in) begin
    if (!core_rst_n_in) begin
      core_stage <= '0;
    end else begin
      core_stage <= {core_stage[2:0], core_sync_n};
    end
  end

  assign core_rst_n = core_stage[3];

  // Carry the bank reset along the spine, one register at each bank
  always_ff @(posedge core_clk or negedge core_rst_n_in) begin
    if (!core_rst_n_in) begin
      bank_rst_n_west <= 1'b0;
      bank_rst_n <= '0;
    end else begin
      bank_rst_n_west <= core_sync_n;
      bank_rst_n <= {BANKS{bank_rst_n_west}};
    end
  end

  // Start granting credits four cycles after the reset ends
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_delay <= '0;
      grant_enable <= 1'b0;
    end else if (!grant_enable) begin
      grant_delay <= grant_delay + 2'd1;
      grant_enable <= (grant_delay == 2'd3);
    end
  end

  rlc_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_in),
    .rst_n_out (ring_rst_n)
  );

  // Reset the core half of the ring handshake from the ring reset
  rlc_reset_sync u_handshake_sync (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n_in),
    .rst_n_out (handshake_rst_n)
  );

endmodule
