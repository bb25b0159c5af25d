// For each of x1 to x31, the PC of its last writer at dispatch and whether that writer was marked. Dispatch
// reads it in D1 for the address sources of the pair and writes it in D2, the younger of two writes winning.
// It is a steering hint only, so a flush leaves it as it is.
module producer_table
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic [3:0][4:0] read_register,
  output logic [3:0] read_valid,
  output logic [3:0] read_mark,
  output logic [3:0][29:0] read_pc,
  input logic [1:0] write_valid,
  input logic [1:0][4:0] write_register,
  input logic [1:0] write_mark,
  input logic [1:0][29:0] write_pc
);

  logic [ARCH_REGS-1:1] entry_valid;
  logic [ARCH_REGS-1:1] entry_mark;
  logic [29:0] entry_pc [1:ARCH_REGS-1];

  always_ff @(posedge clock) begin
    for (int register = 1; register < ARCH_REGS; register++) begin
      if (reset) begin
        entry_valid[register] <= 1'b0;
      end else if ((write_valid[0] & (write_register[0] == 5'(register))) | (write_valid[1] & (write_register[1] == 5'(register)))) begin
        entry_valid[register] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int register = 1; register < ARCH_REGS; register++) begin
      if (write_valid[1] & (write_register[1] == 5'(register))) begin
        entry_mark[register] <= write_mark[1];
        entry_pc[register] <= write_pc[1];
      end else if (write_valid[0] & (write_register[0] == 5'(register))) begin
        entry_mark[register] <= write_mark[0];
        entry_pc[register] <= write_pc[0];
      end
    end
  end

  // Reads by one-hot select
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_valid[port] = 1'b0;
      read_mark[port] = 1'b0;
      read_pc[port] = '0;
      for (int register = 1; register < ARCH_REGS; register++) begin
        logic select;

        select = (read_register[port] == 5'(register));
        read_valid[port] = read_valid[port] | (entry_valid[register] & select);
        read_mark[port] = read_mark[port] | (entry_mark[register] & select);
        read_pc[port] = read_pc[port] | (entry_pc[register] & {30{select}});
      end
    end
  end

endmodule
