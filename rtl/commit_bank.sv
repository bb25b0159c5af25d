// One commit-buffer bank: half of the static fields of 32 even or 32 odd entries. Each clock pin runs only in a
// cycle of its access.
module commit_bank (
  input logic clock,
  input logic scan_enable,
  input logic read_enable,
  input logic [4:0] read_address,
  output logic [45:0] read_data,
  input logic write_enable,
  input logic [4:0] write_address,
  input logic [45:0] write_data
);

  regfile_32x46 macro (
    .clock(clock),
    .test_enable(scan_enable),
    .read_clock_enable(read_enable),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_clock_enable(write_enable),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

endmodule
