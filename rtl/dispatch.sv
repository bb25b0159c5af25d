// Dispatch in three stages, from a two-entry skid buffer on the front-end port whose head is the D1 register.
// D1 looks the pair up in the slice table and reads the map, producer table and scoreboard, with the writes of the
// pair in D2 forwarded. D2 reads the marks, renames, steers each instruction to the main or bypass queue, writes the
// queues and the commit buffer, and picks up to two producers to train. D2 holds an instruction only while a queue
// that it writes, the commit buffer or the free list lacks its entry. When only slot 1 lacks room, slot 0 leaves alone
// and slot 1 moves into slot 0's place, with its mark, while the pair in D1 waits.
module dispatch
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic scan_enable,
  input logic reset,
  input logic flush,
  input logic [1:0] front_end_valid,
  input logic [1:0][31:0] front_end_pc,
  input uop_t [1:0] front_end_uop,
  output logic front_end_ready,
  input logic front_end_block,
  input logic steer_enable,
  input logic train_enable,
  input logic sweep_request,
  output logic sweep_busy,
  output logic [5:0][4:0] map_read_register,
  input logic [5:0][TAG_BITS-1:0] map_read_tag,
  output logic [1:0] rename_valid,
  output logic [1:0][4:0] rename_register,
  output logic [1:0][TAG_BITS-1:0] rename_tag,
  input logic [1:0][TAG_BITS-1:0] free_tag,
  input logic free_room_for_one,
  input logic free_room_for_two,
  output logic [1:0] allocate_count,
  input logic [63:0] ready_vector,
  input wake_t wake,
  input logic main_room_for_one,
  input logic main_room_for_two,
  output logic [1:0] main_write_valid,
  output logic [1:0] main_write_possible,
  output issue_control_t [1:0] main_write_control,
  output logic [1:0][$bits(issue_payload_t)-1:0] main_write_payload,
  output logic [1:0] main_write_ready1,
  output logic [1:0] main_write_ready2,
  input logic bypass_room_for_one,
  input logic bypass_room_for_two,
  output logic [1:0] bypass_write_valid,
  output logic [1:0] bypass_write_possible,
  output issue_control_t [1:0] bypass_write_control,
  output logic [1:0][$bits(issue_payload_t)-PREDICTION_BITS-1:0] bypass_write_payload,
  output logic [1:0] bypass_write_ready1,
  output logic [1:0] bypass_write_ready2,
  input logic commit_room_for_one,
  input logic commit_room_for_two,
  input logic [SEQUENCE_BITS-1:0] commit_tail,
  output logic [1:0] commit_write_valid,
  output commit_entry_t [1:0] commit_write_entry,
  output logic [1:0] commit_write_complete,
  output logic [1:0] commit_write_store,
  output logic [1:0] bypass_count,
  output logic [1:0] training_written,
  output logic [1:0] training_dropped
);

  // One instruction as it moves from D1 to D2
  typedef struct packed {
    logic valid;
    logic [29:0] pc;
    logic [2:0] unit;
    logic [3:0] function_code;
    logic trap;
    logic [2:0] kind;
    logic [4:0] rd;
    logic writes;
    logic uses1;
    logic [TAG_BITS-1:0] tag1;
    logic ready1;
    logic uses2;
    logic [TAG_BITS-1:0] tag2;
    logic ready2;
    logic [TAG_BITS-1:0] old_tag;
    logic immediate_valid;
    logic pc_relative;
    logic [31:0] immediate;
    logic predicted_taken;
    logic target_match;
    logic [31:0] predicted_target;
    logic producer1_valid;
    logic producer1_mark;
    logic [29:0] producer1_pc;
    logic producer2_valid;
    logic producer2_mark;
    logic [29:0] producer2_pc;
  } slot_t;

  // Slot 1 sources that slot 0 writes, resolved in D2
  typedef struct packed {
    logic source1;
    logic source2;
    logic old;
  } inside_pair_t;

  // D0: skid buffer, whose head is the D1 register
  localparam int PAIR_BITS = 1 + 2 * 32 + 2 * UOP_BITS;

  logic skid_valid;
  logic [PAIR_BITS-1:0] skid_data;
  logic skid_room;
  logic d1_advance;
  logic d1_slot1_valid;
  logic [1:0][31:0] d1_pc;
  uop_t [1:0] d1_uop;

  // The count output is not needed here
  // verilator lint_off PINCONNECTEMPTY
  shift_buffer #(
    .WIDTH(PAIR_BITS),
    .DEPTH(2)
  ) skid (
    .clock(clock),
    .clear(reset | flush),
    .push(front_end_valid[0] & front_end_ready),
    .push_data({front_end_valid[1], front_end_pc, front_end_uop}),
    .pop(d1_advance),
    .hold_off(front_end_block),
    .head_valid(skid_valid),
    .head_data(skid_data),
    .count(),
    .room(skid_room)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign front_end_ready = skid_room & ~reset;
  assign {d1_slot1_valid, d1_pc, d1_uop} = skid_data;

  // D2 registers
  logic d2_valid;
  slot_t [1:0] d2;
  inside_pair_t d2_inside;
  logic d2_stall;
  logic d2_advance;
  logic d2_shift;
  logic [1:0] d2_leave;
  logic [1:0] d2_writes;
  logic [1:0] d2_mark;
  logic [1:0][TAG_BITS-1:0] new_tag;

  // a + b equals expected when every bit matches with the carry that expected implies from the bit below, so the
  // compare needs no carry chain
  function automatic logic sum_matches(input logic [31:0] a, input logic [31:0] b, input logic [31:0] expected);
    logic [31:0] carry;
    carry[0] = 1'b0;
    carry[31:1] = (a[30:0] & b[30:0]) | ((a[30:0] | b[30:0]) & ~expected[30:0]);
    return (a ^ b ^ carry ^ expected) == 32'd0;
  endfunction

  // D1 decode
  slot_t [1:0] d1;
  logic [1:0] d1_slot_valid;

  assign d1_slot_valid = {d1_slot1_valid, 1'b1};

  for (genvar slot = 0; slot < 2; slot++) begin : gen_decode
    logic trap;
    logic is_alu;
    logic is_branch;
    logic is_jump;
    logic is_conditional;
    logic [31:0] target;
    uop_t uop;
    slot_t decoded;

    always_comb begin
      uop = d1_uop[slot];
      trap = uop.fetch_fault | uop.illegal | (uop.unit == UNIT_SYSTEM);
      is_alu = (uop.unit == UNIT_ALU);
      is_branch = (uop.unit == UNIT_BRANCH);
      is_jump = is_branch & ((uop.function_code == BRANCH_JAL) | (uop.function_code == BRANCH_JALR));
      is_conditional = is_branch & ~is_jump;

      decoded = '0;
      decoded.valid = d1_slot_valid[slot];
      decoded.pc = d1_pc[slot][31:2];
      decoded.unit = uop.unit;
      decoded.function_code = uop.function_code;
      decoded.trap = trap;

      // Commit kind, fetch fault first
      if (uop.fetch_fault) begin
        decoded.kind = KIND_FETCH_FAULT;
      end else if (uop.illegal) begin
        decoded.kind = KIND_ILLEGAL;
      end else if (uop.unit == UNIT_SYSTEM) begin
        decoded.kind = (uop.function_code == SYSTEM_EBREAK) ? KIND_EBREAK : KIND_ECALL;
      end else if (uop.unit == UNIT_STORE) begin
        decoded.kind = KIND_STORE;
      end else if (uop.unit == UNIT_FENCE_I) begin
        decoded.kind = KIND_FENCE_I;
      end else begin
        decoded.kind = KIND_NORMAL;
      end

      // Register use
      decoded.rd = uop.rd;
      decoded.writes = ~trap & uop.rd_valid & (uop.rd != 5'd0)
                      & (is_alu | is_branch | (uop.unit == UNIT_LOAD) | (uop.unit == UNIT_MDU));
      decoded.uses1 = ~trap & uop.rs1_valid & (uop.rs1 != 5'd0)
                     & ((is_alu & ~uop.pc_relative) | (is_branch & (uop.function_code != BRANCH_JAL))
                        | (uop.unit == UNIT_LOAD) | (uop.unit == UNIT_STORE) | (uop.unit == UNIT_MDU));
      decoded.uses2 = ~trap & uop.rs2_valid & (uop.rs2 != 5'd0)
                     & ((is_alu & ~uop.immediate_valid) | is_conditional | (uop.unit == UNIT_STORE) | (uop.unit == UNIT_MDU));

      // Operands as the pipes take them
      decoded.immediate_valid = (is_alu & uop.immediate_valid) | (is_branch & (uop.function_code == BRANCH_JALR));
      decoded.pc_relative = is_alu & uop.pc_relative;
      decoded.predicted_taken = uop.predicted_taken;
      decoded.predicted_target = uop.predicted_target;

      // Branch target other than JALR, taken from the PC here rather than after issue
      target = d1_pc[slot] + uop.immediate;
      decoded.target_match = sum_matches(d1_pc[slot], uop.immediate, uop.predicted_target);
      if ((uop.unit == UNIT_FENCE) | (uop.unit == UNIT_FENCE_I)) begin
        decoded.immediate = 32'd0;
      end else if (is_branch & (uop.function_code != BRANCH_JALR)) begin
        decoded.immediate = target;
      end else begin
        decoded.immediate = uop.immediate;
      end
    end

    assign d1[slot] = decoded;
  end

  // Map table reads
  assign map_read_register[0] = d1_uop[0].rs1;
  assign map_read_register[1] = d1_uop[0].rs2;
  assign map_read_register[2] = d1_uop[0].rd;
  assign map_read_register[3] = d1_uop[1].rs1;
  assign map_read_register[4] = d1_uop[1].rs2;
  assign map_read_register[5] = d1_uop[1].rd;

  // Producer table reads
  logic [3:0][4:0] producer_register;
  logic [3:0] producer_valid;
  logic [3:0] producer_mark;
  logic [3:0][29:0] producer_pc;

  assign producer_register[0] = d1_uop[0].rs1;
  assign producer_register[1] = d1_uop[0].rs2;
  assign producer_register[2] = d1_uop[1].rs1;
  assign producer_register[3] = d1_uop[1].rs2;

  // D1 reads with the D2 pair forwarded
  slot_t [1:0] d1_read;
  inside_pair_t d1_inside;

  function automatic logic [1:0] forward_from(input logic [4:0] register, input logic [1:0] writes, input slot_t [1:0] older);
    logic [1:0] hit;
    hit[1] = writes[1] & (older[1].rd == register);
    hit[0] = writes[0] & (older[0].rd == register) & ~hit[1];
    return hit;
  endfunction

  for (genvar slot = 0; slot < 2; slot++) begin : gen_read
    logic [1:0] hit1;
    logic [1:0] hit2;
    logic [1:0] hit_old;
    slot_t read_slot;

    assign hit1 = forward_from(d1_uop[slot].rs1, d2_writes, d2);
    assign hit2 = forward_from(d1_uop[slot].rs2, d2_writes, d2);
    assign hit_old = forward_from(d1_uop[slot].rd, d2_writes, d2);

    always_comb begin
      read_slot = d1[slot];

      // Sources
      read_slot.tag1 = hit1[1] ? new_tag[1] : (hit1[0] ? new_tag[0] : map_read_tag[3 * slot]);
      read_slot.tag2 = hit2[1] ? new_tag[1] : (hit2[0] ? new_tag[0] : map_read_tag[3 * slot + 1]);
      read_slot.old_tag = hit_old[1] ? new_tag[1] : (hit_old[0] ? new_tag[0] : map_read_tag[3 * slot + 2]);
      read_slot.ready1 = ~read_slot.uses1 | (~(|hit1) & (ready_of(ready_vector, read_slot.tag1) | wake_match(read_slot.tag1, wake)));
      read_slot.ready2 = ~read_slot.uses2 | (~(|hit2) & (ready_of(ready_vector, read_slot.tag2) | wake_match(read_slot.tag2, wake)));

      // Producers
      read_slot.producer1_valid = (|hit1) | producer_valid[2 * slot];
      read_slot.producer1_mark = hit1[1] ? d2_mark[1] : (hit1[0] ? d2_mark[0] : producer_mark[2 * slot]);
      read_slot.producer1_pc = hit1[1] ? d2[1].pc : (hit1[0] ? d2[0].pc : producer_pc[2 * slot]);
      read_slot.producer2_valid = (|hit2) | producer_valid[2 * slot + 1];
      read_slot.producer2_mark = hit2[1] ? d2_mark[1] : (hit2[0] ? d2_mark[0] : producer_mark[2 * slot + 1]);
      read_slot.producer2_pc = hit2[1] ? d2[1].pc : (hit2[0] ? d2[0].pc : producer_pc[2 * slot + 1]);
    end

    assign d1_read[slot] = read_slot;
  end

  // Dependences inside the pair
  assign d1_inside.source1 = d1[0].writes & (d1_uop[1].rs1 == d1[0].rd);
  assign d1_inside.source2 = d1[0].writes & (d1_uop[1].rs2 == d1[0].rd);
  assign d1_inside.old = d1[0].writes & (d1_uop[1].rd == d1[0].rd);

  // D1 to D2
  always_ff @(posedge clock) begin
    if (reset | flush) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= 1'b1;
    end else if (d2_advance) begin
      d2_valid <= 1'b0;
    end
  end

  slot_t [1:0] final_slot;
  slot_t shifted;

  always_ff @(posedge clock) begin
    if (d1_advance) begin
      d2 <= d1_read;
      d2_inside <= d1_inside;
    end else if (d2_shift) begin
      d2[0] <= shifted;
      d2[1].valid <= 1'b0;
      d2_inside <= '0;
    end else begin
      d2[0].ready1 <= d2[0].ready1 | wake_match(d2[0].tag1, wake);
      d2[0].ready2 <= d2[0].ready2 | wake_match(d2[0].tag2, wake);
      d2[1].ready1 <= d2[1].ready1 | wake_match(d2[1].tag1, wake);
      d2[1].ready2 <= d2[1].ready2 | wake_match(d2[1].tag2, wake);
    end
  end

  // D2: marks
  logic [1:0] lookup_mark;
  logic [1:0][19:0] compare_tag;

  assign compare_tag[0] = d2[0].pc[29:10];
  assign compare_tag[1] = d2[1].pc[29:10];
  assign d2_mark = lookup_mark;

  // D2: rename
  assign d2_writes[0] = d2_valid & d2[0].valid & d2[0].writes;
  assign d2_writes[1] = d2_valid & d2[1].valid & d2[1].writes;
  assign new_tag[0] = free_tag[0];
  assign new_tag[1] = d2_writes[0] ? free_tag[1] : free_tag[0];

  always_comb begin
    final_slot = d2;
    if (d2_inside.source1) begin
      final_slot[1].tag1 = new_tag[0];
      final_slot[1].ready1 = ~d2[1].uses1;
      final_slot[1].producer1_valid = 1'b1;
      final_slot[1].producer1_mark = d2_mark[0];
      final_slot[1].producer1_pc = d2[0].pc;
    end
    if (d2_inside.source2) begin
      final_slot[1].tag2 = new_tag[0];
      final_slot[1].ready2 = ~d2[1].uses2;
      final_slot[1].producer2_valid = 1'b1;
      final_slot[1].producer2_mark = d2_mark[0];
      final_slot[1].producer2_pc = d2[0].pc;
    end
    if (d2_inside.old) begin
      final_slot[1].old_tag = new_tag[0];
    end
  end

  // Slot 1 as it moves into slot 0's place, with the sources that slot 0 wrote
  always_comb begin
    shifted = final_slot[1];
    shifted.ready1 = final_slot[1].ready1 | wake_match(final_slot[1].tag1, wake);
    shifted.ready2 = final_slot[1].ready2 | wake_match(final_slot[1].tag2, wake);
  end

  assign rename_valid = d2_writes & d2_leave;
  assign rename_register[0] = d2[0].rd;
  assign rename_register[1] = d2[1].rd;
  assign rename_tag = new_tag;
  assign allocate_count = {1'b0, rename_valid[0]} + {1'b0, rename_valid[1]};

  // D2: steering and queue entries
  logic [1:0] fixed_main;
  logic [1:0] fixed_bypass;
  logic [1:0] movable;
  logic [1:0] steered;
  logic [1:0] bound_main;
  logic [1:0] bound_bypass;
  logic [1:0] may_main;
  logic [1:0] may_bypass;
  logic [1:0] to_main;
  logic [1:0] to_bypass;
  issue_control_t [1:0] main_control;
  issue_control_t [1:0] bypass_control;
  issue_payload_t [1:0] payload;
  logic [1:0] main_ready1;
  logic [1:0] main_ready2;
  logic [1:0] bypass_ready1;
  logic [1:0] bypass_ready2;
  logic [3:0] candidate_valid;
  logic [3:0][29:0] candidate_pc;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_steer
    slot_t entry;
    logic live;
    logic is_store;
    logic steerable;
    issue_control_t main_entry;
    issue_control_t bypass_entry;
    issue_payload_t entry_payload;

    assign entry = final_slot[slot];
    assign live = entry.valid & ~entry.trap;
    assign is_store = (entry.unit == UNIT_STORE);
    assign steerable = (entry.unit == UNIT_ALU) | (entry.unit == UNIT_MDU);
    assign steered[slot] = d2_mark[slot] & steer_enable;
    assign fixed_main[slot] = live & ((entry.unit == UNIT_BRANCH) | is_store);
    assign fixed_bypass[slot] = live & ~((entry.unit == UNIT_BRANCH) | steerable);
    assign movable[slot] = live & steerable;
    assign bound_main[slot] = fixed_main[slot] | (movable[slot] & ~steered[slot]);
    assign bound_bypass[slot] = fixed_bypass[slot] | (movable[slot] & steered[slot]);
    assign may_main[slot] = fixed_main[slot] | movable[slot];
    assign may_bypass[slot] = fixed_bypass[slot] | movable[slot];
    assign to_main[slot] = d2_leave[slot] & bound_main[slot];
    assign to_bypass[slot] = d2_leave[slot] & bound_bypass[slot];

    // Main queue: a store enters as its data half
    always_comb begin
      main_entry.sequence_number = commit_tail + SEQUENCE_BITS'(slot);
      main_entry.operation = is_store ? OP_STORE_DATA : entry.unit;
      main_entry.source1_valid = entry.uses1 & ~is_store;
      main_entry.source1 = entry.tag1;
      main_entry.source2_valid = entry.uses2;
      main_entry.source2 = entry.tag2;
      main_entry.destination_valid = entry.writes;
      main_entry.destination = new_tag[slot];
    end

    assign main_control[slot] = main_entry;
    assign main_ready1[slot] = entry.ready1 | is_store | wake_match(entry.tag1, wake);
    assign main_ready2[slot] = entry.ready2 | wake_match(entry.tag2, wake);

    // Bypass queue: a store enters as its address half
    always_comb begin
      bypass_entry = main_entry;
      bypass_entry.operation = entry.unit;
      bypass_entry.source1_valid = entry.uses1;
      bypass_entry.source2_valid = entry.uses2 & ~is_store;
    end

    assign bypass_control[slot] = bypass_entry;
    assign bypass_ready1[slot] = entry.ready1 | wake_match(entry.tag1, wake);
    assign bypass_ready2[slot] = entry.ready2 | is_store | wake_match(entry.tag2, wake);

    always_comb begin
      entry_payload.predicted_target = entry.predicted_target;
      entry_payload.predicted_taken = entry.predicted_taken;
      entry_payload.target_match = entry.target_match;
      entry_payload.pc = entry.pc;
      entry_payload.pc_relative = entry.pc_relative;
      entry_payload.immediate_valid = entry.immediate_valid;
      entry_payload.immediate = entry.immediate;
      entry_payload.function_code = entry.function_code;
    end

    assign payload[slot] = entry_payload;

    // Commit-buffer write
    commit_entry_t commit_entry;

    always_comb begin
      commit_entry.pc = entry.pc;
      commit_entry.kind = entry.kind;
      commit_entry.destination_valid = entry.writes;
      commit_entry.rd = entry.rd;
      commit_entry.new_tag = new_tag[slot];
      commit_entry.old_tag = entry.old_tag;
    end

    assign commit_write_valid[slot] = d2_leave[slot] & entry.valid;
    assign commit_write_entry[slot] = commit_entry;
    assign commit_write_complete[slot] = entry.trap;
    assign commit_write_store[slot] = is_store & ~entry.trap;

    // Training: the base of a load or store and every source of a marked instruction
    logic train_live;
    logic address_source;

    assign train_live = d2_leave[slot] & train_enable & entry.valid;
    assign address_source = (entry.unit == UNIT_LOAD) | is_store;
    assign candidate_valid[2 * slot] = train_live & entry.uses1 & (address_source | d2_mark[slot])
                                     & entry.producer1_valid & ~entry.producer1_mark;
    assign candidate_valid[2 * slot + 1] = train_live & entry.uses2 & d2_mark[slot] & ~is_store
                                         & entry.producer2_valid & ~entry.producer2_mark;
    assign candidate_pc[2 * slot] = entry.producer1_pc;
    assign candidate_pc[2 * slot + 1] = entry.producer2_pc;
  end

  // D2 waits only for the entries that its instructions take. The marks come late from the banks, so each stall is
  // formed for each way the instructions can be steered and the marks select one. Slot 0's own stall decides
  // whether it leaves, and the stall of both whether D2 empties.
  logic [3:0] stall_if_steered;
  logic [3:0] advance_if_steered;
  logic [1:0] first_stall_if_steered;
  logic commit_short;
  logic free_short;

  assign commit_short = d2[1].valid ? ~commit_room_for_two : ~commit_room_for_one;
  assign free_short = (&d2_writes) ? ~free_room_for_two : ((|d2_writes) & ~free_room_for_one);

  always_comb begin
    for (int choice = 0; choice < 4; choice++) begin
      logic [1:0] main_need;
      logic [1:0] bypass_need;
      logic main_short;
      logic bypass_short;

      main_need = fixed_main | (movable & ~2'(choice));
      bypass_need = fixed_bypass | (movable & 2'(choice));
      main_short = (&main_need) ? ~main_room_for_two : ((|main_need) & ~main_room_for_one);
      bypass_short = (&bypass_need) ? ~bypass_room_for_two : ((|bypass_need) & ~bypass_room_for_one);
      stall_if_steered[choice] = main_short | bypass_short | commit_short | free_short;
      advance_if_steered[choice] = skid_valid & ~(d2_valid & stall_if_steered[choice]);
    end
  end

  always_comb begin
    for (int choice = 0; choice < 2; choice++) begin
      logic main_short;
      logic bypass_short;

      main_short = (fixed_main[0] | (movable[0] & ~1'(choice))) & ~main_room_for_one;
      bypass_short = (fixed_bypass[0] | (movable[0] & 1'(choice))) & ~bypass_room_for_one;
      first_stall_if_steered[choice] = main_short | bypass_short | ~commit_room_for_one
                                     | (d2_writes[0] & ~free_room_for_one);
    end
  end

  assign d2_stall = stall_if_steered[steered];
  assign d2_advance = d2_valid & ~d2_stall;
  assign d2_leave[0] = d2_valid & ~first_stall_if_steered[steered[0]];
  assign d2_leave[1] = d2_advance;
  assign d2_shift = d2_leave[0] & ~d2_advance;
  assign d1_advance = advance_if_steered[steered];

  // Queue ports that a write may use this cycle, known before the marks. The queues open the clock gates of those
  // entries, which are free, and take only the ports that write_valid sets.
  assign main_write_possible[0] = d2_valid & (|may_main) & main_room_for_one;
  assign main_write_possible[1] = d2_valid & (&may_main) & main_room_for_two;
  assign bypass_write_possible[0] = d2_valid & (|may_bypass) & bypass_room_for_one;
  assign bypass_write_possible[1] = d2_valid & (&may_bypass) & bypass_room_for_two;

  // Queue writes, packed from port 0
  always_comb begin
    main_write_valid = {to_main[0] & to_main[1], to_main[0] | to_main[1]};
    main_write_control[0] = to_main[0] ? main_control[0] : main_control[1];
    main_write_control[1] = main_control[1];
    main_write_payload[0] = to_main[0] ? payload[0] : payload[1];
    main_write_payload[1] = payload[1];
    main_write_ready1 = {main_ready1[1], to_main[0] ? main_ready1[0] : main_ready1[1]};
    main_write_ready2 = {main_ready2[1], to_main[0] ? main_ready2[0] : main_ready2[1]};

    bypass_write_valid = {to_bypass[0] & to_bypass[1], to_bypass[0] | to_bypass[1]};
    bypass_write_control[0] = to_bypass[0] ? bypass_control[0] : bypass_control[1];
    bypass_write_control[1] = bypass_control[1];
    bypass_write_payload[0] = to_bypass[0] ? payload[0][$bits(issue_payload_t)-PREDICTION_BITS-1:0] : payload[1][$bits(issue_payload_t)-PREDICTION_BITS-1:0];
    bypass_write_payload[1] = payload[1][$bits(issue_payload_t)-PREDICTION_BITS-1:0];
    bypass_write_ready1 = {bypass_ready1[1], to_bypass[0] ? bypass_ready1[0] : bypass_ready1[1]};
    bypass_write_ready2 = {bypass_ready2[1], to_bypass[0] ? bypass_ready2[0] : bypass_ready2[1]};
  end

  // Producer table
  logic [1:0][4:0] producer_write_register;
  logic [1:0][29:0] producer_write_pc;

  assign producer_write_register[0] = d2[0].rd;
  assign producer_write_register[1] = d2[1].rd;
  assign producer_write_pc[0] = d2[0].pc;
  assign producer_write_pc[1] = d2[1].pc;

  producer_table producers (
    .clock(clock),
    .reset(reset),
    .read_register(producer_register),
    .read_valid(producer_valid),
    .read_mark(producer_mark),
    .read_pc(producer_pc),
    .write_valid(rename_valid),
    .write_register(producer_write_register),
    .write_mark(d2_mark),
    .write_pc(producer_write_pc)
  );

  // Training picks the two oldest candidates
  logic [1:0] train_valid;
  logic [1:0][29:0] train_pc;

  always_comb begin
    train_valid = '0;
    train_pc[0] = candidate_pc[0];
    train_pc[1] = candidate_pc[1];
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (candidate_valid[candidate]) begin
        train_pc[1] = train_pc[0];
        train_valid[1] = train_valid[0];
        train_pc[0] = candidate_pc[candidate];
        train_valid[0] = 1'b1;
      end
    end
  end

  slice_table slices (
    .clock(clock),
    .scan_enable(scan_enable),
    .reset(reset),
    .sweep_request(sweep_request),
    .sweep_busy(sweep_busy),
    .lookup_present(skid_valid),
    .lookup_request(d1_advance),
    .lookup_shift(d2_shift),
    .lookup_valid(d1_slot_valid),
    .lookup_pc({d1_pc[1][31:2], d1_pc[0][31:2]}),
    .compare_tag(compare_tag),
    .mark(lookup_mark),
    .train_valid(train_valid),
    .train_pc(train_pc),
    .written_count(training_written),
    .dropped_count(training_dropped)
  );

  // Bypass-queue writes for the event counter
  always_ff @(posedge clock) begin
    if (reset) begin
      bypass_count <= '0;
    end else begin
      bypass_count <= {1'b0, to_bypass[0]} + {1'b0, to_bypass[1]};
    end
  end

endmodule
