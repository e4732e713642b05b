// Response crossbar arbiter

module rlc_response_arbiter #(
  parameter int BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0][BANKS-1:0]       has_line,
  input  logic [1:0]                  credit_available,
  output logic [1:0][BANKS-1:0]       take
);

  logic [1:0][BANKS-1:0] after_last;
  logic [1:0][BANKS-1:0] request;
  logic [1:0][BANKS-1:0] first_choice;
  logic [1:0][BANKS-1:0] second_choice;
  logic                  collision;
  logic                  client1_first;

  function automatic logic [BANKS-1:0] pick(input logic [BANKS-1:0] candidates,
                                            input logic [BANKS-1:0] after);
    logic [BANKS-1:0] eligible;
    eligible = candidates & after;
    if (eligible == '0) begin
      eligible = candidates;
    end
    return eligible & (~eligible + BANKS'(1));
  endfunction

  // Pick a bank for each client, banks in turn for each
  assign request[0] = has_line[0] & {BANKS{credit_available[0]}};
  assign request[1] = has_line[1] & {BANKS{credit_available[1]}};

  // Work out each client's second choice for every bank its first choice could be
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      first_choice[c] = pick(request[c], after_last[c]);
      second_choice[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (first_choice[c][b]) begin
          second_choice[c] = pick(request[c] & ~(BANKS'(1) << b), after_last[c]);
        end
      end
    end
  end

  // On a collision the client with priority keeps the pool, unless only it can move elsewhere
  assign collision = (first_choice[0] & first_choice[1]) != '0;

  always_comb begin
    take = first_choice;
    if (collision) begin
      if (client1_first) begin
        if (second_choice[0] != '0) begin
          take[0] = second_choice[0];
        end else if (second_choice[1] != '0) begin
          take[1] = second_choice[1];
        end else begin
          take[0] = '0;
        end
      end else begin
        if (second_choice[1] != '0) begin
          take[1] = second_choice[1];
        end else if (second_choice[0] != '0) begin
          take[0] = second_choice[0];
        end else begin
          take[1] = '0;
        end
      end
    end
  end

  // Alternate which client picks first, and move each priority past its winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
      client1_first <= 1'b0;
    end else begin
      client1_first <= !client1_first;
      for (int c = 0; c < 2; c++) begin
        if (take[c] != '0) begin
          after_last[c] <= ~(take[c] | (take[c] - BANKS'(1)));
        end
      end
    end
  end

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a pool serves at most one client a cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      one_client_per_pool: assert ((take[0] & take[1]) == '0);
    end
  end

endmodule
