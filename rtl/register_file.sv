// Physical register file in flip-flops, one clock gate per row, four read and three write ports.
// Ports 0 and 1 are the ALU result registers and port 2 is the load and MDU result register. A read of a row that
// an ALU port writes in the same cycle returns the new value. Port 2 needs no such path, because its tag is
// broadcast one cycle before its write, so no reader reaches R before the row holds the value.
module register_file
  import wattrelos_pkg::*;
#(
  parameter int PHYS_REGS = 48
) (
  input logic clock,
  input logic scan_enable,
  input logic [2:0] write_valid,
  input logic [2:0][TAG_BITS-1:0] write_tag,
  input logic [2:0][31:0] write_data,
  input logic [3:0][TAG_BITS-1:0] read_tag,
  output logic [3:0][31:0] read_data
);

  logic [PHYS_REGS-1:0][31:0] rows;

  // Rows
  for (genvar row = 0; row < PHYS_REGS; row++) begin : gen_row
    logic [2:0] hit;
    logic row_clock;
    logic [31:0] value;

    for (genvar port = 0; port < 3; port++) begin : gen_hit
      assign hit[port] = write_valid[port] & (write_tag[port] == TAG_BITS'(row));
    end

    clock_gate row_gate (
      .clock(clock),
      .enable(|hit),
      .test_enable(scan_enable),
      .gated_clock(row_clock)
    );

    // At most one port writes a row, so the write data is an AND-OR of the three ports
    always_ff @(posedge row_clock) begin
      value <= (write_data[0] & {32{hit[0]}}) | (write_data[1] & {32{hit[1]}}) | (write_data[2] & {32{hit[2]}});
    end

    assign rows[row] = value;
  end

  // Reads: one-hot row select and an AND-OR tree, with write-through from the ALU ports
  logic [3:0][31:0] array_data;

  for (genvar port = 0; port < 4; port++) begin : gen_read
    logic [TAG_BITS-1:0] tag;
    logic [31:0] data;

    assign tag = read_tag[port];

    always_comb begin
      data = '0;
      for (int row = 0; row < PHYS_REGS; row++) begin
        data = data | (rows[row] & {32{tag == TAG_BITS'(row)}});
      end
    end

    assign array_data[port] = data;
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (write_valid[0] & (write_tag[0] == read_tag[port])) begin
        read_data[port] = write_data[0];
      end else if (write_valid[1] & (write_tag[1] == read_tag[port])) begin
        read_data[port] = write_data[1];
      end else begin
        read_data[port] = array_data[port];
      end
    end
  end

endmodule
