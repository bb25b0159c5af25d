// One ALU pipe from R to W. R selects the payload of the issued entry and prepares the operands, the link address,
// the branch target, its match with the prediction and the branch condition as one-hot selects. X computes, resolves
// branches with a compare tree and hands MDU operations and store data to their request buffers. The result register
// is the W stage and a bypass source.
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
  output logic jump,
  output logic [31:0] jump_target,
  output fault_t fault,
  output logic mdu_push,
  output logic [2:0] mdu_function,
  output logic [31:0] mdu_operand_a,
  output logic [31:0] mdu_operand_b,
  output logic store_data_push,
  output logic [31:0] store_data,
  output issue_control_t execute_control
);

  localparam int RESULT_SUM = 0;
  localparam int RESULT_LINK = 1;
  localparam int RESULT_SHIFT_LEFT = 2;
  localparam int RESULT_LESS = 3;
  localparam int RESULT_XOR = 4;
  localparam int RESULT_SHIFT_RIGHT = 5;
  localparam int RESULT_OR = 6;
  localparam int RESULT_AND = 7;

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

  // Subtraction for SUB only, since the compares have their own tree
  logic is_branch_read;
  logic subtract;

  assign is_branch_read = (read_control.operation == OP_BRANCH);
  assign subtract = ~is_branch_read & (payload.function_code == ALU_SUB);

  // Compare signedness and branch condition
  logic compare_signed;
  logic take_always;
  logic take_equal;
  logic take_not_equal;
  logic take_less;
  logic take_greater_equal;

  // JAL, JALR and the unused codes 8 to 15 are always taken
  assign compare_signed = is_branch_read ? ~payload.function_code[1] : (payload.function_code == ALU_SLT);
  assign take_always = payload.function_code[3] | (payload.function_code[2:1] == 2'b01);
  assign take_equal = (payload.function_code == BRANCH_BEQ);
  assign take_not_equal = (payload.function_code == BRANCH_BNE);
  assign take_less = (payload.function_code == BRANCH_BLT) | (payload.function_code == BRANCH_BLTU);
  assign take_greater_equal = (payload.function_code == BRANCH_BGE) | (payload.function_code == BRANCH_BGEU);

  // Result select, one-hot
  logic [7:0] result_select;

  always_comb begin
    result_select = '0;
    if (is_branch_read) begin
      result_select[RESULT_LINK] = 1'b1;
    end else begin
      case (payload.function_code)
        ALU_SLL: result_select[RESULT_SHIFT_LEFT] = 1'b1;
        ALU_SLT: result_select[RESULT_LESS] = 1'b1;
        ALU_SLTU: result_select[RESULT_LESS] = 1'b1;
        ALU_XOR: result_select[RESULT_XOR] = 1'b1;
        ALU_SRL: result_select[RESULT_SHIFT_RIGHT] = 1'b1;
        ALU_SRA: result_select[RESULT_SHIFT_RIGHT] = 1'b1;
        ALU_OR: result_select[RESULT_OR] = 1'b1;
        ALU_AND: result_select[RESULT_AND] = 1'b1;
        default: result_select[RESULT_SUM] = 1'b1;
      endcase
    end
  end

  // Mispredict of a taken branch other than JALR
  logic branch_mispredict_if_taken;

  assign branch_mispredict_if_taken = ~payload.immediate[1] & (~payload.predicted_taken | ~payload.target_match);

  // R to X
  logic [3:0] function_code;
  logic subtract_q;
  logic compare_signed_q;
  logic take_always_q;
  logic take_equal_q;
  logic take_not_equal_q;
  logic take_less_q;
  logic take_greater_equal_q;
  logic branch_mispredict_if_taken_q;
  logic [7:0] result_select_q;
  logic [29:0] pc_q;
  logic [31:0] branch_target_q;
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
    compare_signed_q <= compare_signed;
    take_always_q <= take_always;
    take_equal_q <= take_equal;
    take_not_equal_q <= take_not_equal;
    take_less_q <= take_less;
    take_greater_equal_q <= take_greater_equal;
    branch_mispredict_if_taken_q <= branch_mispredict_if_taken;
    result_select_q <= result_select;
    pc_q <= payload.pc;
    branch_target_q <= payload.immediate;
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

  // Equal and less-than as a tree over halves, five levels deep with no carry chain. For a signed compare the
  // sign bits order the other way round.
  function automatic logic [1:0] compare(input logic [31:0] a, input logic [31:0] b, input logic signed_compare);
    logic [31:0] equal;
    logic [31:0] less;
    equal = ~(a ^ b);
    less = ~a & b;
    less[31] = signed_compare ? (a[31] & ~b[31]) : (~a[31] & b[31]);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int low = 0; low < 32; low = low + 2 * width) begin
        less[low] = less[low + width] | (equal[low + width] & less[low]);
        equal[low] = equal[low + width] & equal[low];
      end
    end
    return {less[0], equal[0]};
  endfunction

  logic equal;
  logic less;

  assign {less, equal} = compare(operand_a, operand_b, compare_signed_q);

  // One adder for add, subtract and the JALR target
  logic [31:0] sum;
  logic [31:0] logic_result;

  // The extra low bit feeds the carry-in, so the add stays one operator
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] extended_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign extended_sum = {operand_a, 1'b1} + {operand_b ^ {32{subtract_q}}, subtract_q};
  assign sum = extended_sum[32:1];

  // Shifts and logic, with the late sum joining last
  logic [31:0] early_result;
  logic [31:0] link;

  // SRL and SRA share one shifter, with the sign filled in only for SRA
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] shift_right;
  // verilator lint_on UNUSEDSIGNAL

  assign shift_right = $signed({function_code[3] & operand_a[31], operand_a}) >>> operand_b[4:0];
  assign early_result = ({32{result_select_q[RESULT_LINK]}} & link)
                      | ({32{result_select_q[RESULT_SHIFT_LEFT]}} & (operand_a << operand_b[4:0]))
                      | {31'd0, result_select_q[RESULT_LESS] & less}
                      | ({32{result_select_q[RESULT_XOR]}} & (operand_a ^ operand_b))
                      | ({32{result_select_q[RESULT_SHIFT_RIGHT]}} & shift_right[31:0])
                      | ({32{result_select_q[RESULT_OR]}} & (operand_a | operand_b))
                      | ({32{result_select_q[RESULT_AND]}} & operand_a & operand_b);
  assign logic_result = early_result | ({32{result_select_q[RESULT_SUM]}} & sum);

  // Branch resolution
  logic is_branch;
  logic is_jalr;
  logic taken;
  logic [31:0] target;
  logic misaligned;

  assign is_branch = execute_valid & (execute_control.operation == OP_BRANCH);
  assign is_jalr = (function_code == BRANCH_JALR);
  // JALR carries its immediate as operand b
  assign jump_target = {sum[31:1], 1'b0};

  assign taken = take_always_q | (take_equal_q & equal) | (take_not_equal_q & ~equal) | (take_less_q & less)
               | (take_greater_equal_q & ~less);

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
  assign link = {pc_q + 30'd1, 2'b00};

  // Everything but the condition is ready before it, so taken selects last
  logic misaligned_if_taken;
  logic mispredict_if_taken;

  assign target = is_jalr ? jump_target : branch_target_q;
  assign misaligned_if_taken = is_jalr ? jump_bit1 : branch_target_q[1];
  assign mispredict_if_taken = is_jalr ? (~jump_bit1 & (~predicted_taken_q | ~jump_matches)) : branch_mispredict_if_taken_q;
  assign misaligned = taken & misaligned_if_taken;

  assign mispredict = is_branch & (taken ? mispredict_if_taken : predicted_taken_q);
  assign mispredict_index = execute_control.sequence_number[INDEX_BITS-1:0];

  // The redirect of a JALR is its sum, which retire joins last; redirect_pc holds every other case
  assign redirect_pc = taken ? branch_target_q : link;
  assign jump = is_jalr;

  assign fault.valid = is_branch & misaligned;
  assign fault.index = execute_control.sequence_number[INDEX_BITS-1:0];
  assign fault.cause = CAUSE_FETCH_MISALIGNED;
  assign fault.value = target;

  // Completion of ALU and branch operations at the end of X. A faulting branch is marked complete too, and the
  // commit buffer masks that with the registered fault, so the completion does not wait for the compare.
  logic writes_result;

  assign writes_result = (execute_control.operation == OP_ALU) | (execute_control.operation == OP_BRANCH);
  assign completion.valid = execute_valid & writes_result;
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
    result_value <= logic_result;
  end

endmodule
