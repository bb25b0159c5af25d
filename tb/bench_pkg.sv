package bench_pkg;

  // Memory map, as in the model
  localparam logic [31:0] HANDLER_PC = 32'h0000_0800;
  localparam logic [31:0] DATA_BASE = 32'h0001_0000;
  localparam logic [31:0] DATA_END = 32'h0001_4000;
  localparam int DATA_WORDS = 4096;
  localparam int IMAGE_LIMIT = 4096;
  localparam logic [31:0] SLOW_BASE = 32'h0001_3000;
  localparam logic [31:0] SLOW_END = 32'h0001_3100;
  localparam logic [31:0] DATA_TRIGGER = 32'h0BAD_F00D;
  // Addresses off x0, decoded by address bits 13:2 onto the data words from 0x0001_0400
  localparam logic [31:0] LOW_BASE = 32'h0000_0400;
  localparam logic [31:0] LOW_END = 32'h0000_0800;

  // Trace records
  localparam int RECORD_LIMIT = 4096;
  localparam logic [3:0] RECORD_RETIRE = 4'd1;
  localparam logic [3:0] RECORD_TRAP = 4'd2;
  localparam logic [3:0] RECORD_RETIRE_RUN = 4'd3;
  localparam logic [3:0] RECORD_LSU = 4'd4;
  localparam logic [3:0] RECORD_STORE_DATA = 4'd5;
  localparam logic [3:0] RECORD_MDU = 4'd6;
  localparam logic [3:0] RECORD_FLUSH = 4'd7;
  localparam logic [3:0] RECORD_COUNTS = 4'd8;
  localparam logic [3:0] RECORD_WINDOW = 4'd9;
  localparam logic [3:0] RECORD_START = 4'd10;
  localparam logic [3:0] RECORD_PREDICTOR = 4'd11;
  localparam logic [3:0] RECORD_IGNORE = 4'd12;
  localparam logic [3:0] RECORD_CHECKPOINT = 4'd13;
  localparam int CHECKPOINT_LIMIT = 160;
  localparam logic [3:0] RECORD_BURST = 4'd14;
  localparam int BURST_LIMIT = 16;
  localparam int WINDOW_LIMIT = 4;

  // Latency phases
  localparam int PHASE_PAUSE = 0;
  localparam int PHASE_LOADS = 1;
  localparam int PHASE_MDU = 2;
  localparam int PHASE_LOAD_BESIDE_BRANCH = 3;
  localparam int PHASE_LOAD_BESIDE_STORE = 4;
  localparam int PHASE_MDU_BESIDE_LOAD = 5;
  localparam int PHASE_MDU_BESIDE_STORE = 6;
  localparam int LATENCY_LIMIT = 5;

  // AXI register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
  localparam logic [31:0] IDENTIFIER = 32'h5754_0100;
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  localparam int COUNTER_CYCLES = 0;
  localparam int COUNTER_RETIRED = 1;
  localparam int COUNTER_BYPASS = 2;
  localparam int COUNTER_TRAINING_WRITTEN = 3;
  localparam int COUNTER_TRAINING_DROPPED = 4;
  localparam int COUNTER_MISPREDICTS = 5;
  localparam int COUNTER_TRAPS = 6;
  localparam int COUNTER_STALLS = 7;

  // Environment of one run
  typedef struct packed {
    int front_end_gap_percent;
    int front_end_memory_gap_percent;
    int front_end_single_percent;
    int front_end_window;
    int request_ready_percent;
    int data_ready_percent;
    logic data_wait_one_cycle;
    int lsu_latency_minimum;
    int lsu_latency_maximum;
    int lsu_response_gap_percent;
    int drain_delay;
    int slow_latency;
    int data_stall_cycles;
    int mdu_ready_percent;
    int mdu_latency_minimum;
    int mdu_latency_maximum;
    int mdu_response_gap_percent;
    int watchdog_cycles;
  } settings_t;

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  function automatic string case_for_test(input string test);
    if (test == "pointer_chase_unsteered") return "pointer_chase";
    return test;
  endfunction

  function automatic string second_case_for_test(input string test);
    if (test == "core_reset") return "core_reset_after_reset";
    return "";
  endfunction

  function automatic settings_t settings_for_test(input string test);
    settings_t settings;
    settings.front_end_gap_percent = 0;
    settings.front_end_memory_gap_percent = 0;
    settings.front_end_single_percent = 0;
    settings.front_end_window = 0;
    settings.request_ready_percent = 100;
    settings.data_ready_percent = 100;
    settings.data_wait_one_cycle = 1'b0;
    settings.lsu_latency_minimum = 1;
    settings.lsu_latency_maximum = 3;
    settings.lsu_response_gap_percent = 0;
    settings.drain_delay = 2;
    settings.slow_latency = 40;
    settings.data_stall_cycles = 0;
    settings.mdu_ready_percent = 100;
    settings.mdu_latency_minimum = 2;
    settings.mdu_latency_maximum = 6;
    settings.mdu_response_gap_percent = 0;
    settings.watchdog_cycles = 2000;
    case (test)
      // A latency of 0 answers in the cycle after the request transfer
      "workload": begin
        settings.lsu_latency_minimum = 0;
        settings.lsu_latency_maximum = 0;
      end
      "latency": begin
        settings.front_end_memory_gap_percent = 60;
        settings.front_end_window = 40;
        settings.lsu_latency_minimum = 0;
        settings.lsu_latency_maximum = 0;
        settings.slow_latency = 120;
        settings.mdu_latency_minimum = 12;
        settings.mdu_latency_maximum = 20;
      end
      "pointer_chase", "pointer_chase_unsteered": begin
        settings.lsu_latency_minimum = 2;
        settings.lsu_latency_maximum = 6;
        settings.lsu_response_gap_percent = 10;
      end
      "mispredict_trap": begin
        settings.request_ready_percent = 80;
        settings.data_ready_percent = 80;
        settings.lsu_latency_maximum = 8;
        settings.lsu_response_gap_percent = 20;
        settings.drain_delay = 40;
        settings.data_stall_cycles = 20;
      end
      "backpressure": begin
        settings.front_end_gap_percent = 20;
        settings.front_end_single_percent = 20;
        settings.request_ready_percent = 50;
        settings.data_ready_percent = 40;
        settings.lsu_latency_maximum = 12;
        settings.lsu_response_gap_percent = 40;
        settings.drain_delay = 3;
        settings.data_stall_cycles = 80;
        settings.data_wait_one_cycle = 1'b1;
        settings.mdu_ready_percent = 50;
        settings.mdu_latency_minimum = 1;
        settings.mdu_latency_maximum = 12;
        settings.mdu_response_gap_percent = 40;
      end
      "fence_order": begin
        settings.request_ready_percent = 90;
        settings.data_ready_percent = 90;
        settings.lsu_latency_maximum = 4;
        settings.lsu_response_gap_percent = 10;
        settings.drain_delay = 6;
        settings.slow_latency = 50;
      end
      "core_reset": begin
        settings.front_end_gap_percent = 10;
        settings.front_end_single_percent = 10;
        settings.request_ready_percent = 70;
        settings.data_ready_percent = 70;
        settings.lsu_latency_minimum = 2;
        settings.lsu_latency_maximum = 15;
        settings.lsu_response_gap_percent = 20;
        settings.drain_delay = 10;
        settings.mdu_ready_percent = 70;
        settings.mdu_latency_minimum = 8;
        settings.mdu_latency_maximum = 30;
        settings.mdu_response_gap_percent = 20;
      end
      "axi_reset": begin
        settings.front_end_gap_percent = 10;
        settings.front_end_single_percent = 10;
        settings.request_ready_percent = 80;
        settings.data_ready_percent = 80;
        settings.lsu_latency_maximum = 10;
        settings.lsu_response_gap_percent = 20;
        settings.drain_delay = 4;
        settings.slow_latency = 20;
        settings.mdu_ready_percent = 80;
        settings.mdu_latency_maximum = 12;
        settings.mdu_response_gap_percent = 20;
      end
      "random": begin
        settings.front_end_gap_percent = 15;
        settings.front_end_single_percent = 15;
        settings.request_ready_percent = 70;
        settings.data_ready_percent = 70;
        settings.lsu_latency_maximum = 12;
        settings.lsu_response_gap_percent = 25;
        settings.drain_delay = 5;
        settings.mdu_ready_percent = 70;
        settings.mdu_latency_minimum = 1;
        settings.mdu_latency_maximum = 16;
        settings.mdu_response_gap_percent = 25;
      end
      default: ;
    endcase
    return settings;
  endfunction

  // Tasks drive a quarter period after the edge, so no process sees the new value at that edge
  function automatic real drive_delay();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    return period_ns / 4.0;
  endfunction

  function automatic string case_path(input string case_name, input string kind);
    return {"tests/cases/", case_name, ".", kind, ".hex"};
  endfunction

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int between(input int minimum, input int maximum);
    return minimum + $urandom_range(maximum - minimum);
  endfunction

  function automatic int access_bytes(input logic [2:0] size);
    case (size)
      3'd0, 3'd4: return 1;
      3'd1, 3'd5: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [31:0] multiply_divide(input logic [2:0] function_code,
                                                  input logic [31:0] a,
                                                  input logic [31:0] b);
    logic signed [63:0] product_signed;
    logic [63:0] product_unsigned;
    logic signed [63:0] product_mixed;
    case (function_code)
      3'd0: begin
        product_unsigned = {32'b0, a} * {32'b0, b};
        return product_unsigned[31:0];
      end
      3'd1: begin
        product_signed = 64'($signed(a)) * 64'($signed(b));
        return product_signed[63:32];
      end
      3'd2: begin
        product_mixed = 64'($signed(a)) * $signed({32'b0, b});
        return product_mixed[63:32];
      end
      3'd3: begin
        product_unsigned = {32'b0, a} * {32'b0, b};
        return product_unsigned[63:32];
      end
      3'd4: begin
        if (b == 0) return 32'hFFFF_FFFF;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return a;
        return $signed(a) / $signed(b);
      end
      3'd5: begin
        if (b == 0) return 32'hFFFF_FFFF;
        return a / b;
      end
      3'd6: begin
        if (b == 0) return a;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'h0;
        return $signed(a) % $signed(b);
      end
      default: begin
        if (b == 0) return a;
        return a % b;
      end
    endcase
  endfunction

  logic failed = 1'b0;

  function automatic void fail(input int cycle, input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

endpackage
