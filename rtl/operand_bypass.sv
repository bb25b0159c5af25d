// One operand from R to X. In R the source tag is compared with the destinations of the two ALU operations in X,
// and in X the operand is taken from that ALU's result register instead of the value read in R. The selects are
// registered one-hot and the read value is registered as zero when a result replaces it, so X needs one AND-OR.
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

  // Hits in R, ALU0 first
  logic [1:0] hit;

  always_comb begin
    for (int alu = 0; alu < 2; alu++) begin
      hit[alu] = read_valid & execute_write_valid[alu] & (execute_write_tag[alu] == read_tag);
    end
  end

  logic [1:0] select;
  logic [31:0] value_q;

  always_ff @(posedge clock) begin
    select[0] <= hit[0];
    select[1] <= ~hit[0] & hit[1];
    value_q <= (|hit) ? 32'd0 : read_value;
  end

  assign value = ({32{select[0]}} & result[0]) | ({32{select[1]}} & result[1]) | value_q;

endmodule
