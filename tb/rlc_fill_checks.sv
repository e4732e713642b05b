// Fill credit checks at the top

module rlc_fill_checks #(
  parameter int BANKS = 4,
  parameter int FILL_CREDITS = 4,
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] fill_credit,
  input  logic [BANKS-1:0] fill_notice_valid,
  input  logic [SLOTS-1:0] queued,
  input  logic [BANKS-1:0] bank_rst_n,
  input  logic [BANKS-1:0] install,
  input  logic [BANKS-1:0] entry_freed,
  input  logic [3:0]       fill_busy [BANKS]
);

  import rlc_tb_pkg::*;

  localparam int ENTRIES = SLOTS / BANKS;

  int   held [BANKS];
  int   busy [BANKS];
  logic armed;
  logic bank_armed [BANKS];

  initial begin
    inside_checks = 1;
    armed = 1'b0;
    for (int b = 0; b < BANKS; b++)
      bank_armed[b] = 1'b0;
  end

  // Count the fill credits that each bank granted and the scheduler has not yet spent on a notice
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      for (int b = 0; b < BANKS; b++)
        held[b] <= 0;
    end else if (armed) begin
      for (int b = 0; b < BANKS; b++) begin
        if (fill_notice_valid[b] && held[b] < 1) begin
          $display("[%0.1f ns] ERROR fill checks: notice to bank %0d with no fill credit held", $realtime, b);
          $error("fill notice to bank %0d without a fill credit", b);
        end
        if (held[b] + int'(fill_credit[b]) - int'(fill_notice_valid[b]) > FILL_CREDITS) begin
          $display("[%0.1f ns] ERROR fill checks: bank %0d granted more than %0d fill credits", $realtime, b, FILL_CREDITS);
          $error("bank %0d granted more than %0d fill credits", b, FILL_CREDITS);
        end
        held[b] <= held[b] + int'(fill_credit[b]) - int'(fill_notice_valid[b]);
      end
    end
  end

  // Count the busy fill line registers of each bank from its installs and freed entries
  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!bank_rst_n[b]) begin
        bank_armed[b] <= 1'b1;
        busy[b] <= 0;
      end else if (bank_armed[b]) begin
        if (install[b] && (busy[b] >= FILL_CREDITS || fill_busy[b] == 4'b1111)) begin
          $display("[%0.1f ns] ERROR fill checks: bank %0d takes a fill with all %0d fill line registers busy",
                   $realtime, b, FILL_CREDITS);
          $error("bank %0d takes a fill with every fill line register busy", b);
        end
        busy[b] <= busy[b] + int'(install[b]) - int'(entry_freed[b]);

        // Count the cycles in which the bank is full and a fill waits in the landing buffer
        if (busy[b] == FILL_CREDITS && queued[b * ENTRIES +: ENTRIES] != '0)
          fill_wait_cycles[b]++;
      end
    end
  end

  final
    $display("[%0.1f ns] fill checks: cycles with every fill line register busy and a fill waiting, banks 0 to 3: %0d %0d %0d %0d",
             $realtime, fill_wait_cycles[0], fill_wait_cycles[1], fill_wait_cycles[2], fill_wait_cycles[3]);

endmodule
