// Bank input buffer

module rlc_bank_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             issue,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    bypass;
  logic                    write;
  logic                    pop;
  logic [WIDTH-1:0]        slot [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Offer the oldest entry, or the input register when empty
  assign empty = (count == '0);
  assign out_valid = !empty || in_valid;
  assign out_data = empty ? in_data : slot[head];

  // Bypass the storage when the input register issues at once
  assign bypass = empty && issue;
  assign write = in_valid && !bypass;
  assign pop = issue && !empty;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write) begin
        tail <= advance(tail);
      end
      if (pop) begin
        head <= advance(head);
      end
      count <= count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Store each slot behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic             slot_clock;
    logic             slot_enable;
    logic [WIDTH-1:0] slot_data;

    assign slot_enable = (write && (tail == POINTER_BITS'(index))) || !rst_n;

    rlc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= in_data;
    end

    assign slot[index] = slot_data;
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

  // Check the credit bound
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write && !pop && (count == (POINTER_BITS + 1)'(DEPTH))))
        else $error("buffer overrun");
    end
  end

endmodule
