// Bank hash

module rlc_bank_hash (
  input  logic [38:0] line,
  output logic [1:0]  bank
);

  localparam logic [38:0] EVEN_BITS = 39'h55_5555_5555;
  localparam logic [38:0] ODD_BITS = 39'h2A_AAAA_AAAA;

  assign bank[0] = ^(line & EVEN_BITS);
  assign bank[1] = ^(line & ODD_BITS);

endmodule
