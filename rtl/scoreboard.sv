// One ready bit per physical register. Dispatch clears the bits of the registers it allocates, and a tag
// broadcast sets its bit at the end of the cycle in which it is sent. A flush or reset marks every register ready,
// since every register that the retirement map names then holds its committed value.
module scoreboard
  import wattrelos_pkg::*;
#(
  parameter int PHYS_REGS = 48
) (
  input logic clock,
  input logic clear,
  input logic [1:0] allocate_valid,
  input logic [1:0][TAG_BITS-1:0] allocate_tag,
  input wake_t wake,
  output logic [63:0] ready_vector
);

  logic [PHYS_REGS-1:0] ready;

  always_ff @(posedge clock) begin
    if (clear) begin
      ready <= '1;
    end else begin
      for (int register = 0; register < PHYS_REGS; register++) begin
        if (wake_match(TAG_BITS'(register), wake)) begin
          ready[register] <= 1'b1;
        end else if ((allocate_valid[0] & (allocate_tag[0] == TAG_BITS'(register))) | (allocate_valid[1] & (allocate_tag[1] == TAG_BITS'(register)))) begin
          ready[register] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    ready_vector = '0;
    ready_vector[PHYS_REGS-1:0] = ready;
  end

endmodule
