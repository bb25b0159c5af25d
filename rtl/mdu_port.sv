// Multiply/divide unit port: a four-entry request buffer whose head is the output register and a two-entry skid
// buffer for results, with the same flush rules as the LSU port.
module mdu_port
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic flush,
  input logic request_push,
  input logic [2:0] request_function,
  input logic [31:0] request_operand_a,
  input logic [31:0] request_operand_b,
  input logic [INDEX_BITS-1:0] request_index,
  input logic [TAG_BITS-1:0] request_destination,
  input logic request_write,
  output logic [2:0] request_count,
  output logic response_valid,
  output logic [INDEX_BITS-1:0] response_index,
  output logic [TAG_BITS-1:0] response_destination,
  output logic response_write,
  output logic [31:0] response_data,
  input logic response_pop,
  output logic mdu_req_valid,
  input logic mdu_req_ready,
  output logic [2:0] mdu_req_function,
  output logic [31:0] mdu_req_operand_a,
  output logic [31:0] mdu_req_operand_b,
  output logic [INDEX_BITS-1:0] mdu_req_index,
  output logic [TAG_BITS-1:0] mdu_req_destination,
  output logic mdu_req_write,
  input logic mdu_resp_valid,
  output logic mdu_resp_ready,
  input logic [31:0] mdu_resp_data,
  input logic [INDEX_BITS-1:0] mdu_resp_index,
  input logic [TAG_BITS-1:0] mdu_resp_destination,
  input logic mdu_resp_write,
  output logic mdu_flush
);

  // Requests
  localparam int REQUEST_BITS = 3 + 32 + 32 + INDEX_BITS + TAG_BITS + 1;

  logic request_valid;

  // The room output is not needed here
  // verilator lint_off PINCONNECTEMPTY
  shift_buffer #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(4)
  ) requests (
    .clock(clock),
    .clear(reset | flush),
    .push(request_push),
    .push_data({request_function, request_operand_a, request_operand_b, request_index, request_destination, request_write}),
    .pop(mdu_req_valid & mdu_req_ready),
    .hold_off(1'b0),
    .head_valid(request_valid),
    .head_data({mdu_req_function, mdu_req_operand_a, mdu_req_operand_b, mdu_req_index, mdu_req_destination, mdu_req_write}),
    .count(request_count),
    .room()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign mdu_req_valid = request_valid & ~reset;

  // Flush toward the MDU
  logic flush_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  assign mdu_flush = flush_q | reset;

  // Results
  localparam int RESPONSE_BITS = INDEX_BITS + TAG_BITS + 1 + 32;

  logic response_room;

  // The count output is not needed here
  // verilator lint_off PINCONNECTEMPTY
  shift_buffer #(
    .WIDTH(RESPONSE_BITS),
    .DEPTH(2)
  ) responses (
    .clock(clock),
    .clear(reset | flush),
    .push(mdu_resp_valid & mdu_resp_ready & ~flush_q),
    .push_data({mdu_resp_index, mdu_resp_destination, mdu_resp_write, mdu_resp_data}),
    .pop(response_pop),
    .hold_off(1'b0),
    .head_valid(response_valid),
    .head_data({response_index, response_destination, response_write, response_data}),
    .count(),
    .room(response_room)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign mdu_resp_ready = response_room & ~reset;

endmodule
