// Bank request queue

module rlc_bank_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       write_request,
  input  logic [1:0][15:0] write_tag,
  input  logic [1:0][38:0] write_line,
  output logic [1:0]       write_accept,
  output logic             req_valid,
  output logic             req_client,
  output logic [15:0]      req_tag,
  output logic [38:0]      req_line,
  input  logic             req_credit
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic [1:0][55:0]         incoming;
  logic [DEPTH-1:0][55:0]   storage;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_from_client1;
  logic                     credit_available;
  logic                     stored_any;
  logic                     send;
  logic                     bypass;
  logic                     store_first;
  logic                     store_first_client1;
  logic                     store_second;
  logic [POINTER_BITS-1:0]  second_pointer;
  logic [55:0]              send_entry;
  logic                     client1_first;

  assign incoming[0] = {1'b0, write_tag[0], write_line[0]};
  assign incoming[1] = {1'b1, write_tag[1], write_line[1]};
  assign stored_any = (count != '0);

  // Accept writes while there is room, the clients taking turns at the last slot
  always_comb begin
    if (client1_first) begin
      write_accept[1] = write_request[1] && (count < COUNT_BITS'(DEPTH));
      write_accept[0] = write_request[0] && ((count + COUNT_BITS'(write_accept[1])) < COUNT_BITS'(DEPTH));
    end else begin
      write_accept[0] = write_request[0] && (count < COUNT_BITS'(DEPTH));
      write_accept[1] = write_request[1] && ((count + COUNT_BITS'(write_accept[0])) < COUNT_BITS'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client1_first <= 1'b0;
    end else if (write_request == 2'b11) begin
      client1_first <= !client1_first;
    end
  end

  rlc_credit_counter #(
    .WIDTH (4)
  ) u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .grant     (req_credit),
    .spend     (send),
    .available (credit_available)
  );

  // Send the oldest request, or bypass an empty queue
  assign send = credit_available && (stored_any || (write_accept != '0));
  assign bypass = send && !stored_any;
  assign send_entry = stored_any ? storage[read_pointer] : (write_accept[0] ? incoming[0] : incoming[1]);

  // Store what the send did not take
  always_comb begin
    if (bypass) begin
      store_first = write_accept[0] && write_accept[1];
      store_first_client1 = 1'b1;
      store_second = 1'b0;
    end else begin
      store_first = write_accept != '0;
      store_first_client1 = !write_accept[0];
      store_second = write_accept[0] && write_accept[1];
    end
  end

  assign second_pointer = write_pointer + POINTER_BITS'(1);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (store_first && (write_pointer == POINTER_BITS'(i)))
                   || (store_second && (second_pointer == POINTER_BITS'(i)));
      entry_from_client1[i] = (store_second && (second_pointer == POINTER_BITS'(i))) || store_first_client1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    rlc_gated_register #(
      .WIDTH (56)
    ) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (entry_load[i]),
      .data_in  (entry_from_client1[i] ? incoming[1] : incoming[0]),
      .data_out (storage[i])
    );
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(store_first) + POINTER_BITS'(store_second);
      read_pointer <= read_pointer + POINTER_BITS'(send && stored_any);
      count <= count + COUNT_BITS'(store_first) + COUNT_BITS'(store_second) - COUNT_BITS'(send && stored_any);
    end
  end

  // Load the send register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  rlc_gated_register #(
    .WIDTH (56)
  ) u_send (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (send),
    .data_in  (send_entry),
    .data_out ({req_client, req_tag, req_line})
  );

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      queue_no_overrun: assert (count <= COUNT_BITS'(DEPTH));
      queue_order: assert (!store_second || store_first);
    end
  end

endmodule
