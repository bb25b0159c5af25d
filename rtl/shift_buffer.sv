// In-order buffer whose oldest entry always sits in entry 0, so the head is a flip-flop.
// A pop shifts every entry down by one and a push fills the first free entry after the shift.
// The room output is registered: it is high when at most DEPTH-1 entries remain after this cycle and hold_off is low.
module shift_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input logic clock,
  input logic clear,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  input logic hold_off,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic room
);

  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [WIDTH-1:0] shifted_data [DEPTH];
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] push_here;

  // Shift on pop
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shifted_valid[i] = entry_valid[i] & ~pop;
        shifted_data[i] = entry_data[i];
      end else begin
        shifted_valid[i] = pop ? entry_valid[i + 1] : entry_valid[i];
        shifted_data[i] = pop ? entry_data[i + 1] : entry_data[i];
      end
    end
  end

  // Push into the first free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = push & ~shifted_valid[i];
      end else begin
        push_here[i] = push & ~shifted_valid[i] & shifted_valid[i - 1];
      end
      next_valid[i] = shifted_valid[i] | push_here[i];
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      entry_valid <= '0;
      room <= 1'b1;
    end else begin
      entry_valid <= next_valid;
      room <= ~next_valid[DEPTH - 1] & ~hold_off;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_data[i] <= push_here[i] ? push_data : shifted_data[i];
    end
  end

  // Occupancy
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {{($clog2(DEPTH+1)-1){1'b0}}, entry_valid[i]};
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];

endmodule
