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

  // Counts of the checks that tb/run.sh binds inside the design. The sign-off bench builds without them.
  bit          inside_checks = 0;
  int unsigned fill_wait_cycles [4] = '{0, 0, 0, 0};
  int unsigned allocation_races = 0;
  int unsigned install_pairs [3] = '{0, 0, 0};

endpackage
