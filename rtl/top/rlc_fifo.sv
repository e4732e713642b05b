// Synchronous FIFO

module rlc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Store the entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    if (GATED) begin : gen_gated
      rlc_gated_register #(
        .WIDTH (WIDTH)
      ) u_entry (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (push && (write_pointer == POINTER_BITS'(i))),
        .data_in  (push_data),
        .data_out (storage[i])
      );
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        if (push && (write_pointer == POINTER_BITS'(i))) begin
          storage[i] <= push_data;
        end
      end
    end
  end

  assign head = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check for overrun and underrun
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      fifo_no_overrun: assert (!push || !full || pop);
      fifo_no_underrun: assert (!pop || !empty);
    end
  end

endmodule
