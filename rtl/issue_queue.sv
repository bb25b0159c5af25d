// In-order issue queue of 16 entries, written two a cycle at the tail and issued up to two a cycle from the head.
// The array is split by position parity into two banks of eight, so the two writes and any two consecutive reads
// fall in different banks. The head and the entry behind it are held in registers with their source-ready bits,
// refilled each edge, and the payload of an issued entry is read from the array in the following cycle. An entry's
// clock gate opens when a write may use its port, which dispatch knows before the marks, and a free entry clocked
// without a write only takes a word that nothing reads.
module issue_queue
  import wattrelos_pkg::*;
#(
  parameter int PAYLOAD_BITS = $bits(issue_payload_t)
) (
  input logic clock,
  input logic clear,
  input logic scan_enable,
  input logic [1:0] write_valid,
  input logic [1:0] write_possible,
  input issue_control_t [1:0] write_control,
  input logic [1:0][PAYLOAD_BITS-1:0] write_payload,
  input logic [1:0] write_ready1,
  input logic [1:0] write_ready2,
  input logic [1:0] pop,
  input logic [63:0] ready_vector,
  input wake_t wake,
  output logic [1:0] head_valid,
  output issue_control_t [1:0] head_control,
  output logic [1:0] head_ready,
  output logic room_for_one,
  output logic room_for_two,
  output logic [1:0][PAYLOAD_BITS-1:0] issued_payload
);

  localparam int ENTRIES = QUEUE_ENTRIES;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int ROWS = ENTRIES / 2;
  localparam int ROW_BITS = POINTER_BITS - 1;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS-1:0] previous_head;

  // Head registers
  logic [1:0] head_valid_q;
  issue_control_t [1:0] head_control_q;
  logic [1:0] head_ready1_q;
  logic [1:0] head_ready2_q;

  // Two banks by position parity, so each bank takes one of the two writes
  logic [ROW_BITS-1:0] tail_next_row;
  logic [1:0] bank_write_possible;
  logic [1:0][ROW_BITS-1:0] bank_write_row;
  issue_control_t [1:0] bank_write_control;
  logic [1:0][PAYLOAD_BITS-1:0] bank_write_payload;

  assign tail_next_row = tail[POINTER_BITS-1:1] + ROW_BITS'(tail[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic from_port1;

      from_port1 = (tail[0] != 1'(bank));
      bank_write_possible[bank] = from_port1 ? write_possible[1] : write_possible[0];
      bank_write_row[bank] = from_port1 ? tail_next_row : tail[POINTER_BITS-1:1];
      bank_write_control[bank] = from_port1 ? write_control[1] : write_control[0];
      bank_write_payload[bank] = from_port1 ? write_payload[1] : write_payload[0];
    end
  end

  // Entries, one clock gate each
  issue_control_t [1:0][ROWS-1:0] control_storage;
  logic [1:0][ROWS-1:0][PAYLOAD_BITS-1:0] payload_storage;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      logic write_here;
      logic entry_clock;
      issue_control_t stored_control;
      logic [PAYLOAD_BITS-1:0] stored_payload;

      assign write_here = bank_write_possible[bank] & (bank_write_row[bank] == ROW_BITS'(row));

      clock_gate entry_gate (
        .clock(clock),
        .enable(write_here),
        .test_enable(scan_enable),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored_control <= bank_write_control[bank];
        stored_payload <= bank_write_payload[bank];
      end

      assign control_storage[bank][row] = stored_control;
      assign payload_storage[bank][row] = stored_payload;
    end
  end

  // Reads of two consecutive positions, one from each bank, by one-hot row select
  function automatic issue_control_t read_control(input issue_control_t [ROWS-1:0] storage, input logic [ROW_BITS-1:0] row);
    issue_control_t value;
    value = '0;
    for (int r = 0; r < ROWS; r++) begin
      value = value | (storage[r] & {$bits(issue_control_t){row == ROW_BITS'(r)}});
    end
    return value;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] read_payload(input logic [ROWS-1:0][PAYLOAD_BITS-1:0] storage, input logic [ROW_BITS-1:0] row);
    logic [PAYLOAD_BITS-1:0] value;
    value = '0;
    for (int r = 0; r < ROWS; r++) begin
      value = value | (storage[r] & {PAYLOAD_BITS{row == ROW_BITS'(r)}});
    end
    return value;
  endfunction

  // Candidates for positions head+0 to head+3 after this cycle
  issue_control_t [3:0] candidate_control;
  logic [3:0] candidate_valid;
  logic [3:0] candidate_ready1;
  logic [3:0] candidate_ready2;
  logic [1:0] write_count;
  logic [POINTER_BITS:0] available;
  issue_control_t array_control2;
  issue_control_t array_control3;
  logic [ROW_BITS-1:0] row_plus_two;
  logic [ROW_BITS-1:0] row_plus_three;
  issue_control_t [1:0] bank_read_control;

  assign write_count = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
  assign available = count + {{(POINTER_BITS-1){1'b0}}, write_count};
  assign row_plus_two = head[POINTER_BITS-1:1] + 1'b1;
  assign row_plus_three = head[POINTER_BITS-1:1] + 1'b1 + ROW_BITS'(head[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_control[bank] = read_control(control_storage[bank], (head[0] == 1'(bank)) ? row_plus_two : row_plus_three);
    end
  end

  assign array_control2 = bank_read_control[head[0]];
  assign array_control3 = bank_read_control[~head[0]];

  // Ready bits of held entries, woken here; written entries arrive woken
  issue_control_t [3:0] held_control;
  logic [3:0] held_ready1;
  logic [3:0] held_ready2;

  assign held_control = {array_control3, array_control2, head_control_q[1], head_control_q[0]};

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (position < 2) begin
        held_ready1[position] = head_ready1_q[position];
        held_ready2[position] = head_ready2_q[position];
      end else begin
        held_ready1[position] = ~held_control[position].source1_valid | ready_of(ready_vector, held_control[position].source1);
        held_ready2[position] = ~held_control[position].source2_valid | ready_of(ready_vector, held_control[position].source2);
      end
      held_ready1[position] = held_ready1[position] | wake_match(held_control[position].source1, wake);
      held_ready2[position] = held_ready2[position] | wake_match(held_control[position].source2, wake);
    end
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      candidate_valid[position] = (available > (POINTER_BITS+1)'(position));
      if (count > (POINTER_BITS+1)'(position)) begin
        candidate_control[position] = held_control[position];
        candidate_ready1[position] = held_ready1[position];
        candidate_ready2[position] = held_ready2[position];
      end else if (count + 1'b1 == (POINTER_BITS+1)'(position)) begin
        candidate_control[position] = write_control[1];
        candidate_ready1[position] = write_ready1[1];
        candidate_ready2[position] = write_ready2[1];
      end else begin
        candidate_control[position] = write_control[0];
        candidate_ready1[position] = write_ready1[0];
        candidate_ready2[position] = write_ready2[0];
      end
    end
  end

  // Refill by the number issued
  logic [1:0] pop_count;

  assign pop_count = {1'b0, pop[0]} + {1'b0, pop[1]};

  always_ff @(posedge clock) begin
    if (clear) begin
      head_valid_q <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        head_valid_q[slot] <= candidate_valid[pop_count + 2'(slot)];
        head_control_q[slot] <= candidate_control[pop_count + 2'(slot)];
        head_ready1_q[slot] <= candidate_ready1[pop_count + 2'(slot)];
        head_ready2_q[slot] <= candidate_ready2[pop_count + 2'(slot)];
      end
      head <= head + {{(POINTER_BITS-2){1'b0}}, pop_count};
      tail <= tail + {{(POINTER_BITS-2){1'b0}}, write_count};
      count <= available - {{(POINTER_BITS-1){1'b0}}, pop_count};
    end
  end

  // Payload of what issued last cycle
  always_ff @(posedge clock) begin
    previous_head <= head;
  end

  logic [ROW_BITS-1:0] previous_next_row;
  logic [1:0][PAYLOAD_BITS-1:0] bank_read_payload;

  assign previous_next_row = previous_head[POINTER_BITS-1:1] + ROW_BITS'(previous_head[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_payload[bank] = read_payload(payload_storage[bank], (previous_head[0] == 1'(bank)) ? previous_head[POINTER_BITS-1:1] : previous_next_row);
    end
  end

  assign issued_payload[0] = bank_read_payload[previous_head[0]];
  assign issued_payload[1] = bank_read_payload[~previous_head[0]];

  assign head_valid = head_valid_q;
  assign head_control = head_control_q;
  assign head_ready = head_ready1_q & head_ready2_q;
  assign room_for_one = (count <= (POINTER_BITS+1)'(ENTRIES - 1));
  assign room_for_two = (count <= (POINTER_BITS+1)'(ENTRIES - 2));

  // Every write finds its gate open, and every open gate a free entry
  always_ff @(posedge clock) begin
    assert (clear || (write_valid & ~write_possible) == 2'b00)
    else $error("issue_queue %m: write without its clock gate");
    assert (clear || !write_possible[0] || room_for_one)
    else $error("issue_queue %m: gate opened on an occupied entry");
    assert (clear || !write_possible[1] || room_for_two)
    else $error("issue_queue %m: gate opened on an occupied entry");
  end

endmodule
