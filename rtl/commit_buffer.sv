// 64-entry in-order commit buffer. The static fields sit in four 32x46 banks, even entries in banks 0 and 1 and odd
// entries in banks 2 and 3, so dispatch writes and retire reads one even and one odd entry a cycle. Each parity's
// bank output holds the oldest unretired entry of that parity. It is read again in the cycle that entry retires,
// and never in the cycle the entry is written. Completion, fault and mispredict flags live in flip-flops, and one
// register keeps the cause and value of the oldest fault found after dispatch. Faults and mispredicts from X are
// registered before they set their flags, and the head reads them from those registers in the cycle between.
module commit_buffer
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic scan_enable,
  input logic reset,
  input logic flush,
  output logic [SEQUENCE_BITS-1:0] tail,
  output logic room_for_one,
  output logic room_for_two,
  input logic [1:0] write_valid,
  input commit_entry_t [1:0] write_entry,
  input logic [1:0] write_complete,
  input logic [1:0] write_store,
  input completion_t [3:0] completion,
  input completion_t store_data_completion,
  input completion_t [1:0] mispredict,
  input fault_t [2:0] fault_report,
  input logic [1:0] retire,
  output logic [1:0] entry_valid,
  output commit_entry_t [1:0] entry,
  output logic [1:0] entry_complete,
  output logic [1:0] entry_fault,
  output logic [1:0] entry_mispredict,
  output logic [3:0] fault_cause,
  output logic [31:0] fault_value
);

  localparam int ENTRIES = COMMIT_ENTRIES;
  localparam int BANK_BITS = 46;

  logic [SEQUENCE_BITS-1:0] head;
  logic [SEQUENCE_BITS-1:0] occupancy;
  logic [1:0] write_count;
  logic [1:0] retire_count;

  assign write_count = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
  assign retire_count = {1'b0, retire[0]} + {1'b0, retire[1]};
  assign room_for_one = (occupancy <= SEQUENCE_BITS'(ENTRIES - 1));
  assign room_for_two = (occupancy <= SEQUENCE_BITS'(ENTRIES - 2));

  // Occupancy is counted, not subtracted, to keep the room checks short
  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end else if (flush) begin
      tail <= head;
      occupancy <= '0;
    end else begin
      head <= head + SEQUENCE_BITS'(retire_count);
      tail <= tail + SEQUENCE_BITS'(write_count);
      occupancy <= occupancy + SEQUENCE_BITS'(write_count) - SEQUENCE_BITS'(retire_count);
    end
  end

  // Faults are registered once, off the execute paths, and reach the flags and the oldest-fault register a cycle later
  fault_t [2:0] fault;
  fault_t [2:0] fault_q;
  logic [2:0] fault_valid;

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      fault_valid <= '0;
    end else begin
      fault_valid <= {fault_report[2].valid, fault_report[1].valid, fault_report[0].valid};
    end
  end

  always_ff @(posedge clock) begin
    fault_q <= fault_report;
  end

  for (genvar source = 0; source < 3; source++) begin : gen_fault
    assign fault[source] = {fault_valid[source], fault_q[source].index, fault_q[source].cause, fault_q[source].value};
  end

  // Mispredict marks, registered like the faults
  completion_t [1:0] mispredict_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      mispredict_q[0].valid <= 1'b0;
      mispredict_q[1].valid <= 1'b0;
    end else begin
      mispredict_q[0].valid <= mispredict[0].valid;
      mispredict_q[1].valid <= mispredict[1].valid;
    end
  end

  always_ff @(posedge clock) begin
    mispredict_q[0].index <= mispredict[0].index;
    mispredict_q[1].index <= mispredict[1].index;
  end

  // Flags
  logic [ENTRIES-1:0] complete_address;
  logic [ENTRIES-1:0] complete_data;
  logic [ENTRIES-1:0] faulted;
  logic [ENTRIES-1:0] mispredicted;
  logic [INDEX_BITS-1:0] tail_plus_one;

  assign tail_plus_one = tail[INDEX_BITS-1:0] + 1'b1;

  always_ff @(posedge clock) begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic [1:0] written;
      logic done;
      logic data_done;
      logic faults;
      logic mispredicts;

      written[0] = write_valid[0] & (tail[INDEX_BITS-1:0] == INDEX_BITS'(index));
      written[1] = write_valid[1] & (tail_plus_one == INDEX_BITS'(index));
      done = 1'b0;
      for (int source = 0; source < 4; source++) begin
        done = done | (completion[source].valid & (completion[source].index == INDEX_BITS'(index)));
      end
      data_done = store_data_completion.valid & (store_data_completion.index == INDEX_BITS'(index));
      faults = 1'b0;
      for (int source = 0; source < 3; source++) begin
        faults = faults | (fault[source].valid & (fault[source].index == INDEX_BITS'(index)));
      end
      mispredicts = (mispredict_q[0].valid & (mispredict_q[0].index == INDEX_BITS'(index))) | (mispredict_q[1].valid & (mispredict_q[1].index == INDEX_BITS'(index)));

      if (|written) begin
        complete_address[index] <= written[1] ? write_complete[1] : write_complete[0];
        complete_data[index] <= written[1] ? ~write_store[1] : ~write_store[0];
        faulted[index] <= 1'b0;
        mispredicted[index] <= 1'b0;
      end else begin
        complete_address[index] <= complete_address[index] | done;
        complete_data[index] <= complete_data[index] | data_done;
        faulted[index] <= faulted[index] | faults;
        mispredicted[index] <= mispredicted[index] | mispredicts;
      end
    end
  end

  // Oldest fault by distance from the head, all pairs compared at once
  fault_t oldest;
  fault_t oldest_next;
  fault_t [3:0] contender;
  logic [3:0][INDEX_BITS-1:0] distance;
  logic [3:0] wins;

  assign contender = {oldest, fault};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      distance[k] = contender[k].index - head[INDEX_BITS-1:0];
    end
    for (int k = 0; k < 4; k++) begin
      wins[k] = contender[k].valid;
      for (int other = 0; other < 4; other++) begin
        if (other < k) begin
          wins[k] = wins[k] & (~contender[other].valid | (distance[k] < distance[other]));
        end else if (other > k) begin
          wins[k] = wins[k] & (~contender[other].valid | (distance[k] <= distance[other]));
        end
      end
    end
    oldest_next = '0;
    for (int k = 0; k < 4; k++) begin
      oldest_next = oldest_next | (contender[k] & {$bits(fault_t){wins[k]}});
    end
  end

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      oldest.valid <= 1'b0;
    end else begin
      oldest.valid <= oldest_next.valid;
    end
  end

  always_ff @(posedge clock) begin
    oldest.index <= oldest_next.index;
    oldest.cause <= oldest_next.cause;
    oldest.value <= oldest_next.value;
  end

  assign fault_cause = oldest.cause;
  assign fault_value = oldest.value;

  // Banks
  logic [1:0][2*BANK_BITS-1:0] write_word;
  logic [1:0][4:0] write_row;
  logic [1:0] parity_write;

  for (genvar parity = 0; parity < 2; parity++) begin : gen_write
    logic from_slot1;

    assign from_slot1 = (tail[0] != 1'(parity));
    assign parity_write[parity] = from_slot1 ? write_valid[1] : write_valid[0];
    assign write_word[parity] = {{(2 * BANK_BITS - $bits(commit_entry_t)){1'b0}}, from_slot1 ? write_entry[1] : write_entry[0]};
    assign write_row[parity] = from_slot1 ? tail_plus_one[INDEX_BITS-1:1] : tail[INDEX_BITS-1:1];
  end

  // Each parity's output holds its oldest unretired entry
  logic [1:0] held_valid;
  logic [1:0][2*BANK_BITS-1:0] read_word;
  logic [1:0] read_enable;
  logic [1:0][4:0] read_row;
  logic [1:0] parity_retired;
  logic [1:0] written_now;
  logic [1:0] written_after;

  for (genvar parity = 0; parity < 2; parity++) begin : gen_read
    logic [SEQUENCE_BITS-1:0] position;
    logic [SEQUENCE_BITS-1:0] after;
    logic position_valid;

    assign after = position + SEQUENCE_BITS'(2);
    assign parity_retired[parity] = (retire[0] & (head[0] == 1'(parity))) | (retire[1] & (head[0] != 1'(parity)));
    assign written_now[parity] = (position - head) < occupancy;
    assign written_after[parity] = (after - head) < occupancy;
    assign read_enable[parity] = parity_retired[parity] ? written_after[parity] : (~position_valid & written_now[parity]);
    assign read_row[parity] = parity_retired[parity] ? after[INDEX_BITS-1:1] : position[INDEX_BITS-1:1];

    always_ff @(posedge clock) begin
      if (reset) begin
        position <= SEQUENCE_BITS'(parity);
        position_valid <= 1'b0;
      end else begin
        if (parity_retired[parity]) begin
          position <= after;
        end
        position_valid <= ~flush & (read_enable[parity] | (position_valid & ~parity_retired[parity]));
      end
    end

    assign held_valid[parity] = position_valid;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    commit_bank bank_instance (
      .clock(clock),
      .scan_enable(scan_enable),
      .read_enable(read_enable[bank / 2]),
      .read_address(read_row[bank / 2]),
      .read_data(read_word[bank / 2][(bank % 2) * BANK_BITS +: BANK_BITS]),
      .write_enable(parity_write[bank / 2]),
      .write_address(write_row[bank / 2]),
      .write_data(write_word[bank / 2][(bank % 2) * BANK_BITS +: BANK_BITS])
    );
  end

  // Flags of the head and the entry behind it
  logic head_parity;
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] second_select;
  logic [ENTRIES-1:0] complete;
  logic [1:0][INDEX_BITS-1:0] slot_index;
  logic [1:0] mispredict_now_at;
  logic [1:0] alu_fault_now_at;

  assign head_parity = head[0];
  assign entry_valid[0] = held_valid[head_parity];
  assign entry_valid[1] = held_valid[~head_parity];
  assign entry[0] = head_parity ? read_word[1][$bits(commit_entry_t)-1:0] : read_word[0][$bits(commit_entry_t)-1:0];
  assign entry[1] = head_parity ? read_word[0][$bits(commit_entry_t)-1:0] : read_word[1][$bits(commit_entry_t)-1:0];
  assign complete = complete_address & complete_data;

  // Registered marks and ALU faults that hit the two head entries in the cycle before their flags are set. A branch
  // that faults is marked complete in X, so its completion is held back here until its fault flag is set.
  assign slot_index[0] = head[INDEX_BITS-1:0];
  assign slot_index[1] = head[INDEX_BITS-1:0] + 1'b1;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      mispredict_now_at[slot] = (mispredict_q[0].valid & (mispredict_q[0].index == slot_index[slot]))
                              | (mispredict_q[1].valid & (mispredict_q[1].index == slot_index[slot]));
      alu_fault_now_at[slot] = (fault[0].valid & (fault[0].index == slot_index[slot]))
                             | (fault[1].valid & (fault[1].index == slot_index[slot]));
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      head_select[index] = (head[INDEX_BITS-1:0] == INDEX_BITS'(index));
    end
  end

  assign second_select = {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
  assign entry_complete[0] = |(complete & head_select) & ~alu_fault_now_at[0];
  assign entry_complete[1] = |(complete & second_select) & ~alu_fault_now_at[1];
  assign entry_fault[0] = |(faulted & head_select);
  assign entry_fault[1] = |(faulted & second_select);
  assign entry_mispredict[0] = |(mispredicted & head_select) | mispredict_now_at[0];
  assign entry_mispredict[1] = |(mispredicted & second_select) | mispredict_now_at[1];

endmodule
