// Configuration and error registers

module rlc_config_regs #(
  parameter int BANKS = 4,
  parameter int FILL_ID_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [7:0]              access_address,
  input  logic [31:0]             access_data,
  output logic [31:0]             read_data,
  output logic                    address_valid,
  input  logic                    drop_valid,
  input  logic [FILL_ID_BITS-1:0] drop_id,
  output logic [BANKS-1:0]        flush
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_ERROR = 8'h02;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h524C_4301;

  logic                    write;
  logic                    clear_error;
  logic                    flush_pulse;
  logic                    error_flag;
  logic [7:0]              error_count;
  logic [7:0]              error_count_base;
  logic [FILL_ID_BITS-1:0] error_last_id;
  logic [31:0]             scratch;

  assign write = access_valid && access_write;
  assign clear_error = write && (access_address == ADDRESS_ERROR) && access_data[0];
  assign error_count_base = clear_error ? 8'd0 : error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pulse <= 1'b0;
      flush <= '0;
      scratch <= '0;
      error_flag <= 1'b0;
      error_count <= '0;
      error_last_id <= '0;
    end else begin
      // Pulse the flush, then repeat it at each bank
      flush_pulse <= write && (access_address == ADDRESS_CONTROL) && access_data[0];
      flush <= {BANKS{flush_pulse}};

      if (write && (access_address == ADDRESS_SCRATCH)) begin
        scratch <= access_data;
      end

      // Clear first, so that a drop in the same cycle is still recorded
      error_flag <= drop_valid || (error_flag && !clear_error);
      if (drop_valid && (error_count_base != 8'hFF)) begin
        error_count <= error_count_base + 8'd1;
      end else begin
        error_count <= error_count_base;
      end
      if (drop_valid) begin
        error_last_id <= drop_id;
      end
    end
  end

  // Read mux
  always_comb begin
    address_valid = 1'b1;
    case (access_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONTROL: read_data = '0;
      ADDRESS_ERROR: read_data = {9'd0, error_last_id, error_count, 7'd0, error_flag};
      ADDRESS_SCRATCH: read_data = scratch;
      default: begin
        read_data = '0;
        address_valid = 1'b0;
      end
    endcase
  end

endmodule
