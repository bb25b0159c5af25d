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

endpackage
