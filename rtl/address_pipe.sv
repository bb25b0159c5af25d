// Address pipe from R to X for loads, store addresses and fences, all from the bypass queue. The address is the
// base register plus the immediate (both 0 for a fence) and the request is pushed into the LSU request buffer at
// the end of X, so it reaches lsu_req three cycles after issue.
module address_pipe
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic clear,
  input logic read_valid,
  // Address operations read rs1 only
  // verilator lint_off UNUSEDSIGNAL
  input issue_control_t read_control,
  // verilator lint_on UNUSEDSIGNAL
  input logic read_position,
  input logic [1:0][$bits(issue_payload_t)-PREDICTION_BITS-1:0] bypass_payload,
  input logic [31:0] register_value,
  input logic [1:0] execute_write_valid,
  input logic [1:0][TAG_BITS-1:0] execute_write_tag,
  input logic [1:0][31:0] result,
  output logic execute_valid,
  output logic request_push,
  output logic [1:0] request_kind,
  output logic [2:0] request_size,
  output logic [31:0] request_address,
  output logic [INDEX_BITS-1:0] request_index,
  output logic [TAG_BITS-1:0] request_destination,
  output logic request_write
);

  // Payload, of which the pipe reads only the immediate and size
  // verilator lint_off UNUSEDSIGNAL
  issue_payload_t payload;
  // verilator lint_on UNUSEDSIGNAL

  assign payload = {{PREDICTION_BITS{1'b0}}, bypass_payload[read_position]};

  // R to X
  logic [INDEX_BITS-1:0] index_q;
  logic [2:0] operation_q;
  logic destination_valid_q;
  logic [TAG_BITS-1:0] destination_q;
  logic [31:0] immediate_q;
  logic [2:0] size_q;

  always_ff @(posedge clock) begin
    if (clear) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    index_q <= read_control.sequence_number[INDEX_BITS-1:0];
    operation_q <= read_control.operation;
    destination_valid_q <= read_control.destination_valid;
    destination_q <= read_control.destination;
    immediate_q <= payload.immediate;
    size_q <= payload.function_code[2:0];
  end

  logic [31:0] base;

  operand_bypass bypass_base (
    .clock(clock),
    .read_valid(read_control.source1_valid),
    .read_tag(read_control.source1),
    .read_value(read_control.source1_valid ? register_value : 32'd0),
    .execute_write_valid(execute_write_valid),
    .execute_write_tag(execute_write_tag),
    .result(result),
    .value(base)
  );

  // Address and request
  assign request_push = execute_valid;
  assign request_address = base + immediate_q;

  always_comb begin
    case (operation_q)
      OP_STORE_ADDRESS: request_kind = LSU_STORE;
      OP_FENCE: request_kind = LSU_FENCE;
      OP_FENCE_I: request_kind = LSU_FENCE_I;
      default: request_kind = LSU_LOAD;
    endcase
  end

  assign request_size = size_q;
  assign request_index = index_q;
  assign request_destination = destination_q;
  assign request_write = destination_valid_q;

endmodule
