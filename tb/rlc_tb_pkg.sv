// Testbench shared types

package rlc_tb_pkg;

  localparam logic [1:0] CMD_READ     = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_ERROR    = 2'd3;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CONTROL  = 8'h01;
  localparam logic [7:0] REG_ERROR    = 8'h02;
  localparam logic [7:0] REG_SCRATCH  = 8'h03;

  typedef struct {
    bit          answered;
    bit          busy;
    logic [1:0]  cmd;
    logic [31:0] data;
  } ring_result_t;

endpackage
