// One operand from R to X. In R the source tag is compared with the destinations of the two ALU operations in X,
// and in X the operand is taken from that ALU's result register instead of the value read in R.
module operand_bypass
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic read_valid,
  input logic [TAG_BITS-1:0] read_tag,
  input logic [31:0] read_value,
  input logic [1:0] execute_write_valid,
  input logic [1:0][TAG_BITS-1:0] execute_write_tag,
  input logic [1:0][31:0] result,
  output logic [31:0] value
);

  logic [1:0] select;
  logic [31:0] value_q;

  always_ff @(posedge clock) begin
    for (int alu = 0; alu < 2; alu++) begin
      select[alu] <= read_valid & execute_write_valid[alu] & (execute_write_tag[alu] == read_tag);
    end
    value_q <= read_value;
  end

  always_comb begin
    if (select[0]) begin
      value = result[0];
    end else if (select[1]) begin
      value = result[1];
    end else begin
      value = value_q;
    end
  end

endmodule
