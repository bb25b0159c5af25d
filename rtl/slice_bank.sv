// One slice-table bank of 64 entries. It arbitrates the two lookups and two training writes of the cycle that fall
// in this bank, and compares the word it read with the looked-up tag in the next cycle, next to the macro.
// The clearing sweep goes first. A write with the PC of a lookup here takes the bank and that lookup is reported
// as marked. Otherwise slot 0's lookup reads, then slot 1's, then the older write.
// The macro's clock runs only in a cycle with the sweep, a training write or a D1 lookup candidate in this bank.
// A read holds in the macro through later writes, so a lookup held in D2 keeps its word until the next lookup.
module slice_bank
  import wattrelos_pkg::*;
#(
  parameter logic [3:0] BANK = 4'd0
) (
  input logic clock,
  input logic scan_enable,
  input logic reset,
  input logic sweep_active,
  input logic [5:0] sweep_row,
  input logic lookup_request,
  input logic lookup_shift,
  input logic [1:0] lookup_candidate,
  input logic [1:0] lookup_valid,
  input logic [1:0][29:0] lookup_pc,
  input logic [1:0] write_valid,
  input logic [1:0][29:0] write_pc,
  input logic [1:0][1:0] same_pc,
  input logic [1:0][19:0] compare_tag,
  output logic [1:0] hit,
  output logic [1:0] forced,
  output logic [1:0] write_made,
  output logic [1:0] write_dropped
);

  // Requests for this bank
  logic [1:0] lookup_here;
  logic [1:0] candidate_here;
  logic [1:0] write_here;
  logic lookup_any;
  logic [1:0] write_same;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_request
    assign lookup_here[slot] = lookup_valid[slot] & (lookup_pc[slot][3:0] == BANK);
    assign candidate_here[slot] = lookup_candidate[slot] & (lookup_pc[slot][3:0] == BANK);
    assign write_here[slot] = write_valid[slot] & (write_pc[slot][3:0] == BANK);
  end

  assign lookup_any = |lookup_here;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      write_same[slot] = |(lookup_here & same_pc[slot]);
    end
  end

  // Arbitration, both ways. D1's advance depends on the marks that D2 reads from the banks, so it arrives late, and
  // it only selects between the outcome with the pair's lookups and the outcome without them.
  logic [1:0] made_with_lookups;
  logic [1:0] made_without_lookups;
  logic [1:0] lookup_read;

  assign made_with_lookups[0] = write_here[0] & (~lookup_any | write_same[0]);
  assign made_with_lookups[1] = write_here[1] & ~made_with_lookups[0] & (~lookup_any | write_same[1]);
  assign made_without_lookups[0] = write_here[0];
  assign made_without_lookups[1] = write_here[1] & ~write_here[0];
  assign write_made = lookup_request ? made_with_lookups : made_without_lookups;
  assign write_dropped = write_here & ~write_made;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      forced[slot] = lookup_here[slot] & ((made_with_lookups[0] & same_pc[0][slot]) | (made_with_lookups[1] & same_pc[1][slot]));
    end
  end

  assign lookup_read[0] = lookup_here[0] & ~(|made_with_lookups);
  assign lookup_read[1] = lookup_here[1] & ~(|made_with_lookups) & ~lookup_here[0];

  // Macro pins
  logic chip_enable;
  logic write_enable;
  logic [5:0] address;
  logic [5:0] address_with_lookups;
  logic [5:0] address_without_lookups;
  logic [27:0] write_data;
  // Bits 27 to 21 of a word are always zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [29:4] written_pc;
  logic [29:4] written_pc_with_lookups;
  logic [29:4] written_pc_without_lookups;

  assign written_pc_with_lookups = made_with_lookups[0] ? write_pc[0][29:4] : write_pc[1][29:4];
  assign written_pc_without_lookups = write_here[0] ? write_pc[0][29:4] : write_pc[1][29:4];
  assign written_pc = lookup_request ? written_pc_with_lookups : written_pc_without_lookups;
  assign chip_enable = sweep_active | (|write_here) | (lookup_request & lookup_any);
  assign write_enable = sweep_active | (lookup_request ? (|made_with_lookups) : (|write_here));

  always_comb begin
    if (sweep_active) begin
      address_with_lookups = sweep_row;
    end else if (|made_with_lookups) begin
      address_with_lookups = written_pc_with_lookups[9:4];
    end else if (lookup_here[0]) begin
      address_with_lookups = lookup_pc[0][9:4];
    end else begin
      address_with_lookups = lookup_pc[1][9:4];
    end
  end

  assign address_without_lookups = sweep_active ? sweep_row : written_pc_without_lookups[9:4];
  assign address = lookup_request ? address_with_lookups : address_without_lookups;

  // Clock enable. It is taken from the same flops as the chip enable, without D1's advance and the arbitration,
  // so it is set in every cycle of an access and in a few cycles without one.
  logic clock_enable;

  assign clock_enable = sweep_active | (|write_here) | (|candidate_here);

  // Word: valid bit, tag PC[31:12], seven zero bits
  assign write_data = sweep_active ? 28'd0 : {7'd0, written_pc[29:10], 1'b1};

  sram_64x28 macro (
    .clock(clock),
    .clock_enable(clock_enable),
    .test_enable(scan_enable),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Compare in D2. The reset keeps the marks known before the first lookup, since D1's advance depends on them.
  logic [1:0] served;

  always_ff @(posedge clock) begin
    if (reset) begin
      served <= '0;
    end else if (lookup_request) begin
      served <= lookup_read;
    end else if (lookup_shift) begin
      served <= {1'b0, served[1]};
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      hit[slot] = served[slot] & read_data[0] & (read_data[20:1] == compare_tag[slot]);
    end
  end

endmodule
