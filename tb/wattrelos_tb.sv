// Top-level bench of Wattrelos-ISU. The neighbours are models that check
// every transfer against the traces in tests/cases, and the test named by
// +test adds its own reset and AXI sequence.
module wattrelos_tb;
  import bench_pkg::*;

  // Clocks, rising edges aligned
  real period_ns;
  logic clk;
  logic axi_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports of the block
  logic rst_n;
  logic axi_rst_n;
  logic [7:0] scan_out;
  logic [1:0] fe_valid;
  logic fe_ready;
  logic [1:0][31:0] fe_pc;
  logic [1:0][93:0] fe_uop;
  logic fe_redirect_valid;
  logic [31:0] fe_redirect_pc;
  logic fe_redirect_sync;
  logic fe_trap_valid;
  logic [31:0] fe_trap_pc;
  logic [3:0] fe_trap_cause;
  logic [31:0] fe_trap_value;
  logic [1:0] fe_retire_valid;
  logic [1:0][31:0] fe_retire_pc;
  logic lsu_req_valid;
  logic lsu_req_ready;
  logic [1:0] lsu_req_kind;
  logic [2:0] lsu_req_size;
  logic [31:0] lsu_req_address;
  logic [5:0] lsu_req_index;
  logic [5:0] lsu_req_destination;
  logic lsu_req_write;
  logic lsu_sdata_valid;
  logic lsu_sdata_ready;
  logic [31:0] lsu_sdata_data;
  logic [5:0] lsu_sdata_index;
  logic lsu_resp_valid;
  logic lsu_resp_ready;
  logic [5:0] lsu_resp_index;
  logic [5:0] lsu_resp_destination;
  logic lsu_resp_write;
  logic [31:0] lsu_resp_data;
  logic lsu_resp_fault;
  logic [3:0] lsu_resp_cause;
  logic [1:0] lsu_commit;
  logic lsu_flush;
  logic lsu_drained;
  logic mdu_req_valid;
  logic mdu_req_ready;
  logic [2:0] mdu_req_function;
  logic [31:0] mdu_req_operand_a;
  logic [31:0] mdu_req_operand_b;
  logic [5:0] mdu_req_index;
  logic [5:0] mdu_req_destination;
  logic mdu_req_write;
  logic mdu_resp_valid;
  logic mdu_resp_ready;
  logic [31:0] mdu_resp_data;
  logic [5:0] mdu_resp_index;
  logic [5:0] mdu_resp_destination;
  logic mdu_resp_write;
  logic mdu_flush;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  wattrelos dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_pc(fe_pc),
    .fe_uop(fe_uop),
    .fe_redirect_valid(fe_redirect_valid),
    .fe_redirect_pc(fe_redirect_pc),
    .fe_redirect_sync(fe_redirect_sync),
    .fe_trap_valid(fe_trap_valid),
    .fe_trap_pc(fe_trap_pc),
    .fe_trap_cause(fe_trap_cause),
    .fe_trap_value(fe_trap_value),
    .fe_retire_valid(fe_retire_valid),
    .fe_retire_pc(fe_retire_pc),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_kind(lsu_req_kind),
    .lsu_req_size(lsu_req_size),
    .lsu_req_address(lsu_req_address),
    .lsu_req_index(lsu_req_index),
    .lsu_req_destination(lsu_req_destination),
    .lsu_req_write(lsu_req_write),
    .lsu_sdata_valid(lsu_sdata_valid),
    .lsu_sdata_ready(lsu_sdata_ready),
    .lsu_sdata_data(lsu_sdata_data),
    .lsu_sdata_index(lsu_sdata_index),
    .lsu_resp_valid(lsu_resp_valid),
    .lsu_resp_ready(lsu_resp_ready),
    .lsu_resp_index(lsu_resp_index),
    .lsu_resp_destination(lsu_resp_destination),
    .lsu_resp_write(lsu_resp_write),
    .lsu_resp_data(lsu_resp_data),
    .lsu_resp_fault(lsu_resp_fault),
    .lsu_resp_cause(lsu_resp_cause),
    .lsu_commit(lsu_commit),
    .lsu_flush(lsu_flush),
    .lsu_drained(lsu_drained),
    .mdu_req_valid(mdu_req_valid),
    .mdu_req_ready(mdu_req_ready),
    .mdu_req_function(mdu_req_function),
    .mdu_req_operand_a(mdu_req_operand_a),
    .mdu_req_operand_b(mdu_req_operand_b),
    .mdu_req_index(mdu_req_index),
    .mdu_req_destination(mdu_req_destination),
    .mdu_req_write(mdu_req_write),
    .mdu_resp_valid(mdu_resp_valid),
    .mdu_resp_ready(mdu_resp_ready),
    .mdu_resp_data(mdu_resp_data),
    .mdu_resp_index(mdu_resp_index),
    .mdu_resp_destination(mdu_resp_destination),
    .mdu_resp_write(mdu_resp_write),
    .mdu_flush(mdu_flush),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Reset registers as the block sees them
  real delay;
  int cycle;
  logic core_in_reset;
  logic axi_in_reset;
  logic checks_armed;
  logic front_end_enable;
  logic second_phase;
  logic final_check;
  logic hold_mdu_requests;

  initial begin
    delay = drive_delay();
    cycle = 0;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    checks_armed = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    front_end_enable = 1'b0;
    front_end_resume = 1'b0;
    second_phase = 1'b0;
    final_check = 1'b0;
    hold_mdu_requests = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_in_reset <= !rst_n;
    if (cycle >= 2) checks_armed <= 1'b1;
  end

  always @(posedge axi_clk) begin
    axi_in_reset <= !axi_rst_n;
  end

  // Neighbours
  logic drain_empty;
  logic front_end_done;
  int front_end_in_flight;
  logic front_end_paused;
  logic front_end_resume;
  int last_progress_cycle;
  int store_with_mispredict;
  int lsu_outstanding;
  int unreleased_stores;
  int lsu_flush_count;
  logic data_stalled;
  int stores_released;
  int mdu_outstanding;

  front_end_model front_end (
    .clk(clk),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .checks_armed(checks_armed),
    .enable(front_end_enable),
    .second_phase(second_phase),
    .drain_empty(drain_empty),
    .stores_released(stores_released),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_pc(fe_pc),
    .fe_uop(fe_uop),
    .fe_redirect_valid(fe_redirect_valid),
    .fe_redirect_pc(fe_redirect_pc),
    .fe_redirect_sync(fe_redirect_sync),
    .fe_trap_valid(fe_trap_valid),
    .fe_trap_pc(fe_trap_pc),
    .fe_trap_cause(fe_trap_cause),
    .fe_trap_value(fe_trap_value),
    .fe_retire_valid(fe_retire_valid),
    .fe_retire_pc(fe_retire_pc),
    .done(front_end_done),
    .last_progress_cycle(last_progress_cycle),
    .store_with_mispredict(store_with_mispredict),
    .in_flight(front_end_in_flight),
    .paused(front_end_paused),
    .resume(front_end_resume)
  );

  lsu_model lsu (
    .clk(clk),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .checks_armed(checks_armed),
    .second_phase(second_phase),
    .final_check(final_check),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_kind(lsu_req_kind),
    .lsu_req_size(lsu_req_size),
    .lsu_req_address(lsu_req_address),
    .lsu_req_index(lsu_req_index),
    .lsu_req_destination(lsu_req_destination),
    .lsu_req_write(lsu_req_write),
    .lsu_sdata_valid(lsu_sdata_valid),
    .lsu_sdata_ready(lsu_sdata_ready),
    .lsu_sdata_data(lsu_sdata_data),
    .lsu_sdata_index(lsu_sdata_index),
    .lsu_resp_valid(lsu_resp_valid),
    .lsu_resp_ready(lsu_resp_ready),
    .lsu_resp_index(lsu_resp_index),
    .lsu_resp_destination(lsu_resp_destination),
    .lsu_resp_write(lsu_resp_write),
    .lsu_resp_data(lsu_resp_data),
    .lsu_resp_fault(lsu_resp_fault),
    .lsu_resp_cause(lsu_resp_cause),
    .lsu_commit(lsu_commit),
    .lsu_flush(lsu_flush),
    .lsu_drained(lsu_drained),
    .outstanding(lsu_outstanding),
    .unreleased_stores(unreleased_stores),
    .drain_empty(drain_empty),
    .data_stalled(data_stalled),
    .stores_released(stores_released),
    .flush_count(lsu_flush_count)
  );

  mdu_model mdu (
    .clk(clk),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .checks_armed(checks_armed),
    .second_phase(second_phase),
    .final_check(final_check),
    .hold_requests(hold_mdu_requests),
    .mdu_req_valid(mdu_req_valid),
    .mdu_req_ready(mdu_req_ready),
    .mdu_req_function(mdu_req_function),
    .mdu_req_operand_a(mdu_req_operand_a),
    .mdu_req_operand_b(mdu_req_operand_b),
    .mdu_req_index(mdu_req_index),
    .mdu_req_destination(mdu_req_destination),
    .mdu_req_write(mdu_req_write),
    .mdu_resp_valid(mdu_resp_valid),
    .mdu_resp_ready(mdu_resp_ready),
    .mdu_resp_data(mdu_resp_data),
    .mdu_resp_index(mdu_resp_index),
    .mdu_resp_destination(mdu_resp_destination),
    .mdu_resp_write(mdu_resp_write),
    .mdu_flush(mdu_flush),
    .outstanding(mdu_outstanding)
  );

  int port3_contentions;
  int lsu_flush_responses;
  int mdu_flush_responses;

  port3_model port3 (
    .clk(clk),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .checks_armed(checks_armed),
    .lsu_resp_valid(lsu_resp_valid),
    .lsu_resp_ready(lsu_resp_ready),
    .lsu_resp_write(lsu_resp_write),
    .lsu_resp_fault(lsu_resp_fault),
    .mdu_resp_valid(mdu_resp_valid),
    .mdu_resp_ready(mdu_resp_ready),
    .mdu_resp_write(mdu_resp_write),
    .lsu_flush(lsu_flush),
    .contentions(port3_contentions),
    .lsu_dropped(lsu_flush_responses),
    .mdu_dropped(mdu_flush_responses)
  );

  axi_master_model axi (
    .axi_clk(axi_clk),
    .cycle(cycle),
    .axi_rst_n(axi_rst_n),
    .axi_in_reset(axi_in_reset),
    .checks_armed(checks_armed),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Test and model figures
  string test;
  settings_t settings;
  logic [127:0] records [RECORD_LIMIT];
  int model_retired;
  int model_traps;
  int model_mispredicts;
  logic model_mispredicts_exact;
  int model_memory_operations;
  int window_total;
  int window_begin [WINDOW_LIMIT];
  int window_end [WINDOW_LIMIT];
  int window_kind [WINDOW_LIMIT];
  int burst_total;
  int burst_start [BURST_LIMIT];
  int burst_end [BURST_LIMIT];
  int burst_kind [BURST_LIMIT];
  int burst_waiting [BURST_LIMIT];
  int checkpoint_total;
  int checkpoint_position [CHECKPOINT_LIMIT];
  logic checkpoint_exact [CHECKPOINT_LIMIT];
  int checkpoint_bypass [CHECKPOINT_LIMIT];
  int checkpoint_plain [CHECKPOINT_LIMIT];
  int checkpoint_written [CHECKPOINT_LIMIT];
  int checkpoint_dropped [CHECKPOINT_LIMIT];
  int checkpoint_retired [CHECKPOINT_LIMIT];
  logic checkpoint_sweep [CHECKPOINT_LIMIT];

  task automatic load_figures(input string name);
    logic [127:0] value;
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(case_path(name, "trace"), records);
    window_total = 0;
    burst_total = 0;
    checkpoint_total = 0;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      value = records[i];
      case (value[127:124])
        RECORD_COUNTS: begin
          model_retired = int'(value[31:0]);
          model_traps = int'(value[47:32]);
          model_mispredicts = int'(value[63:48]);
          model_mispredicts_exact = value[64];
          model_memory_operations = int'(value[95:80]);
        end
        RECORD_WINDOW: begin
          if (window_total >= WINDOW_LIMIT) fail(0, "more rate windows than the bench holds");
          window_begin[window_total] = int'(value[31:0]);
          window_end[window_total] = int'(value[63:32]);
          window_kind[window_total] = int'(value[67:64]);
          window_total = window_total + 1;
        end
        RECORD_BURST: begin
          if (burst_total >= BURST_LIMIT) fail(0, "more bursts than the bench holds");
          burst_start[burst_total] = int'(value[19:0]);
          burst_end[burst_total] = int'(value[39:20]);
          burst_kind[burst_total] = int'(value[60:57]);
          burst_waiting[burst_total] = int'(value[67:61]);
          burst_total = burst_total + 1;
        end
        RECORD_CHECKPOINT: begin
          checkpoint_position[checkpoint_total] = int'(value[19:0]);
          checkpoint_exact[checkpoint_total] = value[20];
          checkpoint_bypass[checkpoint_total] = int'(value[36:21]);
          checkpoint_plain[checkpoint_total] = int'(value[52:37]);
          checkpoint_written[checkpoint_total] = int'(value[68:53]);
          checkpoint_dropped[checkpoint_total] = int'(value[84:69]);
          checkpoint_retired[checkpoint_total] = int'(value[100:85]);
          checkpoint_sweep[checkpoint_total] = value[101];
          checkpoint_total = checkpoint_total + 1;
        end
        default: ;
      endcase
    end
  endtask

  // Event counters as seen at the ports
  int seen_retired;
  int seen_mispredicts;
  int seen_traps;
  int seen_stalls;
  int cycles_origin;
  logic previous_core_in_reset;
  int axi_reset_retires;
  int contention_cycles;
  int release_with_flush_cycles;
  int stale_drained_cycles;
  int redirects_while_data_stalled;
  int last_take_cycle;
  int pairs_taken_before_trap;
  int data_stall_cycles;

  initial begin
    seen_retired = 0;
    seen_mispredicts = 0;
    seen_traps = 0;
    seen_stalls = 0;
    cycles_origin = 0;
    previous_core_in_reset = 1'b1;
    axi_reset_retires = 0;
    contention_cycles = 0;
    release_with_flush_cycles = 0;
    stale_drained_cycles = 0;
    redirects_while_data_stalled = 0;
    last_take_cycle = -10;
    pairs_taken_before_trap = 0;
    data_stall_cycles = 0;
  end

  always @(posedge clk) begin
    if (core_in_reset) begin
      seen_retired = 0;
      seen_mispredicts = 0;
      seen_traps = 0;
      seen_stalls = 0;
    end else begin
      seen_retired = seen_retired + int'(fe_retire_valid[0]) + int'(fe_retire_valid[1]);
      seen_mispredicts = seen_mispredicts + int'(fe_redirect_valid && !fe_redirect_sync);
      seen_traps = seen_traps + int'(fe_trap_valid);
      seen_stalls = seen_stalls + int'(fe_valid[0] && !fe_ready);
      if (previous_core_in_reset) begin
        cycles_origin = cycle - 1;
        if (second_phase && !(fe_valid[0] && fe_ready)) fail(cycle, "the pair offered in the first cycle after core reset was not taken");
      end
      if (axi_in_reset) axi_reset_retires = axi_reset_retires + int'(fe_retire_valid != 2'b00);
      if (fe_trap_valid && last_take_cycle == cycle - 1) pairs_taken_before_trap = pairs_taken_before_trap + 1;
      if (fe_valid[0] && fe_ready) last_take_cycle = cycle;
      if (lsu_resp_valid && lsu_resp_write && mdu_resp_valid && mdu_resp_write) contention_cycles = contention_cycles + 1;
      if (lsu_commit != 2'b00 && lsu_flush) release_with_flush_cycles = release_with_flush_cycles + 1;
      if (lsu_commit != 2'b00 && lsu_drained) stale_drained_cycles = stale_drained_cycles + 1;
      if (data_stalled && lsu_sdata_valid && lsu_sdata_data == DATA_TRIGGER) begin
        data_stall_cycles = data_stall_cycles + 1;
        if (fe_redirect_valid && !fe_redirect_sync) redirects_while_data_stalled = redirects_while_data_stalled + 1;
      end
    end
    if (checks_armed) begin
      if (lsu_flush != mdu_flush) fail(cycle, "lsu_flush and mdu_flush differ");
      if (scan_out != 8'h00) fail(cycle, "scan_out not tied low");
    end
    previous_core_in_reset = core_in_reset;
  end

  // Port activity, with +trace
  logic trace_ports;

  initial trace_ports = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace_ports && !core_in_reset) begin
      if (fe_valid[0] && fe_ready) $display("%0d: take %h%s", cycle, fe_pc[0], fe_valid[1] ? $sformatf(" %h", fe_pc[1]) : "");
      if (fe_retire_valid[0]) $display("%0d: retire %h", cycle, fe_retire_pc[0]);
      if (fe_retire_valid[1]) $display("%0d: retire %h", cycle, fe_retire_pc[1]);
      if (fe_redirect_valid) $display("%0d: redirect %h sync %0d", cycle, fe_redirect_pc, fe_redirect_sync);
      if (fe_trap_valid) $display("%0d: trap %h cause %0d value %h", cycle, fe_trap_pc, fe_trap_cause, fe_trap_value);
      if (lsu_req_valid && lsu_req_ready) $display("%0d: lsu request kind %0d address %h index %0d", cycle, lsu_req_kind, lsu_req_address, lsu_req_index);
      if (lsu_sdata_valid && lsu_sdata_ready) $display("%0d: lsu data %h index %0d", cycle, lsu_sdata_data, lsu_sdata_index);
      if (lsu_resp_valid && lsu_resp_ready) $display("%0d: lsu response index %0d data %h fault %0d", cycle, lsu_resp_index, lsu_resp_data, lsu_resp_fault);
      if (lsu_commit != 2'b00) $display("%0d: lsu commit %b", cycle, lsu_commit);
      if (lsu_flush) $display("%0d: flush", cycle);
      if (mdu_req_valid && mdu_req_ready) $display("%0d: mdu request function %0d a %h b %h index %0d", cycle, mdu_req_function, mdu_req_operand_a, mdu_req_operand_b, mdu_req_index);
      if (mdu_resp_valid && mdu_resp_ready) $display("%0d: mdu response index %0d data %h", cycle, mdu_resp_index, mdu_resp_data);
    end
  end

  always @(posedge axi_clk) begin
    if (trace_ports) begin
      if (axi_awvalid && axi_awready) $display("%0d: axi write address %h", cycle, axi_awaddr);
      if (axi_wvalid && axi_wready) $display("%0d: axi write data %h strobe %h", cycle, axi_wdata, axi_wstrb);
      if (axi_bvalid && axi_bready) $display("%0d: axi write response %0d", cycle, axi_bresp);
      if (axi_arvalid && axi_arready) $display("%0d: axi read address %h", cycle, axi_araddr);
      if (axi_rvalid && axi_rready) $display("%0d: axi read data %h response %0d", cycle, axi_rdata, axi_rresp);
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (!front_end_done && !core_in_reset && cycle - last_progress_cycle > settings.watchdog_cycles && cycle > settings.watchdog_cycles) begin
      fail(cycle, $sformatf("no retire or trap for %0d cycles", settings.watchdog_cycles));
    end
    if (cycle > 200000) fail(cycle, "run too long");
  end

  // Sustained rate over the steady windows of the workload, one for each kind of independent code
  int window_start_cycle [WINDOW_LIMIT];
  int window_start_count [WINDOW_LIMIT];
  int window_stop_cycle [WINDOW_LIMIT];
  int window_stop_count [WINDOW_LIMIT];

  initial begin
    for (int window = 0; window < WINDOW_LIMIT; window++) begin
      window_start_cycle[window] = -1;
      window_start_count[window] = 0;
      window_stop_cycle[window] = -1;
      window_stop_count[window] = 0;
    end
  end

  always @(posedge clk) begin
    if (!core_in_reset) begin
      for (int window = 0; window < window_total; window++) begin
        if (window_start_cycle[window] < 0 && seen_retired >= window_begin[window]) begin
          window_start_cycle[window] = cycle;
          window_start_count[window] = seen_retired;
        end
        if (window_stop_cycle[window] < 0 && seen_retired >= window_end[window]) begin
          window_stop_cycle[window] = cycle;
          window_stop_count[window] = seen_retired;
        end
      end
    end
  end

  function automatic string window_name(input int kind);
    case (kind)
      1: return "independent ALU code";
      2: return "independent load and ALU pairs";
      3: return "independent store and ALU pairs";
      default: return "unnamed window";
    endcase
  endfunction

  // Issue latency of loads that meet an empty bypass queue with their base ready, and of the MDU operations
  // of a phase that meet an empty main queue with ready operands. An instruction counts when the one before it
  // of its kind issued by the cycle before its own earliest issue, so its queue was empty.
  typedef struct {
    int cycle;
    int phase;
  } taken_t;

  taken_t accepted_memory [$];
  taken_t accepted_mdu [$];
  int taken_count;
  int previous_issue;
  int previous_mdu_issue;
  logic request_open;
  logic mdu_request_open;
  int latency_worst;
  int latency_worst_taken;
  int latency_samples;
  int latency_samples_with_divide;
  int mdu_samples;
  int phase_samples [BURST_LIMIT];
  int phase_worst [BURST_LIMIT];
  int phase_worst_taken [BURST_LIMIT];

  initial begin
    taken_count = 0;
    previous_issue = -100;
    previous_mdu_issue = -100;
    request_open = 1'b0;
    mdu_request_open = 1'b0;
    latency_worst = 0;
    latency_worst_taken = 0;
    latency_samples = 0;
    latency_samples_with_divide = 0;
    mdu_samples = 0;
    for (int burst = 0; burst < BURST_LIMIT; burst++) begin
      phase_samples[burst] = 0;
      phase_worst[burst] = 0;
      phase_worst_taken[burst] = 0;
    end
  end

  // The slow load that opens a phase counts in the figure but not in its phase
  function automatic int phase_of(input int position);
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_kind[burst] != PHASE_PAUSE && position > burst_start[burst] && position < burst_end[burst]) return burst;
    end
    return -1;
  endfunction

  function automatic void add_sample(input taken_t taken, input int issue);
    int latency;
    latency = issue - taken.cycle;
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_taken = taken.cycle;
    end
    if (taken.phase >= 0) begin
      phase_samples[taken.phase] = phase_samples[taken.phase] + 1;
      if (latency > phase_worst[taken.phase]) begin
        phase_worst[taken.phase] = latency;
        phase_worst_taken[taken.phase] = taken.cycle;
      end
    end
    if (trace_ports) $display("%0d: issue latency %0d, taken in %0d", cycle, latency, taken.cycle);
  endfunction

  always @(posedge clk) begin
    taken_t taken;
    int issue;
    if (test == "latency" && !core_in_reset) begin
      if (fe_valid[0] && fe_ready) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (fe_valid[slot]) begin
            taken.cycle = cycle;
            taken.phase = phase_of(taken_count);
            if (fe_uop[slot][2:0] == 3'd2 || fe_uop[slot][2:0] == 3'd3 || fe_uop[slot][2:0] == 3'd5 || fe_uop[slot][2:0] == 3'd6) begin
              accepted_memory.push_back(taken);
            end
            if (fe_uop[slot][2:0] == 3'd4) accepted_mdu.push_back(taken);
            taken_count = taken_count + 1;
          end
        end
      end
      if (lsu_req_valid && !request_open) begin
        if (accepted_memory.size() == 0) fail(cycle, "LSU request with no memory instruction taken");
        taken = accepted_memory.pop_front();
        issue = cycle - 3;
        if (lsu_req_kind == 2'd0 && previous_issue <= taken.cycle + 2) begin
          latency_samples = latency_samples + 1;
          if (mdu_outstanding > 0 || mdu_req_valid) latency_samples_with_divide = latency_samples_with_divide + 1;
          add_sample(taken, issue);
        end
        previous_issue = issue;
      end
      request_open = lsu_req_valid && !lsu_req_ready;
      if (mdu_req_valid && !mdu_request_open) begin
        if (accepted_mdu.size() == 0) fail(cycle, "MDU request with no MDU operation taken");
        taken = accepted_mdu.pop_front();
        issue = cycle - 3;
        if (taken.phase >= 0 && mdu_phase(burst_kind[taken.phase]) && previous_mdu_issue <= taken.cycle + 2) begin
          mdu_samples = mdu_samples + 1;
          add_sample(taken, issue);
        end
        previous_mdu_issue = issue;
      end
      mdu_request_open = mdu_req_valid && !mdu_req_ready;
    end
  end

  function automatic logic mdu_phase(input int kind);
    return kind == PHASE_MDU || kind == PHASE_MDU_BESIDE_LOAD || kind == PHASE_MDU_BESIDE_STORE;
  endfunction

  function automatic string phase_name(input int burst);
    case (burst_kind[burst])
      PHASE_LOADS: return $sformatf("loads behind %0d waiting branches", burst_waiting[burst]);
      PHASE_MDU: return $sformatf("MDU operations behind %0d waiting store addresses", burst_waiting[burst]);
      PHASE_LOAD_BESIDE_BRANCH: return $sformatf("a load beside a branch behind %0d waiting branches", burst_waiting[burst]);
      PHASE_LOAD_BESIDE_STORE: return $sformatf("a load beside a store behind %0d waiting branches", burst_waiting[burst]);
      PHASE_MDU_BESIDE_LOAD: return $sformatf("an MDU operation beside a load behind %0d waiting store addresses", burst_waiting[burst]);
      default: return $sformatf("an MDU operation beside a store behind %0d waiting store addresses", burst_waiting[burst]);
    endcase
  endfunction

  // AXI accesses
  task automatic axi_read_expect(input logic [11:0] address, input logic [1:0] expected_response, output logic [31:0] data);
    logic [1:0] response;
    int address_cycle;
    int data_cycle;
    int waited;
    logic lost;
    axi.read(address, data, response, address_cycle, data_cycle, waited, lost);
    if (lost) fail(cycle, $sformatf("AXI read of %h lost", address));
    if (response != expected_response) fail(cycle, $sformatf("AXI read of %h answered %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic axi_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input logic [1:0] expected_response, output int data_cycle);
    logic [1:0] response;
    logic lost;
    axi.write(address, data, strobe, response, data_cycle, lost);
    if (lost) fail(cycle, $sformatf("AXI write of %h lost", address));
    if (response != expected_response) fail(cycle, $sformatf("AXI write of %h answered %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read_expect(address, RESPONSE_OKAY, data);
    if (data != expected) fail(cycle, $sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int data_cycle;
    axi_write_expect(address, data, strobe, RESPONSE_OKAY, data_cycle);
  endtask

  // Low word then high word, so the high word comes from the same snapshot
  task automatic read_counter(input int number, output logic [47:0] value, output int address_cycle, output int data_cycle);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    int waited;
    logic lost;
    axi.read(ADDRESS_COUNTERS + 12'(8 * number), low, response, address_cycle, data_cycle, waited, lost);
    if (lost || response != RESPONSE_OKAY) fail(cycle, $sformatf("read of counter %0d failed", number));
    axi_read_expect(ADDRESS_COUNTERS + 12'(8 * number + 4), RESPONSE_OKAY, high);
    if (high[31:16] != 16'h0) fail(cycle, $sformatf("counter %0d high word %h has bits above 47", number, high));
    value = {high[15:0], low};
  endtask

  task automatic expect_counter(input int number, input int expected);
    logic [47:0] value;
    int address_cycle;
    int data_cycle;
    read_counter(number, value, address_cycle, data_cycle);
    if (value != 48'(expected)) fail(cycle, $sformatf("counter %0d reads %0d, expected %0d", number, value, expected));
  endtask

  // The cycle count is sampled between the read address and the read data
  task automatic expect_cycles();
    logic [47:0] value;
    int address_cycle;
    int data_cycle;
    read_counter(COUNTER_CYCLES, value, address_cycle, data_cycle);
    if (value + 48'(cycles_origin) + 2 < 48'(address_cycle) || value + 48'(cycles_origin) > 48'(data_cycle + 1)) begin
      fail(cycle, $sformatf("cycles counter reads %0d, expected %0d to %0d", value,
                            address_cycle - cycles_origin - 2, data_cycle + 1 - cycles_origin));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sweep_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read_expect(ADDRESS_STATUS, RESPONSE_OKAY, status);
      polls = polls + 1;
      if (polls > 100) fail(cycle, "slice-table sweep never ends");
    end while (status[0]);
  endtask

  // Counters against the events seen at the ports and the model's counts
  task automatic check_counters();
    logic [47:0] value;
    int address_cycle;
    int data_cycle;
    expect_cycles();
    expect_counter(COUNTER_RETIRED, seen_retired);
    expect_counter(COUNTER_MISPREDICTS, seen_mispredicts);
    expect_counter(COUNTER_TRAPS, seen_traps);
    expect_counter(COUNTER_STALLS, seen_stalls);
    if (seen_retired != model_retired) fail(cycle, $sformatf("%0d retired, the model retires %0d", seen_retired, model_retired));
    if (seen_traps != model_traps) fail(cycle, $sformatf("%0d traps, the model takes %0d", seen_traps, model_traps));
    if (model_mispredicts_exact && seen_mispredicts != model_mispredicts) begin
      fail(cycle, $sformatf("%0d mispredict redirects, the model has %0d", seen_mispredicts, model_mispredicts));
    end
    read_counter(COUNTER_BYPASS, value, address_cycle, data_cycle);
    if (value < 48'(model_memory_operations)) begin
      fail(cycle, $sformatf("bypass_dispatched %0d is below the %0d memory instructions", value, model_memory_operations));
    end
    $display("counters: %0d retired, %0d mispredicts, %0d traps, %0d stalls, %0d bypass dispatched",
             seen_retired, seen_mispredicts, seen_traps, seen_stalls, value);
  endtask

  // Slice training: at each checkpoint the front end stops, the block drains
  // and the counters are read. The retire count and, with steering off, the
  // bypass count are exact in every window. With steering on, the bypass and
  // training counts are exact in every window that the model marks exact:
  // those in which no lookup can take a training write's bank, among them
  // the steady window of each loop.
  task automatic check_checkpoints(input logic steering);
    logic [47:0] retired;
    logic [47:0] bypass;
    logic [47:0] written;
    logic [47:0] dropped;
    logic [47:0] previous_retired;
    logic [47:0] previous_bypass;
    logic [47:0] previous_written;
    logic [47:0] previous_dropped;
    int address_cycle;
    int data_cycle;
    int waited;
    int exact_windows;
    previous_retired = '0;
    previous_bypass = '0;
    previous_written = '0;
    previous_dropped = '0;
    exact_windows = 0;
    for (int number = 0; number < checkpoint_total; number++) begin
      waited = 0;
      while (!(front_end_paused && front_end_in_flight == 0 && lsu_outstanding == 0 && drain_empty && mdu_outstanding == 0)) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 5000) fail(cycle, $sformatf("checkpoint %0d never reached", number));
      end
      wait_cycles(8);
      read_counter(COUNTER_RETIRED, retired, address_cycle, data_cycle);
      read_counter(COUNTER_BYPASS, bypass, address_cycle, data_cycle);
      read_counter(COUNTER_TRAINING_WRITTEN, written, address_cycle, data_cycle);
      read_counter(COUNTER_TRAINING_DROPPED, dropped, address_cycle, data_cycle);
      $display("checkpoint %0d after %0d instructions: %0d retired, %0d bypass dispatched, %0d training writes, %0d dropped",
               number, checkpoint_position[number], retired - previous_retired, bypass - previous_bypass,
               written - previous_written, dropped - previous_dropped);
      if (number > 0 && checkpoint_sweep[number - 1]) begin
        $display("checkpoint %0d closes a loop run whole from a cleared table: expected %0d bypass dispatched, %0d training writes, %0d dropped",
                 number, steering ? checkpoint_bypass[number] : checkpoint_plain[number],
                 steering ? checkpoint_written[number] : 0, steering ? checkpoint_dropped[number] : 0);
      end
      if (retired - previous_retired != 48'(checkpoint_retired[number])) begin
        fail(cycle, $sformatf("%0d retired before checkpoint %0d, expected %0d", retired - previous_retired, number, checkpoint_retired[number]));
      end
      if (!steering) begin
        if (bypass - previous_bypass != 48'(checkpoint_plain[number])) begin
          fail(cycle, $sformatf("bypass_dispatched %0d before checkpoint %0d with steering disabled, expected %0d",
                                bypass - previous_bypass, number, checkpoint_plain[number]));
        end
        if (written != 0 || dropped != 0) fail(cycle, "training writes with training disabled");
      end else if (checkpoint_exact[number]) begin
        exact_windows = exact_windows + 1;
        if (bypass - previous_bypass != 48'(checkpoint_bypass[number])
            || written - previous_written != 48'(checkpoint_written[number])
            || dropped - previous_dropped != 48'(checkpoint_dropped[number])) begin
          fail(cycle, $sformatf("window before checkpoint %0d: %0d bypass dispatched, %0d training writes, %0d dropped, expected %0d, %0d and %0d",
                                number, bypass - previous_bypass, written - previous_written, dropped - previous_dropped,
                                checkpoint_bypass[number], checkpoint_written[number], checkpoint_dropped[number]));
        end
      end
      previous_retired = retired;
      previous_bypass = bypass;
      previous_written = written;
      previous_dropped = dropped;

      // A loop checked whole starts from a cleared slice table
      if (checkpoint_sweep[number]) begin
        write_register(ADDRESS_COMMAND, 32'h1, 4'hF);
        wait_cycles(4);
        wait_sweep_end();
        $display("slice table cleared before resuming at checkpoint %0d", number);
      end
      #(delay);
      front_end_resume = 1'b1;
      @(posedge clk);
      #(delay);
      front_end_resume = 1'b0;
    end
    if (checkpoint_total == 0 || (steering && exact_windows == 0)) fail(cycle, "no checkpoint in the slice-training case");
  endtask

  task automatic wait_until_idle();
    int waited;
    waited = 0;
    while (!front_end_done) @(posedge clk);
    while (lsu_outstanding != 0 || !drain_empty || mdu_outstanding != 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 5000) fail(cycle, "LSU or MDU never became idle");
    end
    wait_cycles(40);
  endtask

  task automatic finish_run();
    @(posedge clk);
    #(delay);
    final_check = 1'b1;
    @(posedge clk);
    #(delay);
    final_check = 1'b0;
    @(posedge clk);
    $display("%0d core cycles; port 3 contention cycles %0d, release with flush %0d, release with drained still high %0d",
             cycle, contention_cycles, release_with_flush_cycles, stale_drained_cycles);
    $display("port 3: %0d contentions between buffer heads; responses taken in a flush cycle: %0d LSU, %0d MDU",
             port3_contentions, lsu_flush_responses, mdu_flush_responses);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // Test sequences
  task automatic run_axi_registers();
    logic [31:0] data;
    int data_cycle;
    int address_cycle;
    logic [47:0] first;
    logic [47:0] second;
    logic same_cycle;
    logic [11:0] unmapped [5];
    logic [31:0] queued_data [3];
    logic [1:0] queued_responses [3];

    // Counters after the program, then cleared by a write whatever the strobes
    check_counters();
    write_register(ADDRESS_COUNTERS + 12'(8 * COUNTER_RETIRED), 32'hFFFF_FFFF, 4'h0);
    expect_counter(COUNTER_RETIRED, 0);
    write_register(ADDRESS_COUNTERS + 12'(8 * COUNTER_TRAPS + 4), 32'h0, 4'hF);
    expect_counter(COUNTER_TRAPS, seen_traps);
    axi_write_expect(ADDRESS_COUNTERS + 12'(8 * COUNTER_CYCLES), 32'h0, 4'hF, RESPONSE_OKAY, data_cycle);
    cycles_origin = data_cycle + 1;
    expect_cycles();

    // Clear all by COMMAND
    axi_write_expect(ADDRESS_COMMAND, 32'h2, 4'hF, RESPONSE_OKAY, data_cycle);
    cycles_origin = data_cycle + 1;
    for (int n = 1; n < 8; n++) expect_counter(n, 0);
    expect_cycles();

    // Counting disabled holds every counter
    write_register(ADDRESS_CONTROL, 32'h3, 4'hF);
    read_counter(COUNTER_CYCLES, first, address_cycle, data_cycle);
    wait_cycles(30);
    read_counter(COUNTER_CYCLES, second, address_cycle, data_cycle);
    if (first != second) fail(cycle, $sformatf("cycles counted while counting was disabled: %0d then %0d", first, second));
    write_register(ADDRESS_CONTROL, 32'h7, 4'hF);
    read_counter(COUNTER_CYCLES, second, address_cycle, data_cycle);
    if (second <= first) fail(cycle, "cycles not counted after counting was enabled again");

    // Clearing sweep, and a COMMAND during a sweep restarts it
    axi_write_expect(ADDRESS_COMMAND, 32'h1, 4'hF, RESPONSE_OKAY, data_cycle);
    axi_read_expect(ADDRESS_STATUS, RESPONSE_OKAY, data);
    if (data != 32'h1) fail(cycle, $sformatf("STATUS %h right after a sweep command", data));
    wait_sweep_end();
    if (cycle > data_cycle + 64 + 40) fail(cycle, "sweep longer than 64 cycles");
    axi_write_expect(ADDRESS_COMMAND, 32'h1, 4'hF, RESPONSE_OKAY, data_cycle);
    wait_cycles(40);
    axi_write_expect(ADDRESS_COMMAND, 32'h1, 4'hF, RESPONSE_OKAY, data_cycle);
    wait_cycles(44);
    axi_read_expect(ADDRESS_STATUS, RESPONSE_OKAY, data);
    if (!data[0]) fail(cycle, "a sweep command during a sweep did not restart it");
    wait_sweep_end();

    // A write and a read of CONTROL in the same cycle
    axi.write_read_together(ADDRESS_CONTROL, 32'h6, data, same_cycle);
    if (!same_cycle) fail(cycle, "write and read of CONTROL were not taken in the same cycle");
    if (data != 32'h7) fail(cycle, $sformatf("CONTROL read beside a write of 6 returns %h, expected the old 7", data));
    expect_register(ADDRESS_CONTROL, 32'h6);
    write_register(ADDRESS_CONTROL, 32'h7, 4'hF);

    // Three reads and three writes queued in the slave's buffers
    axi.read_queue('{ADDRESS_ID, ADDRESS_CONTROL, 12'h010}, queued_data, queued_responses);
    if (queued_data[0] != IDENTIFIER || queued_data[1] != 32'h7 || queued_data[2] != 32'h0
        || queued_responses[0] != RESPONSE_OKAY || queued_responses[1] != RESPONSE_OKAY || queued_responses[2] != RESPONSE_SLVERR) begin
      fail(cycle, $sformatf("queued reads returned %h, %h, %h answered %0d, %0d, %0d",
                            queued_data[0], queued_data[1], queued_data[2], queued_responses[0], queued_responses[1], queued_responses[2]));
    end
    axi.write_queue('{ADDRESS_CONTROL, 12'h010, ADDRESS_CONTROL}, '{32'h5, 32'hFFFF_FFFF, 32'h6}, queued_responses);
    if (queued_responses[0] != RESPONSE_OKAY || queued_responses[1] != RESPONSE_SLVERR || queued_responses[2] != RESPONSE_OKAY) begin
      fail(cycle, $sformatf("queued writes answered %0d, %0d, %0d", queued_responses[0], queued_responses[1], queued_responses[2]));
    end
    expect_register(ADDRESS_CONTROL, 32'h6);
    write_register(ADDRESS_CONTROL, 32'h7, 4'hF);

    // Identifier, read only, address bits 1:0 ignored
    expect_register(ADDRESS_ID, IDENTIFIER);
    expect_register(12'h003, IDENTIFIER);
    write_register(ADDRESS_ID, 32'h0, 4'hF);
    expect_register(ADDRESS_ID, IDENTIFIER);

    // COMMAND reads 0, STATUS is read only
    expect_register(ADDRESS_COMMAND, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    write_register(ADDRESS_STATUS, 32'h3, 4'hF);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Unmapped addresses
    unmapped[0] = 12'h010;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h140;
    unmapped[3] = 12'h7FC;
    unmapped[4] = 12'hFFC;
    foreach (unmapped[i]) begin
      axi_read_expect(unmapped[i], RESPONSE_SLVERR, data);
      if (data != 32'h0) fail(cycle, $sformatf("unmapped %h reads %h", unmapped[i], data));
      axi_write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR, data_cycle);
    end
    expect_register(ADDRESS_CONTROL, 32'h7);
    expect_register(ADDRESS_ID, IDENTIFIER);

    // CONTROL and its strobes
    write_register(ADDRESS_CONTROL, 32'h5, 4'hF);
    expect_register(ADDRESS_CONTROL, 32'h5);
    write_register(ADDRESS_CONTROL, 32'h0, 4'h0);
    expect_register(ADDRESS_CONTROL, 32'h5);
    write_register(ADDRESS_CONTROL, 32'h2, 4'h1);
    expect_register(ADDRESS_CONTROL, 32'h2);
    write_register(ADDRESS_CONTROL, 32'h0, 4'hE);
    expect_register(ADDRESS_CONTROL, 32'h2);
    write_register(ADDRESS_CONTROL, 32'h7, 4'hF);
    expect_register(12'h006, 32'h7);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int waited;
    int data_cycle;
    waited = 0;
    while (!(cycle > 150 && lsu_outstanding > 0 && unreleased_stores > 0 && mdu_outstanding > 0)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 5000 || front_end_done) fail(cycle, "no cycle with loads, stores and divides in flight");
    end

    // The MDU holds its request ready low until a request waits, so that mdu_req_valid may not show in the reset
    #(delay);
    hold_mdu_requests = 1'b1;
    while (!(mdu_req_valid && !mdu_req_ready)) begin
      @(posedge clk);
      #(delay);
      waited = waited + 1;
      if (waited > 5000 || front_end_done) fail(cycle, "no MDU request waiting");
    end
    $display("core reset at cycle %0d with %0d LSU requests, %0d unreleased stores and %0d divides in flight, and an MDU request waiting",
             cycle, lsu_outstanding, unreleased_stores, mdu_outstanding);
    rst_n = 1'b0;
    second_phase = 1'b1;
    wait_cycles(2);

    // AXI keeps working, counters read 0 and drop writes
    expect_register(ADDRESS_COUNTERS, 32'h0);
    expect_register(ADDRESS_COUNTERS + 12'(8 * COUNTER_RETIRED), 32'h0);
    axi_write_expect(ADDRESS_COUNTERS + 12'(8 * COUNTER_BYPASS), 32'h0, 4'hF, RESPONSE_OKAY, data_cycle);
    axi_read_expect(ADDRESS_STATUS, RESPONSE_OKAY, data);
    if (data[31:1] != 31'h1) fail(cycle, $sformatf("STATUS %h during core reset", data));
    expect_register(ADDRESS_ID, IDENTIFIER);
    if (!core_in_reset) fail(cycle, "core reset ended before the AXI checks");
    wait_cycles(4);
    @(posedge clk);
    #(delay);
    rst_n = 1'b1;
    hold_mdu_requests = 1'b0;
    wait_cycles(3);

    axi_read_expect(ADDRESS_STATUS, RESPONSE_OKAY, data);
    if (data != 32'h1) fail(cycle, $sformatf("STATUS %h after core reset, expected a sweep running", data));
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [47:0] first;
    logic [47:0] second;
    int address_cycle;
    int data_cycle;
    int waited;
    logic lost;

    wait_cycles(100);
    write_register(ADDRESS_CONTROL, 32'h3, 4'hF);
    read_counter(COUNTER_CYCLES, first, address_cycle, data_cycle);
    wait_cycles(20);
    read_counter(COUNTER_CYCLES, second, address_cycle, data_cycle);
    if (first != second) fail(cycle, "cycles counted while counting was disabled");

    // Reset with a write and a read response pending
    axi.write_request(ADDRESS_CONTROL, 32'h3, 4'hF);
    axi.read_address(ADDRESS_ID, address_cycle);
    axi_rst_n = 1'b0;
    repeat (40) @(posedge axi_clk);
    if (axi_reset_retires == 0) fail(cycle, "the core retired nothing during the AXI reset");
    fork
      axi.read(ADDRESS_CONTROL, data, response, address_cycle, data_cycle, waited, lost);
      begin
        @(posedge axi_clk);
        #(delay);
        axi_rst_n = 1'b1;
      end
    join
    if (lost || response != RESPONSE_OKAY) fail(cycle, "read in the first cycle after AXI reset failed");
    if (waited != 0) fail(cycle, $sformatf("read in the first cycle after AXI reset waited %0d cycles", waited));
    if (data != 32'h7) fail(cycle, $sformatf("CONTROL %h after AXI reset, expected 7", data));
    read_counter(COUNTER_CYCLES, first, address_cycle, data_cycle);
    wait_cycles(20);
    read_counter(COUNTER_CYCLES, second, address_cycle, data_cycle);
    if (second <= first) fail(cycle, "counting did not resume with the reset CONTROL");
    $display("AXI reset: %0d retire cycles during it", axi_reset_retires);
  endtask

  initial begin
    int seed;
    test = test_name();
    settings = settings_for_test(test);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    load_figures(case_for_test(test));
    if (second_case_for_test(test) != "") load_figures(second_case_for_test(test));
    $display("test %s, clock %0.3f ns", test, period_ns);

    front_end_enable = test != "pointer_chase" && test != "pointer_chase_unsteered";
    repeat (10) @(posedge clk);
    @(posedge axi_clk);
    #(delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    case (test)
      "pointer_chase", "pointer_chase_unsteered": begin
        if (test == "pointer_chase_unsteered") write_register(ADDRESS_CONTROL, 32'h4, 4'hF);
        wait_sweep_end();
        @(posedge clk);
        #(delay);
        front_end_enable = 1'b1;
        check_checkpoints(test == "pointer_chase");
        wait_until_idle();
        check_counters();
      end
      "core_reset": begin
        run_core_reset();
        wait_until_idle();
        check_counters();
      end
      "axi_reset": begin
        run_axi_reset();
        wait_until_idle();
      end
      "axi_registers": begin
        wait_until_idle();
        run_axi_registers();
      end
      "workload", "latency", "mispredict_trap", "backpressure", "fence_order", "dependent_pairs", "random": begin
        wait_until_idle();
        check_counters();
      end
      default: fail(cycle, {"unknown test ", test});
    endcase

    // Figures and scenario checks
    // The goal judges the lowest rate, so a rate under two is not a failure of the run
    if (test == "workload") begin
      real rate;
      real lowest;
      lowest = 2.0;
      if (window_total != 3) fail(cycle, $sformatf("%0d rate windows in the case, expected 3", window_total));
      for (int window = 0; window < window_total; window++) begin
        if (window_start_cycle[window] < 0 || window_stop_cycle[window] <= window_start_cycle[window]) begin
          fail(cycle, $sformatf("steady window of %s not reached", window_name(window_kind[window])));
        end
        rate = real'(window_stop_count[window] - window_start_count[window])
               / real'(window_stop_cycle[window] - window_start_cycle[window]);
        $display("steady window, %s: %0d instructions in %0d cycles, cycles %0d to %0d, rate %0.3f",
                 window_name(window_kind[window]), window_stop_count[window] - window_start_count[window],
                 window_stop_cycle[window] - window_start_cycle[window], window_start_cycle[window],
                 window_stop_cycle[window], rate);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE sustained_ipc %0.3f", lowest);
    end
    if (test == "latency") begin
      if (lsu_flush_count != 0) fail(cycle, "the latency run flushed, so its requests do not follow its memory instructions");
      $display("issue latency: %0d load samples, %0d beside a divide in flight, %0d MDU samples",
               latency_samples, latency_samples_with_divide, mdu_samples);
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_kind[burst] != PHASE_PAUSE) begin
          $display("issue latency, %s: %0d samples, worst %0d cycles, taken in cycle %0d",
                   phase_name(burst), phase_samples[burst], phase_worst[burst], phase_worst_taken[burst]);
        end
      end
      $display("FIGURE issue_latency %0d", latency_worst);
      if (latency_samples < 40 || latency_samples_with_divide < 10) fail(cycle, "too few issue latency samples");
      if (burst_total != 12) fail(cycle, $sformatf("%0d bursts in the case, expected 12", burst_total));
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_kind[burst] != PHASE_PAUSE && phase_samples[burst] == 0) fail(cycle, {"no issue latency sample in the phase of ", phase_name(burst)});
      end
      if (latency_worst > LATENCY_LIMIT) begin
        fail(cycle, $sformatf("issue latency %0d cycles for an instruction taken in cycle %0d, over the limit of %0d",
                              latency_worst, latency_worst_taken, LATENCY_LIMIT));
      end
    end
    if (test == "backpressure") begin
      if (contention_cycles < 3) fail(cycle, $sformatf("only %0d cycles of port 3 contention", contention_cycles));
      $display("store data held %0d cycles, %0d mispredict redirects meanwhile", data_stall_cycles, redirects_while_data_stalled);
      if (redirects_while_data_stalled == 0) fail(cycle, "no mispredict redirect while store data was held");
      if (lsu_flush_responses == 0 || mdu_flush_responses == 0) fail(cycle, "no LSU or no MDU response taken in a flush cycle");
    end
    if (test == "mispredict_trap") begin
      $display("%0d stores retired beside a mispredicted branch, %0d old-path pairs taken in the cycle before a trap",
               store_with_mispredict, pairs_taken_before_trap);
      if (pairs_taken_before_trap == 0) fail(cycle, "no old-path pair taken in the cycle before a trap");
      if (store_with_mispredict == 0) fail(cycle, "no store retired in the same cycle as a mispredicted branch");
      if (stale_drained_cycles == 0) fail(cycle, "no release seen with lsu_drained still high");
    end
    finish_run();
  end

endmodule
