// Bank issue stage

module rlc_bank_issue (
  input  logic        clk,
  input  logic        rst_n,

  // Candidates at T
  input  logic        install_request,
  input  logic        answer_ready,
  input  logic        invalidation_valid,
  input  logic [38:0] invalidation_line,
  input  logic [8:0]  invalidation_id,
  input  logic        request_valid,
  input  logic        request_client,
  input  logic [15:0] request_tag,
  input  logic [38:0] request_line,
  input  logic        response_credit_available,

  // Operation issued at T
  output logic        issue_install,
  output logic        issue_answer,
  output logic        issue_invalidation,
  output logic        issue_lookup,
  output logic [38:0] t_line,

  // Operation in C
  output logic        c_answer,
  output logic        c_invalidation,
  output logic        c_lookup,
  output logic [38:0] c_line,
  output logic        c_client,
  output logic [15:0] c_tag,
  output logic [8:0]  c_invalidation_id
);

  // Pick one operation by fixed priority
  assign issue_install = install_request;
  assign issue_answer = !install_request && answer_ready && response_credit_available;
  assign issue_invalidation = !install_request && !issue_answer && invalidation_valid;
  assign issue_lookup = !install_request
                     && !issue_answer
                     && !invalidation_valid
                     && request_valid
                     && response_credit_available;

  // Select the line that the tag SRAMs read
  assign t_line = invalidation_valid ? invalidation_line : request_line;

  // Advance the operation into C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_answer <= 1'b0;
      c_invalidation <= 1'b0;
      c_lookup <= 1'b0;
    end else begin
      c_answer <= issue_answer;
      c_invalidation <= issue_invalidation;
      c_lookup <= issue_lookup;
    end
  end

  // Carry the address and the request fields
  always_ff @(posedge clk) begin
    c_line <= t_line;
    c_client <= request_client;
    c_tag <= request_tag;
    c_invalidation_id <= invalidation_id;
  end

endmodule
