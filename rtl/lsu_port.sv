// Load-store unit port. Requests and store data leave from four-entry buffers whose heads are the output
// registers, and responses enter a two-entry skid buffer. After a flush, lsu_flush is high for one cycle, and
// responses taken in the flush cycle or with lsu_flush high are dropped. Store data counts as taken only when the
// LSU accepts the transfer.
module lsu_port
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic flush,
  input logic request_push,
  input logic [1:0] request_kind,
  input logic [2:0] request_size,
  input logic [31:0] request_address,
  input logic [INDEX_BITS-1:0] request_index,
  input logic [TAG_BITS-1:0] request_destination,
  input logic request_write,
  output logic [2:0] request_count,
  input logic data_push,
  input logic [31:0] data,
  input logic [INDEX_BITS-1:0] data_index,
  output logic [2:0] data_count,
  output completion_t data_completion,
  output logic response_valid,
  output logic [INDEX_BITS-1:0] response_index,
  output logic [TAG_BITS-1:0] response_destination,
  output logic response_write,
  output logic [31:0] response_data,
  output logic response_fault,
  output logic [3:0] response_cause,
  input logic response_pop,
  output logic lsu_req_valid,
  input logic lsu_req_ready,
  output logic [1:0] lsu_req_kind,
  output logic [2:0] lsu_req_size,
  output logic [31:0] lsu_req_address,
  output logic [INDEX_BITS-1:0] lsu_req_index,
  output logic [TAG_BITS-1:0] lsu_req_destination,
  output logic lsu_req_write,
  output logic lsu_sdata_valid,
  input logic lsu_sdata_ready,
  output logic [31:0] lsu_sdata_data,
  output logic [INDEX_BITS-1:0] lsu_sdata_index,
  input logic lsu_resp_valid,
  output logic lsu_resp_ready,
  input logic [INDEX_BITS-1:0] lsu_resp_index,
  input logic [TAG_BITS-1:0] lsu_resp_destination,
  input logic lsu_resp_write,
  input logic [31:0] lsu_resp_data,
  input logic lsu_resp_fault,
  input logic [3:0] lsu_resp_cause,
  output logic lsu_flush
);

  // Requests
  localparam int REQUEST_BITS = 2 + 3 + 32 + INDEX_BITS + TAG_BITS + 1;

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
    .push_data({request_kind, request_size, request_address, request_index, request_destination, request_write}),
    .pop(lsu_req_valid & lsu_req_ready),
    .hold_off(1'b0),
    .head_valid(request_valid),
    .head_data({lsu_req_kind, lsu_req_size, lsu_req_address, lsu_req_index, lsu_req_destination, lsu_req_write}),
    .count(request_count),
    .room()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign lsu_req_valid = request_valid & ~reset;

  // Store data
  logic data_valid;

  // The room output is not needed here
  // verilator lint_off PINCONNECTEMPTY
  shift_buffer #(
    .WIDTH(32 + INDEX_BITS),
    .DEPTH(4)
  ) store_data (
    .clock(clock),
    .clear(reset | flush),
    .push(data_push),
    .push_data({data, data_index}),
    .pop(lsu_sdata_valid & lsu_sdata_ready),
    .hold_off(1'b0),
    .head_valid(data_valid),
    .head_data({lsu_sdata_data, lsu_sdata_index}),
    .count(data_count),
    .room()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign lsu_sdata_valid = data_valid & ~reset;
  assign data_completion.valid = lsu_sdata_valid & lsu_sdata_ready;
  assign data_completion.index = lsu_sdata_index;

  // Flush toward the LSU
  logic flush_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  assign lsu_flush = flush_q | reset;

  // Responses
  localparam int RESPONSE_BITS = INDEX_BITS + TAG_BITS + 1 + 32 + 1 + 4;

  logic response_room;

  // The count output is not needed here
  // verilator lint_off PINCONNECTEMPTY
  shift_buffer #(
    .WIDTH(RESPONSE_BITS),
    .DEPTH(2)
  ) responses (
    .clock(clock),
    .clear(reset | flush),
    .push(lsu_resp_valid & lsu_resp_ready & ~flush_q),
    .push_data({lsu_resp_index, lsu_resp_destination, lsu_resp_write, lsu_resp_data, lsu_resp_fault, lsu_resp_cause}),
    .pop(response_pop),
    .hold_off(1'b0),
    .head_valid(response_valid),
    .head_data({response_index, response_destination, response_write, response_data, response_fault, response_cause}),
    .count(),
    .room(response_room)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign lsu_resp_ready = response_room & ~reset;

endmodule
