// The kit's 64 x 28 SRAM behind a clock gate of its own. The gate passes an edge only in a cycle whose clock enable
// is set, which must cover every cycle with the chip enable set; a gated bank keeps its contents and its read data.
module sram_64x28 (
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic gated_clock;

  clock_gate gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  fakeram7_64x28 macro (
    .clk    (gated_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // Every access has its clock
  always_ff @(posedge clock) begin
    assert (!chip_enable || clock_enable || test_enable)
    else $error("sram_64x28 %m: access without a clock edge");
  end

endmodule
