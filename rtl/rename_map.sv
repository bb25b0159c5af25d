// Map table and retirement map for x1 to x31, as x0 has no physical register. Dispatch writes the map table in D2
// and retire writes the retirement map, the younger of two writes to one register winning. A flush copies the
// retirement map into the map table. After reset xN maps to physical register N-1.
module rename_map
  import wattrelos_pkg::*;
#(
  parameter int READ_PORTS = 6
) (
  input logic clock,
  input logic reset,
  input logic flush,
  input logic [READ_PORTS-1:0][4:0] read_register,
  output logic [READ_PORTS-1:0][TAG_BITS-1:0] read_tag,
  input logic [1:0] write_valid,
  input logic [1:0][4:0] write_register,
  input logic [1:0][TAG_BITS-1:0] write_tag,
  input logic [1:0] retire_valid,
  input logic [1:0][4:0] retire_register,
  input logic [1:0][TAG_BITS-1:0] retire_tag
);

  logic [TAG_BITS-1:0] map_table [1:ARCH_REGS-1];
  logic [TAG_BITS-1:0] retirement_map [1:ARCH_REGS-1];

  always_ff @(posedge clock) begin
    for (int register = 1; register < ARCH_REGS; register++) begin
      if (reset) begin
        map_table[register] <= TAG_BITS'(register - 1);
      end else if (flush) begin
        map_table[register] <= retirement_map[register];
      end else if (write_valid[1] & (write_register[1] == 5'(register))) begin
        map_table[register] <= write_tag[1];
      end else if (write_valid[0] & (write_register[0] == 5'(register))) begin
        map_table[register] <= write_tag[0];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int register = 1; register < ARCH_REGS; register++) begin
      if (reset) begin
        retirement_map[register] <= TAG_BITS'(register - 1);
      end else if (retire_valid[1] & (retire_register[1] == 5'(register))) begin
        retirement_map[register] <= retire_tag[1];
      end else if (retire_valid[0] & (retire_register[0] == 5'(register))) begin
        retirement_map[register] <= retire_tag[0];
      end
    end
  end

  // Reads by one-hot select, x0 reading as tag 0 unused
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_tag[port] = '0;
      for (int register = 1; register < ARCH_REGS; register++) begin
        read_tag[port] = read_tag[port] | (map_table[register] & {TAG_BITS{read_register[port] == 5'(register)}});
      end
    end
  end

endmodule
