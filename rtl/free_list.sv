// Free list as a circular buffer of PHYS_REGS-31 tags. Dispatch allocates from the speculative head. Retirement
// happens in allocation order, so the entry at the retirement head always holds the retiring instruction's new tag,
// and retire overwrites it with the freed old tag and advances. A flush moves the speculative head back to the
// retirement head, which returns every register allocated by the flushed instructions.
module free_list
  import wattrelos_pkg::*;
#(
  parameter int PHYS_REGS = 48
) (
  input logic clock,
  input logic reset,
  input logic flush,
  input logic [1:0] allocate_count,
  output logic [1:0][TAG_BITS-1:0] free_tag,
  output logic room_for_one,
  output logic room_for_two,
  input logic [1:0] retire_valid,
  input logic [1:0][TAG_BITS-1:0] retire_tag
);

  localparam int DEPTH = PHYS_REGS - (ARCH_REGS - 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [TAG_BITS-1:0] tags [DEPTH];
  logic [POINTER_BITS-1:0] allocate_head;
  logic [POINTER_BITS-1:0] retire_head;
  logic [POINTER_BITS:0] allocated;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_BITS-1){1'b0}}, step};
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - DEPTH[POINTER_BITS:0];
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // Retired old tags, packed
  logic [1:0] push;
  logic [1:0][TAG_BITS-1:0] push_tag;
  logic [1:0] push_count;
  logic [POINTER_BITS-1:0] retire_next;

  assign push[0] = retire_valid[0] | retire_valid[1];
  assign push[1] = retire_valid[0] & retire_valid[1];
  assign push_tag[0] = retire_valid[0] ? retire_tag[0] : retire_tag[1];
  assign push_tag[1] = retire_tag[1];
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign retire_next = advance(retire_head, 2'd1);

  // Wrapped steps from the registers, selected by the late counts
  logic [POINTER_BITS-1:0] retire_step2;
  logic [POINTER_BITS-1:0] allocate_step1;
  logic [POINTER_BITS-1:0] allocate_step2;

  assign retire_step2 = advance(retire_head, 2'd2);
  assign allocate_step1 = advance(allocate_head, 2'd1);
  assign allocate_step2 = advance(allocate_head, 2'd2);

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (reset) begin
        tags[entry] <= TAG_BITS'(ARCH_REGS - 1 + entry);
      end else if (push[1] & (retire_next == POINTER_BITS'(entry))) begin
        tags[entry] <= push_tag[1];
      end else if (push[0] & (retire_head == POINTER_BITS'(entry))) begin
        tags[entry] <= push_tag[0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      allocate_head <= '0;
      retire_head <= '0;
      allocated <= '0;
    end else if (flush) begin
      allocate_head <= retire_head;
      allocated <= '0;
    end else begin
      allocate_head <= (allocate_count == 2'd2) ? allocate_step2 : ((allocate_count == 2'd1) ? allocate_step1 : allocate_head);
      retire_head <= (push_count == 2'd2) ? retire_step2 : ((push_count == 2'd1) ? retire_next : retire_head);
      allocated <= allocated + {{(POINTER_BITS-1){1'b0}}, allocate_count} - {{(POINTER_BITS-1){1'b0}}, push_count};
    end
  end

  assign free_tag[0] = tags[allocate_head];
  assign free_tag[1] = tags[allocate_step1];
  assign room_for_one = (allocated <= (POINTER_BITS+1)'(DEPTH - 1));
  assign room_for_two = (allocated <= (POINTER_BITS+1)'(DEPTH - 2));

endmodule
