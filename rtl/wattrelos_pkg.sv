package wattrelos_pkg;

  // Sizes
  localparam int XLEN = 32;
  localparam int ARCH_REGS = 32;
  localparam int TAG_BITS = 6;
  localparam int INDEX_BITS = 6;
  localparam int COMMIT_ENTRIES = 64;
  localparam int QUEUE_ENTRIES = 16;
  localparam int UOP_BITS = 94;

  // Execution units of a decoded instruction
  localparam logic [2:0] UNIT_ALU = 3'd0;
  localparam logic [2:0] UNIT_BRANCH = 3'd1;
  localparam logic [2:0] UNIT_LOAD = 3'd2;
  localparam logic [2:0] UNIT_STORE = 3'd3;
  localparam logic [2:0] UNIT_MDU = 3'd4;
  localparam logic [2:0] UNIT_FENCE = 3'd5;
  localparam logic [2:0] UNIT_FENCE_I = 3'd6;
  localparam logic [2:0] UNIT_SYSTEM = 3'd7;

  // ALU functions, {funct7[5], funct3}
  localparam logic [3:0] ALU_ADD = 4'b0000;
  localparam logic [3:0] ALU_SUB = 4'b1000;
  localparam logic [3:0] ALU_SLL = 4'b0001;
  localparam logic [3:0] ALU_SLT = 4'b0010;
  localparam logic [3:0] ALU_SLTU = 4'b0011;
  localparam logic [3:0] ALU_XOR = 4'b0100;
  localparam logic [3:0] ALU_SRL = 4'b0101;
  localparam logic [3:0] ALU_SRA = 4'b1101;
  localparam logic [3:0] ALU_OR = 4'b0110;
  localparam logic [3:0] ALU_AND = 4'b0111;

  // Branch functions, funct3 for conditional branches
  localparam logic [3:0] BRANCH_BEQ = 4'd0;
  localparam logic [3:0] BRANCH_BNE = 4'd1;
  localparam logic [3:0] BRANCH_JAL = 4'd2;
  localparam logic [3:0] BRANCH_JALR = 4'd3;
  localparam logic [3:0] BRANCH_BLT = 4'd4;
  localparam logic [3:0] BRANCH_BGE = 4'd5;
  localparam logic [3:0] BRANCH_BLTU = 4'd6;
  localparam logic [3:0] BRANCH_BGEU = 4'd7;

  // System functions
  localparam logic [3:0] SYSTEM_ECALL = 4'd0;
  localparam logic [3:0] SYSTEM_EBREAK = 4'd1;

  // LSU request kinds
  localparam logic [1:0] LSU_LOAD = 2'd0;
  localparam logic [1:0] LSU_STORE = 2'd1;
  localparam logic [1:0] LSU_FENCE = 2'd2;
  localparam logic [1:0] LSU_FENCE_I = 2'd3;

  // Trap causes, as the privileged architecture numbers them
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT = 4'd7;
  localparam logic [3:0] CAUSE_ECALL = 4'd11;

  // Decoded instruction as it crosses the front-end port
  typedef struct packed {
    logic [31:0] predicted_target;
    logic [31:0] immediate;
    logic fetch_fault;
    logic illegal;
    logic predicted_taken;
    logic pc_relative;
    logic immediate_valid;
    logic rs2_valid;
    logic rs1_valid;
    logic rd_valid;
    logic [4:0] rs2;
    logic [4:0] rs1;
    logic [4:0] rd;
    logic [3:0] function_code;
    logic [2:0] unit;
  } uop_t;

  // Operations in the issue queues, 0 to 6 as the unit codes
  localparam logic [2:0] OP_ALU = 3'd0;
  localparam logic [2:0] OP_BRANCH = 3'd1;
  localparam logic [2:0] OP_LOAD = 3'd2;
  localparam logic [2:0] OP_STORE_ADDRESS = 3'd3;
  localparam logic [2:0] OP_MDU = 3'd4;
  localparam logic [2:0] OP_FENCE = 3'd5;
  localparam logic [2:0] OP_FENCE_I = 3'd6;
  localparam logic [2:0] OP_STORE_DATA = 3'd7;

  // Commit-buffer entry kinds
  localparam logic [2:0] KIND_NORMAL = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_FENCE_I = 3'd2;
  localparam logic [2:0] KIND_FETCH_FAULT = 3'd3;
  localparam logic [2:0] KIND_ILLEGAL = 3'd4;
  localparam logic [2:0] KIND_ECALL = 3'd5;
  localparam logic [2:0] KIND_EBREAK = 3'd6;

  // Sequence number: commit-buffer index with a wrap bit
  localparam int SEQUENCE_BITS = INDEX_BITS + 1;
  localparam int WAKE_SOURCES = 5;
  localparam int PREDICTION_BITS = 34;

  // Issue-queue entry, the part that select and wake-up read
  typedef struct packed {
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [2:0] operation;
    logic source1_valid;
    logic [TAG_BITS-1:0] source1;
    logic source2_valid;
    logic [TAG_BITS-1:0] source2;
    logic destination_valid;
    logic [TAG_BITS-1:0] destination;
  } issue_control_t;

  // Issue-queue entry, the part read after issue; the prediction is only stored in the main queue. For a branch
  // other than JALR the immediate field holds the target, and target_match says it equals the predicted target.
  typedef struct packed {
    logic [31:0] predicted_target;
    logic predicted_taken;
    logic target_match;
    logic [29:0] pc;
    logic pc_relative;
    logic immediate_valid;
    logic [31:0] immediate;
    logic [3:0] function_code;
  } issue_payload_t;

  // Tags that become ready at the end of this cycle: four queue heads and write port 3
  typedef struct packed {
    logic [WAKE_SOURCES-1:0] valid;
    logic [WAKE_SOURCES-1:0][TAG_BITS-1:0] tag;
  } wake_t;

  // Static commit-buffer fields, written at dispatch
  typedef struct packed {
    logic [29:0] pc;
    logic [2:0] kind;
    logic destination_valid;
    logic [4:0] rd;
    logic [TAG_BITS-1:0] new_tag;
    logic [TAG_BITS-1:0] old_tag;
  } commit_entry_t;

  // Completion of one commit-buffer entry
  typedef struct packed {
    logic valid;
    logic [INDEX_BITS-1:0] index;
  } completion_t;

  // Fault found after dispatch
  typedef struct packed {
    logic valid;
    logic [INDEX_BITS-1:0] index;
    logic [3:0] cause;
    logic [31:0] value;
  } fault_t;

  function automatic logic wake_match(input logic [TAG_BITS-1:0] tag, input wake_t wake);
    logic match;
    logic [WAKE_SOURCES-1:0] valid;
    logic [WAKE_SOURCES-1:0][TAG_BITS-1:0] tags;
    valid = wake.valid;
    tags = wake.tag;
    match = 1'b0;
    for (int source = 0; source < WAKE_SOURCES; source++) begin
      match = match | (valid[source] & (tags[source] == tag));
    end
    return match;
  endfunction

  // Ready bit of one physical register, by one-hot select
  function automatic logic ready_of(input logic [63:0] ready_vector, input logic [TAG_BITS-1:0] tag);
    logic ready;
    ready = 1'b0;
    for (int register = 0; register < 64; register++) begin
      ready = ready | (ready_vector[register] & (tag == TAG_BITS'(register)));
    end
    return ready;
  endfunction

  function automatic logic uses_address_pipe(input logic [2:0] operation);
    return (operation == OP_LOAD) | (operation == OP_STORE_ADDRESS) | (operation == OP_FENCE) | (operation == OP_FENCE_I);
  endfunction

  // True when sequence number a is older than b; the window is at most 64 entries
  function automatic logic is_older(input logic [SEQUENCE_BITS-1:0] a, input logic [SEQUENCE_BITS-1:0] b);
    logic [SEQUENCE_BITS-1:0] difference;
    difference = a - b;
    return difference[SEQUENCE_BITS-1];
  endfunction

endpackage
