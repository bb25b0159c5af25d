// PC-indexed slice table of 1,024 entries in 16 banks, with the bank from PC[5:2], the row from PC[11:6] and the
// tag PC[31:12]. D1 sends up to two lookups and D2 reads the marks, while training writes from D2 are registered and
// meet the next cycle's lookups in the banks, each of which grants itself in the documented order. When slot 0 leaves
// D2 alone, slot 1's mark moves to slot 0. After reset and on request a sweep writes every row invalid in 64 cycles,
// while lookups miss and training is dropped uncounted.
module slice_table
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic scan_enable,
  input logic reset,
  input logic sweep_request,
  output logic sweep_busy,
  input logic lookup_present,
  input logic lookup_request,
  input logic lookup_shift,
  input logic [1:0] lookup_valid,
  input logic [1:0][29:0] lookup_pc,
  input logic [1:0][19:0] compare_tag,
  output logic [1:0] mark,
  input logic [1:0] train_valid,
  input logic [1:0][29:0] train_pc,
  output logic [1:0] written_count,
  output logic [1:0] dropped_count
);

  localparam int BANKS = 16;

  // Clearing sweep
  logic sweep_active;
  logic [5:0] sweep_row;

  always_ff @(posedge clock) begin
    if (reset | sweep_request) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // Training writes, one cycle after D2
  logic [1:0] write_valid_q;
  logic [1:0][29:0] write_pc_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= train_valid;
    end
  end

  always_ff @(posedge clock) begin
    write_pc_q <= train_pc;
  end

  // Requests as the banks see them. A candidate is a lookup of the pair that D1 holds, whether or not it advances.
  logic [1:0] lookup_candidate;
  logic [1:0] lookup_active;
  logic [1:0] write_active;
  logic [1:0][1:0] same_pc;

  assign lookup_candidate = lookup_valid & {2{lookup_present}};
  // A lookup reaches its bank only when the pair advances, which each bank applies last
  assign lookup_active = lookup_valid & {2{~sweep_active}};
  assign write_active = write_valid_q & {2{~sweep_active}};

  for (genvar write = 0; write < 2; write++) begin : gen_same_write
    for (genvar slot = 0; slot < 2; slot++) begin : gen_same_slot
      assign same_pc[write][slot] = (write_pc_q[write] == lookup_pc[slot]);
    end
  end

  // Banks
  logic [BANKS-1:0][1:0] bank_hit;
  logic [BANKS-1:0][1:0] bank_forced;
  logic [BANKS-1:0][1:0] bank_written;
  logic [BANKS-1:0][1:0] bank_dropped;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    slice_bank #(
      .BANK(4'(bank))
    ) bank_instance (
      .clock(clock),
      .scan_enable(scan_enable),
      .reset(reset),
      .sweep_active(sweep_active),
      .sweep_row(sweep_row),
      .lookup_request(lookup_request),
      .lookup_shift(lookup_shift),
      .lookup_candidate(lookup_candidate),
      .lookup_valid(lookup_active),
      .lookup_pc(lookup_pc),
      .write_valid(write_active),
      .write_pc(write_pc_q),
      .same_pc(same_pc),
      .compare_tag(compare_tag),
      .hit(bank_hit[bank]),
      .forced(bank_forced[bank]),
      .write_made(bank_written[bank]),
      .write_dropped(bank_dropped[bank])
    );
  end

  // Marks in D2
  logic [1:0] forced_q;
  logic [1:0] any_hit;
  logic [1:0] any_forced;
  logic [1:0] any_written;
  logic [1:0] any_dropped;

  always_comb begin
    any_hit = '0;
    any_forced = '0;
    any_written = '0;
    any_dropped = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any_hit = any_hit | bank_hit[bank];
      any_forced = any_forced | bank_forced[bank];
      any_written = any_written | bank_written[bank];
      any_dropped = any_dropped | bank_dropped[bank];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      forced_q <= '0;
    end else if (lookup_request) begin
      forced_q <= any_forced;
    end else if (lookup_shift) begin
      forced_q <= {1'b0, forced_q[1]};
    end
  end

  assign mark = forced_q | any_hit;

  // Training events
  always_ff @(posedge clock) begin
    if (reset) begin
      written_count <= '0;
      dropped_count <= '0;
    end else begin
      written_count <= {1'b0, any_written[0]} + {1'b0, any_written[1]};
      dropped_count <= {1'b0, any_dropped[0]} + {1'b0, any_dropped[1]};
    end
  end

endmodule
