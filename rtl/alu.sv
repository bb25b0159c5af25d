// One ALU pipe from R to W. R selects the payload of the issued entry and prepares the operands, the link address,
// the branch target and its match with the prediction. X computes, resolves branches and hands MDU operations and
// store data to their request buffers. The result register is the W stage and a bypass source.
module alu
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic clear,
  input logic read_valid,
  input issue_control_t read_control,
  input logic [1:0] read_source,
  input logic [1:0][$bits(issue_payload_t)-1:0] main_payload,
  input logic [1:0][$bits(issue_payload_t)-PREDICTION_BITS-1:0] bypass_payload,
  input logic [1:0][31:0] register_value,
  input logic [1:0] execute_write_valid,
  input logic [1:0][TAG_BITS-1:0] execute_write_tag,
  input logic [1:0][31:0] result,
  output logic execute_valid,
  output logic [2:0] execute_operation,
  output logic write_announce,
  output logic [TAG_BITS-1:0] write_announce_tag,
  output logic result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [31:0] result_value,
  output completion_t completion,
  output logic mispredict,
  output logic [INDEX_BITS-1:0] mispredict_index,
  output logic [31:0] redirect_pc,
  output fault_t fault,
  output logic mdu_push,
  output logic [2:0] mdu_function,
  output logic [31:0] mdu_operand_a,
  output logic [31:0] mdu_operand_b,
  output logic store_data_push,
  output logic [31:0] store_data,
  output issue_control_t execute_control
);

  // Payload of the issued entry, by one-hot select
  issue_payload_t payload;

  always_comb begin
    payload = '0;
    for (int port = 0; port < 2; port++) begin
      payload = payload | (main_payload[port] & {$bits(issue_payload_t){read_source == 2'(port)}});
      payload = payload | ({{PREDICTION_BITS{1'b0}}, bypass_payload[port]} & {$bits(issue_payload_t){read_source == 2'(port + 2)}});
    end
  end

  // Operands before bypass
  logic [31:0] pc;
  logic [31:0] operand_a_base;
  logic [31:0] operand_b_base;

  assign pc = {payload.pc, 2'b00};
  assign operand_a_base = payload.pc_relative ? pc : (read_control.source1_valid ? register_value[0] : 32'd0);
  assign operand_b_base = payload.immediate_valid ? payload.immediate : (read_control.source2_valid ? register_value[1] : 32'd0);

  // Subtraction for SUB, SLT, SLTU and conditional branches
  logic subtract;

  always_comb begin
    if (read_control.operation == OP_BRANCH) begin
      subtract = (payload.function_code != BRANCH_JAL) & (payload.function_code != BRANCH_JALR);
    end else begin
      subtract = (payload.function_code == ALU_SUB) | (payload.function_code == ALU_SLT) | (payload.function_code == ALU_SLTU);
    end
  end

  // R to X
  logic [3:0] function_code;
  logic subtract_q;
  logic [29:0] pc_q;
  logic [31:0] branch_target_q;
  logic target_match_q;
  logic predicted_taken_q;
  logic [31:0] predicted_target_q;

  always_ff @(posedge clock) begin
    if (clear) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    execute_control <= read_control;
    function_code <= payload.function_code;
    subtract_q <= subtract;
    pc_q <= payload.pc;
    branch_target_q <= payload.immediate;
    target_match_q <= payload.target_match;
    predicted_taken_q <= payload.predicted_taken;
    predicted_target_q <= payload.predicted_target;
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;

  operand_bypass bypass_a (
    .clock(clock),
    .read_valid(read_control.source1_valid),
    .read_tag(read_control.source1),
    .read_value(operand_a_base),
    .execute_write_valid(execute_write_valid),
    .execute_write_tag(execute_write_tag),
    .result(result),
    .value(operand_a)
  );

  operand_bypass bypass_b (
    .clock(clock),
    .read_valid(read_control.source2_valid),
    .read_tag(read_control.source2),
    .read_value(operand_b_base),
    .execute_write_valid(execute_write_valid),
    .execute_write_tag(execute_write_tag),
    .result(result),
    .value(operand_b)
  );

  // One adder for add, subtract and the compares
  logic [31:0] sum;
  logic carry;
  logic less_signed;
  logic less_unsigned;
  logic [31:0] logic_result;

  // The extra low bit feeds the carry-in, so the add stays one operator
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] extended_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign extended_sum = {1'b0, operand_a, 1'b1} + {1'b0, operand_b ^ {32{subtract_q}}, subtract_q};
  assign sum = extended_sum[32:1];
  assign carry = extended_sum[33];
  assign less_unsigned = ~carry;
  assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

  always_comb begin
    case (function_code)
      ALU_SLL: logic_result = operand_a << operand_b[4:0];
      ALU_SLT: logic_result = {31'd0, less_signed};
      ALU_SLTU: logic_result = {31'd0, less_unsigned};
      ALU_XOR: logic_result = operand_a ^ operand_b;
      ALU_SRL: logic_result = operand_a >> operand_b[4:0];
      ALU_SRA: logic_result = $unsigned($signed(operand_a) >>> operand_b[4:0]);
      ALU_OR: logic_result = operand_a | operand_b;
      ALU_AND: logic_result = operand_a & operand_b;
      default: logic_result = sum;
    endcase
  end

  // Branch resolution
  logic is_branch;
  logic is_jalr;
  logic condition;
  logic taken;
  logic [31:0] jump_target;
  logic [31:0] target;
  logic target_matches;
  logic misaligned;

  assign is_branch = execute_valid & (execute_control.operation == OP_BRANCH);
  assign is_jalr = (function_code == BRANCH_JALR);
  // JALR carries its immediate as operand b
  assign jump_target = {sum[31:1], 1'b0};

  always_comb begin
    case (function_code)
      BRANCH_BEQ: condition = (operand_a == operand_b);
      BRANCH_BNE: condition = (operand_a != operand_b);
      BRANCH_BLT: condition = less_signed;
      BRANCH_BGE: condition = ~less_signed;
      BRANCH_BLTU: condition = less_unsigned;
      BRANCH_BGEU: condition = ~less_unsigned;
      default: condition = 1'b1;
    endcase
  end

  // JALR target against the prediction without the carry chain: rs1 + immediate equals the prediction when every
  // bit matches with the carry that the prediction implies from the bit below. Bit 0 of the target is cleared.
  logic [31:1] implied_carry;
  logic jump_matches;
  logic jump_bit1;

  assign implied_carry[1] = operand_a[0] & operand_b[0];
  assign implied_carry[31:2] = (operand_a[30:1] & operand_b[30:1]) | ((operand_a[30:1] | operand_b[30:1]) & ~predicted_target_q[30:1]);
  assign jump_matches = ~predicted_target_q[0] & (((operand_a[31:1] ^ operand_b[31:1] ^ implied_carry[31:1]) ^ predicted_target_q[31:1]) == 31'd0);
  assign jump_bit1 = operand_a[1] ^ operand_b[1] ^ implied_carry[1];

  // Link address
  logic [31:0] link;

  assign link = {pc_q + 30'd1, 2'b00};

  // Everything but the condition is ready before it, so taken selects last
  logic misaligned_if_taken;
  logic mispredict_if_taken;

  assign taken = condition;
  assign target = is_jalr ? jump_target : branch_target_q;
  assign target_matches = is_jalr ? jump_matches : target_match_q;
  assign misaligned_if_taken = is_jalr ? jump_bit1 : branch_target_q[1];
  assign mispredict_if_taken = ~misaligned_if_taken & (~predicted_taken_q | ~target_matches);
  assign misaligned = taken & misaligned_if_taken;

  assign mispredict = is_branch & (taken ? mispredict_if_taken : predicted_taken_q);
  assign mispredict_index = execute_control.sequence_number[INDEX_BITS-1:0];
  assign redirect_pc = taken ? target : link;

  assign fault.valid = is_branch & misaligned;
  assign fault.index = execute_control.sequence_number[INDEX_BITS-1:0];
  assign fault.cause = CAUSE_FETCH_MISALIGNED;
  assign fault.value = target;

  // Completion of ALU and branch operations at the end of X; a faulting branch completes by its fault
  logic writes_result;

  assign writes_result = (execute_control.operation == OP_ALU) | (execute_control.operation == OP_BRANCH);
  assign completion.valid = execute_valid & writes_result & ~fault.valid;
  assign completion.index = execute_control.sequence_number[INDEX_BITS-1:0];
  assign write_announce = execute_valid & writes_result & execute_control.destination_valid;
  assign write_announce_tag = execute_control.destination;
  assign execute_operation = execute_control.operation;

  // MDU and store data leave through request buffers
  assign mdu_push = execute_valid & (execute_control.operation == OP_MDU);
  assign mdu_function = function_code[2:0];
  assign mdu_operand_a = operand_a;
  assign mdu_operand_b = operand_b;
  assign store_data_push = execute_valid & (execute_control.operation == OP_STORE_DATA);
  assign store_data = operand_b;

  // Result register, the W stage
  always_ff @(posedge clock) begin
    if (clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= write_announce;
    end
  end

  always_ff @(posedge clock) begin
    result_tag <= execute_control.destination;
    result_value <= (execute_control.operation == OP_BRANCH) ? link : logic_result;
  end

endmodule
