// Fetches pairs from the instruction image along the predicted path and
// checks every retire, trap and redirect against the model's commit trace.
// At each checkpoint of the trace it stops fetching until the bench resumes it.
module front_end_model
  import bench_pkg::*;
(
  input  logic clk,
  input  int cycle,
  input  logic core_in_reset,
  input  logic checks_armed,
  input  logic enable,
  input  logic second_phase,
  input  logic drain_empty,
  input  int stores_released,

  output logic [1:0] fe_valid,
  input  logic fe_ready,
  output logic [1:0][31:0] fe_pc,
  output logic [1:0][93:0] fe_uop,
  input  logic fe_redirect_valid,
  input  logic [31:0] fe_redirect_pc,
  input  logic fe_redirect_sync,
  input  logic fe_trap_valid,
  input  logic [31:0] fe_trap_pc,
  input  logic [3:0] fe_trap_cause,
  input  logic [31:0] fe_trap_value,
  input  logic [1:0] fe_retire_valid,
  input  logic [1:0][31:0] fe_retire_pc,

  output logic done,
  output int last_progress_cycle,
  output int store_with_mispredict,
  output int in_flight,
  output logic paused,
  input  logic resume
);

  localparam int COMMIT_LIMIT = 16384;

  logic [126:0] image_words [IMAGE_LIMIT];
  logic [93:0] image [logic [31:0]];
  logic [127:0] records [RECORD_LIMIT];

  // Commit trace
  logic [1:0] commit_kind [COMMIT_LIMIT];
  logic [31:0] commit_pc [COMMIT_LIMIT];
  logic [31:0] commit_target [COMMIT_LIMIT];
  logic [3:0] commit_cause [COMMIT_LIMIT];
  logic commit_mispredict [COMMIT_LIMIT];
  logic commit_fence_i [COMMIT_LIMIT];
  logic commit_special [COMMIT_LIMIT];
  int commit_stores [COMMIT_LIMIT];
  int commit_count;
  int position;
  logic [31:0] start_pc;
  logic [31:0] second_start_pc;
  int predictor_limit [logic [31:0]];
  int accepted_times [logic [31:0]];
  string second_case_name;
  settings_t settings;

  // Checkpoints, as counts of instructions taken
  int checkpoint_position [CHECKPOINT_LIMIT];
  int checkpoint_total;
  int checkpoint_next;
  int accepted_count;

  // Bursts: from its start a burst waits, for the drain if asked and then its pause, and up to its end it
  // offers pairs back to back without the run's random gaps
  int burst_start [BURST_LIMIT];
  int burst_end [BURST_LIMIT];
  int burst_pause [BURST_LIMIT];
  logic burst_drain [BURST_LIMIT];
  int burst_total;
  int burst_next;
  logic in_burst;

  // Redirect bookkeeping
  logic required_received;
  logic required_pending;
  logic shadow_pending;
  logic sync_expected;
  logic [31:0] sync_target;
  logic switch_pending;
  logic phase_started;
  logic previous_in_reset;

  // Fetch state
  logic [31:0] fetch_pc;
  logic offering;
  int gap;
  logic [31:0] pair_next_pc;

  task automatic load_trace(input string name, output logic [31:0] start);
    logic [127:0] value;
    logic [31:0] run_pc;
    int run_length;
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(case_path(name, "trace"), records);
    commit_count = 0;
    checkpoint_total = 0;
    burst_total = 0;
    start = 32'h0;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      value = records[i];
      case (value[127:124])
        RECORD_START: start = value[31:0];
        RECORD_PREDICTOR: predictor_limit[value[31:0]] = int'(value[63:32]);
        RECORD_RETIRE_RUN: begin
          run_pc = value[31:0];
          run_length = int'(value[63:32]);
          for (int j = 0; j < run_length; j++) begin
            add_commit(2'd1, run_pc + 32'(4 * j), 32'h0, 4'h0, 1'b0, 1'b0, 0);
          end
        end
        RECORD_RETIRE: add_commit(2'd1, value[31:0], value[63:32], 4'h0, value[64], value[65], int'(value[97:66]));
        RECORD_TRAP: add_commit(2'd2, value[31:0], value[67:36], value[35:32], 1'b0, 1'b0, 0);
        RECORD_CHECKPOINT: begin
          checkpoint_position[checkpoint_total] = int'(value[19:0]);
          checkpoint_total = checkpoint_total + 1;
        end
        RECORD_BURST: begin
          if (burst_total >= BURST_LIMIT) fail(cycle, "more bursts than the bench holds");
          burst_start[burst_total] = int'(value[19:0]);
          burst_end[burst_total] = int'(value[39:20]);
          burst_pause[burst_total] = int'(value[55:40]);
          burst_drain[burst_total] = value[56];
          burst_total = burst_total + 1;
        end
        default: ;
      endcase
    end
  endtask

  function automatic void add_commit(input logic [1:0] kind, input logic [31:0] pc,
                                     input logic [31:0] target, input logic [3:0] cause,
                                     input logic mispredict, input logic fence_i, input int stores);
    if (commit_count >= COMMIT_LIMIT) fail(cycle, "commit trace longer than the bench holds");
    commit_kind[commit_count] = kind;
    commit_pc[commit_count] = pc;
    commit_target[commit_count] = target;
    commit_cause[commit_count] = cause;
    commit_mispredict[commit_count] = mispredict;
    commit_fence_i[commit_count] = fence_i;
    commit_stores[commit_count] = stores;
    commit_special[commit_count] = mispredict || fence_i || kind == 2'd2;
    commit_count = commit_count + 1;
  endfunction

  // The first flushing event at or after the retire point: 0 none, 1 mispredict, 2 trap or FENCE.I
  function automatic int next_flush_kind(output int found);
    for (int i = position; i < commit_count; i++) begin
      if (commit_special[i]) begin
        found = i;
        return commit_mispredict[i] ? 1 : 2;
      end
    end
    found = -1;
    return 0;
  endfunction

  function automatic logic [93:0] presented_uop(input logic [31:0] pc, input int extra);
    logic [93:0] uop;
    uop = image[pc];
    if (predictor_limit.exists(pc)) begin
      int seen;
      seen = accepted_times.exists(pc) ? accepted_times[pc] : 0;
      if (seen + extra >= predictor_limit[pc]) begin
        uop[27] = 1'b0;
        uop[93:62] = pc + 32'd4;
      end
    end
    return uop;
  endfunction

  function automatic logic fetchable(input logic [31:0] pc);
    return pc[1:0] == 2'b00 && image.exists(pc);
  endfunction

  function automatic logic [31:0] following_pc(input logic [31:0] pc, input logic [93:0] uop);
    return uop[27] ? uop[93:62] : pc + 32'd4;
  endfunction

  function automatic logic is_memory_unit(input logic [93:0] uop);
    return uop[2:0] == 3'd2 || uop[2:0] == 3'd3 || uop[2:0] == 3'd5 || uop[2:0] == 3'd6;
  endfunction

  initial begin
    string test;
    test = test_name();
    settings = settings_for_test(test);
    second_case_name = second_case_for_test(test);
    for (int i = 0; i < IMAGE_LIMIT; i++) image_words[i] = '0;
    $readmemh(case_path(case_for_test(test), "image"), image_words);
    for (int i = 0; i < IMAGE_LIMIT; i++) begin
      if (image_words[i][126]) image[image_words[i][125:94]] = image_words[i][93:0];
    end
    second_start_pc = 32'h0;
    if (second_case_name != "") begin
      load_trace(second_case_name, second_start_pc);
    end
    load_trace(case_for_test(test), start_pc);
    position = 0;
    required_received = 1'b0;
    required_pending = 1'b0;
    shadow_pending = 1'b0;
    sync_expected = 1'b0;
    sync_target = 32'h0;
    switch_pending = 1'b0;
    phase_started = 1'b0;
    previous_in_reset = 1'b1;
    fetch_pc = start_pc;
    offering = 1'b0;
    gap = 0;
    pair_next_pc = 32'h0;
    fe_valid = 2'b00;
    fe_pc = '0;
    fe_uop = '0;
    done = 1'b0;
    last_progress_cycle = 0;
    store_with_mispredict = 0;
    in_flight = 0;
    checkpoint_next = 0;
    accepted_count = 0;
    burst_next = 0;
    in_burst = 1'b0;
    paused = 1'b0;
  end

  always @(posedge clk) begin
    logic accepted;
    logic required_pending_before;
    logic shadow_pending_before;
    logic branch_retired;
    logic restart;
    logic [1:0] pair_valid;
    logic [1:0][31:0] pair_pc;
    logic [1:0][93:0] pair_uop;
    logic [31:0] slot_one_pc;
    int found;
    int kind;

    accepted = checks_armed && fe_valid[0] && fe_ready;
    required_pending_before = required_pending;
    shadow_pending_before = shadow_pending;
    branch_retired = 1'b0;
    restart = 1'b0;

    if (checks_armed) begin
      // Port rules of the front end
      if (core_in_reset && fe_ready) fail(cycle, "fe_ready high in a core reset cycle");
      if (core_in_reset && (fe_redirect_valid || fe_trap_valid)) fail(cycle, "redirect or trap during core reset");
      if (fe_ready && fe_redirect_valid) fail(cycle, "fe_ready high with fe_redirect_valid");
      if (fe_ready && fe_trap_valid) fail(cycle, "fe_ready high with fe_trap_valid");
      if (fe_redirect_valid && fe_trap_valid) fail(cycle, "redirect and trap in the same cycle");
      if (previous_in_reset && !core_in_reset && !fe_ready) fail(cycle, "fe_ready low in the first cycle after core reset");

      // Mispredict redirects
      if (fe_redirect_valid && !fe_redirect_sync) begin
        kind = next_flush_kind(found);
        if (kind == 2) begin
          shadow_pending = 1'b1;
        end else if (kind == 1) begin
          if (required_received) fail(cycle, $sformatf("second redirect before the branch at %h retired", commit_pc[found]));
          if (fe_redirect_pc != commit_target[found]) begin
            fail(cycle, $sformatf("redirect to %h, expected %h for the branch at %h",
                                  fe_redirect_pc, commit_target[found], commit_pc[found]));
          end
          required_received = 1'b1;
          required_pending = 1'b1;
        end else begin
          fail(cycle, $sformatf("redirect to %h with no mispredict left to retire", fe_redirect_pc));
        end
      end

      // Retires in order
      for (int slot = 0; slot < 2; slot++) begin
        if (fe_retire_valid[slot]) begin
          if (position >= commit_count) fail(cycle, $sformatf("retire of %h after the end of the trace", fe_retire_pc[slot]));
          if (sync_expected) fail(cycle, $sformatf("retire of %h before the FENCE.I redirect", fe_retire_pc[slot]));
          if (commit_kind[position] == 2'd2) begin
            fail(cycle, $sformatf("retire of %h where the trap of %h (cause %0d) was expected",
                                  fe_retire_pc[slot], commit_pc[position], commit_cause[position]));
          end
          if (fe_retire_pc[slot] != commit_pc[position]) begin
            fail(cycle, $sformatf("retire slot %0d pc %h, expected %h (retire %0d)",
                                  slot, fe_retire_pc[slot], commit_pc[position], position));
          end
          if (commit_mispredict[position]) begin
            if (!required_received) fail(cycle, $sformatf("mispredicted branch %h retired without its redirect", commit_pc[position]));
            if (slot == 1 && image[fe_retire_pc[0]][2:0] == 3'd3) store_with_mispredict = store_with_mispredict + 1;
            required_received = 1'b0;
            required_pending = 1'b0;
            branch_retired = 1'b1;
          end
          if (commit_fence_i[position]) begin
            if (stores_released < commit_stores[position]) begin
              fail(cycle, $sformatf("FENCE.I %h retired with %0d of its %0d older stores released",
                                    commit_pc[position], stores_released, commit_stores[position]));
            end
            if (!drain_empty) fail(cycle, $sformatf("FENCE.I %h retired before the released stores were visible", commit_pc[position]));
            sync_expected = 1'b1;
            sync_target = commit_target[position];
          end
          position = position + 1;
          in_flight = in_flight - 1;
          last_progress_cycle = cycle;
        end
      end

      // FENCE.I redirect
      if (fe_redirect_valid && fe_redirect_sync) begin
        if (!sync_expected) fail(cycle, $sformatf("sync redirect to %h with no FENCE.I retired", fe_redirect_pc));
        if (fe_redirect_pc != sync_target) fail(cycle, $sformatf("FENCE.I redirect to %h, expected %h", fe_redirect_pc, sync_target));
        if (!drain_empty) fail(cycle, "FENCE.I redirect before the released stores were visible");
        sync_expected = 1'b0;
        shadow_pending = 1'b0;
        required_pending = 1'b0;
        required_received = 1'b0;
      end

      // Traps in order
      if (fe_trap_valid) begin
        if (position >= commit_count) fail(cycle, $sformatf("trap of %h after the end of the trace", fe_trap_pc));
        if (sync_expected) fail(cycle, "trap before the FENCE.I redirect");
        if (commit_kind[position] != 2'd2) begin
          fail(cycle, $sformatf("trap of %h (cause %0d), expected the retire of %h", fe_trap_pc, fe_trap_cause, commit_pc[position]));
        end
        if (fe_trap_pc != commit_pc[position] || fe_trap_cause != commit_cause[position] || fe_trap_value != commit_target[position]) begin
          fail(cycle, $sformatf("trap pc %h cause %0d value %h, expected pc %h cause %0d value %h",
                                fe_trap_pc, fe_trap_cause, fe_trap_value,
                                commit_pc[position], commit_cause[position], commit_target[position]));
        end
        position = position + 1;
        last_progress_cycle = cycle;
        shadow_pending = 1'b0;
        required_pending = 1'b0;
        required_received = 1'b0;
      end

      // Redirect pending holds fe_ready low
      if (fe_ready && shadow_pending_before) fail(cycle, "fe_ready high while a redirect was pending");
      if (fe_ready && required_pending_before && !branch_retired) fail(cycle, "fe_ready high while a redirect was pending");
    end

    // Trace of the second phase starts when the core reset ends
    if (switch_pending && !core_in_reset) begin
      load_trace(second_case_name, second_start_pc);
      position = 0;
      required_received = 1'b0;
      required_pending = 1'b0;
      shadow_pending = 1'b0;
      sync_expected = 1'b0;
      switch_pending = 1'b0;
    end
    if (second_phase && !phase_started && core_in_reset) begin
      phase_started = 1'b1;
      switch_pending = 1'b1;
      restart = 1'b1;
    end
    previous_in_reset = core_in_reset;
    done = !switch_pending && position == commit_count && !sync_expected;

    // Next fetch
    if (checks_armed && (fe_trap_valid || fe_redirect_valid) || core_in_reset) in_flight = 0;
    if (accepted && !core_in_reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fe_valid[slot]) begin
          in_flight = in_flight + 1;
          accepted_count = accepted_count + 1;
          accepted_times[fe_pc[slot]] = (accepted_times.exists(fe_pc[slot]) ? accepted_times[fe_pc[slot]] : 0) + 1;
        end
      end
      fetch_pc = pair_next_pc;
      offering = 1'b0;
      if (chance(settings.front_end_gap_percent)) gap = between(1, 3);
    end
    if (checks_armed && fe_redirect_valid) begin
      fetch_pc = fe_redirect_pc;
      offering = 1'b0;
      gap = 0;
    end else if (checks_armed && fe_trap_valid) begin
      fetch_pc = HANDLER_PC;
      offering = 1'b0;
      gap = 0;
    end
    if (restart) begin
      fetch_pc = second_start_pc;
      offering = 1'b0;
      gap = 0;
      accepted_count = 0;
      checkpoint_next = 0;
      burst_next = 0;
    end
    if (resume && paused) begin
      paused = 1'b0;
      checkpoint_next = checkpoint_next + 1;
    end

    // A checkpoint or a burst start holds fetch, and the window limit keeps a run from filling the commit buffer
    in_burst = burst_next > 0 && accepted_count < burst_end[burst_next - 1];
    if (!offering && enable) begin
      if (checkpoint_next < checkpoint_total && accepted_count == checkpoint_position[checkpoint_next]) begin
        paused = 1'b1;
      end else if (burst_next < burst_total && accepted_count == burst_start[burst_next]) begin
        if (!burst_drain[burst_next] || in_flight == 0) begin
          gap = burst_pause[burst_next];
          burst_next = burst_next + 1;
        end
      end else if (gap > 0) begin
        gap = gap - 1;
      end else if (settings.front_end_window > 0 && in_flight + 2 > settings.front_end_window) begin
        gap = 0;
      end else if (fetchable(fetch_pc)) begin
        pair_valid = 2'b01;
        pair_pc = '0;
        pair_uop = '0;
        pair_pc[0] = fetch_pc;
        pair_uop[0] = presented_uop(fetch_pc, 0);
        slot_one_pc = following_pc(fetch_pc, pair_uop[0]);
        pair_next_pc = slot_one_pc;
        if (fetchable(slot_one_pc) && !chance(settings.front_end_single_percent)
            && !(checkpoint_next < checkpoint_total && accepted_count + 1 == checkpoint_position[checkpoint_next])
            && !(burst_next < burst_total && accepted_count + 1 == burst_start[burst_next])) begin
          pair_valid = 2'b11;
          pair_pc[1] = slot_one_pc;
          pair_uop[1] = presented_uop(slot_one_pc, slot_one_pc == fetch_pc ? 1 : 0);
          pair_next_pc = following_pc(slot_one_pc, pair_uop[1]);
        end
        if (!in_burst && (is_memory_unit(pair_uop[0]) || (pair_valid[1] && is_memory_unit(pair_uop[1])))
            && chance(settings.front_end_memory_gap_percent)) begin
          gap = between(1, 2);
        end else begin
          offering = 1'b1;
          fe_valid <= pair_valid;
          fe_pc <= pair_pc;
          fe_uop <= pair_uop;
        end
      end
    end
    if (!offering) begin
      fe_valid <= 2'b00;
    end
  end

endmodule
