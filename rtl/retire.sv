// Retires up to two completed entries a cycle from the commit-buffer head and raises the flushes. A trap, a
// FENCE.I and a mispredicted branch end the cycle's retirement at themselves, and the flush register then clears
// the back end in the next cycle, in which nothing retires. Redirects from X pass through here, so a flush or a pending
// redirect can hold them back. All front-end outputs and lsu_commit are registered.
module retire
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic [1:0] entry_valid,
  input commit_entry_t [1:0] entry,
  input logic [1:0] entry_complete,
  input logic [1:0] entry_fault,
  input logic [1:0] entry_mispredict,
  input logic [3:0] fault_cause,
  input logic [31:0] fault_value,
  input logic lsu_drained,
  input logic execute_mispredict,
  input logic [31:0] execute_redirect_pc,
  input logic [1:0] execute_jump,
  input logic [1:0][31:0] execute_jump_target,
  output logic [1:0] retire,
  output logic flush,
  output logic front_end_block,
  output logic [1:0] fe_retire_valid,
  output logic [1:0][31:0] fe_retire_pc,
  output logic fe_redirect_valid,
  output logic [31:0] fe_redirect_pc,
  output logic fe_redirect_sync,
  output logic fe_trap_valid,
  output logic [31:0] fe_trap_pc,
  output logic [3:0] fe_trap_cause,
  output logic [31:0] fe_trap_value,
  output logic [1:0] lsu_commit
);

  // Drain state, registered at entry
  logic drained_q;
  logic commit_seen_q;
  logic drained;

  always_ff @(posedge clock) begin
    drained_q <= lsu_drained;
    commit_seen_q <= |lsu_commit;
  end

  assign drained = drained_q & ~commit_seen_q & ~(|lsu_commit);

  // Head
  logic [1:0] static_trap;
  logic [1:0] fence_i;
  logic [1:0] store;
  logic trap;
  logic [1:0] flush_after;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      static_trap[slot] = (entry[slot].kind == KIND_FETCH_FAULT) | (entry[slot].kind == KIND_ILLEGAL)
                        | (entry[slot].kind == KIND_ECALL) | (entry[slot].kind == KIND_EBREAK);
      fence_i[slot] = (entry[slot].kind == KIND_FENCE_I);
      store[slot] = (entry[slot].kind == KIND_STORE);
    end
  end

  assign trap = ~flush & entry_valid[0] & (entry_fault[0] | static_trap[0]);
  assign retire[0] = ~flush & entry_valid[0] & entry_complete[0] & ~entry_fault[0] & ~static_trap[0] & (~fence_i[0] | drained);
  assign flush_after[0] = retire[0] & (fence_i[0] | entry_mispredict[0]);
  assign retire[1] = retire[0] & ~flush_after[0] & entry_valid[1] & entry_complete[1] & ~entry_fault[1] & ~static_trap[1] & ~fence_i[1];
  assign flush_after[1] = retire[1] & entry_mispredict[1];

  // Flush in the next cycle
  logic flush_next;
  logic fence_i_redirect;

  assign fence_i_redirect = retire[0] & fence_i[0];
  assign flush_next = trap | flush_after[0] | flush_after[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_next;
    end
  end

  // Redirects: only the first mispredict until a flush, and never one that a flush removes
  logic pending;
  logic send;
  logic pending_next;

  assign send = execute_mispredict & ~pending & ~flush & ~flush_next;
  assign pending_next = (pending | send) & ~flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      fe_redirect_valid <= 1'b0;
      fe_trap_valid <= 1'b0;
      fe_retire_valid <= '0;
      lsu_commit <= '0;
    end else begin
      pending <= pending_next;
      fe_redirect_valid <= send | fence_i_redirect;
      fe_trap_valid <= trap;
      fe_retire_valid <= retire;
      lsu_commit[0] <= (retire[0] & store[0]) | (retire[1] & store[1]);
      lsu_commit[1] <= retire[0] & store[0] & retire[1] & store[1];
    end
  end

  // A mispredict that is held back by a pending redirect or a flush blocks nothing more, since the pending bit
  // blocks anyway and a flush clears the skid buffer, so the ungated mispredict keeps this path short
  assign front_end_block = pending | execute_mispredict | trap | fence_i_redirect;

  // Payloads
  logic [31:0] head_pc;
  logic [31:0] redirect_other;
  logic [1:0] jump_select;

  assign head_pc = {entry[0].pc, 2'b00};

  // A JALR target comes from its adder late, so it joins in the last AND-OR
  assign redirect_other = fence_i_redirect ? head_pc + 32'd4 : execute_redirect_pc;
  assign jump_select = execute_jump & {2{~fence_i_redirect}};

  always_ff @(posedge clock) begin
    fe_retire_pc[0] <= head_pc;
    fe_retire_pc[1] <= {entry[1].pc, 2'b00};
    fe_redirect_pc <= ({32{~(|jump_select)}} & redirect_other) | ({32{jump_select[0]}} & execute_jump_target[0])
                    | ({32{jump_select[1]}} & execute_jump_target[1]);
    fe_redirect_sync <= fence_i_redirect;
    fe_trap_pc <= head_pc;
    case (entry[0].kind)
      KIND_FETCH_FAULT: begin
        fe_trap_cause <= CAUSE_FETCH_FAULT;
        fe_trap_value <= head_pc;
      end
      KIND_ILLEGAL: begin
        fe_trap_cause <= CAUSE_ILLEGAL;
        fe_trap_value <= 32'd0;
      end
      KIND_EBREAK: begin
        fe_trap_cause <= CAUSE_BREAKPOINT;
        fe_trap_value <= head_pc;
      end
      KIND_ECALL: begin
        fe_trap_cause <= CAUSE_ECALL;
        fe_trap_value <= 32'd0;
      end
      default: begin
        fe_trap_cause <= fault_cause;
        fe_trap_value <= fault_value;
      end
    endcase
  end

endmodule
