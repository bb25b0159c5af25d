// The kit's 32 x 46 register file with a clock gate on each of its clock pins. The read gate passes an edge only in
// a cycle whose read clock enable is set, the write gate likewise, and each must cover every cycle of its access.
module regfile_32x46 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clock;
  logic write_clock;

  clock_gate read_gate (
    .clock(clock),
    .enable(read_clock_enable),
    .test_enable(test_enable),
    .gated_clock(read_clock)
  );

  clock_gate write_gate (
    .clock(clock),
    .enable(write_clock_enable),
    .test_enable(test_enable),
    .gated_clock(write_clock)
  );

  fakeregfile_32x46 macro (
    .rclk     (read_clock),
    .wclk     (write_clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}})
  );

  // Every access has its clock
  always_ff @(posedge clock) begin
    assert (!read_enable || read_clock_enable || test_enable)
    else $error("regfile_32x46 %m: read without a read clock edge");
    assert (!write_enable || write_clock_enable || test_enable)
    else $error("regfile_32x46 %m: write without a write clock edge");
  end

endmodule
