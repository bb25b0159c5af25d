// Multiply/divide unit answering out of order after a random latency. A
// marked MDU operation issues from the bypass queue, so requests may leave out
// of program order. Each request since the last flush must match one of the
// model's requests of that stretch, oldest first, unless a flush is still to
// come, when it may belong to a path that the flush removes.
module mdu_model
  import bench_pkg::*;
(
  input  logic clk,
  input  int cycle,
  input  logic core_in_reset,
  input  logic checks_armed,
  input  logic second_phase,
  input  logic final_check,
  input  logic hold_requests,

  input  logic mdu_req_valid,
  output logic mdu_req_ready,
  input  logic [2:0] mdu_req_function,
  input  logic [31:0] mdu_req_operand_a,
  input  logic [31:0] mdu_req_operand_b,
  input  logic [5:0] mdu_req_index,
  input  logic [5:0] mdu_req_destination,
  input  logic mdu_req_write,
  output logic mdu_resp_valid,
  input  logic mdu_resp_ready,
  output logic [31:0] mdu_resp_data,
  output logic [5:0] mdu_resp_index,
  output logic [5:0] mdu_resp_destination,
  output logic mdu_resp_write,
  input  logic mdu_flush,

  output int outstanding
);

  localparam int EXPECTED_LIMIT = 4096;

  typedef struct {
    int serial;
    logic [31:0] result;
    logic [5:0] index;
    logic [5:0] destination;
    logic write;
    int ready_cycle;
  } operation_t;

  settings_t settings;
  string second_case_name;
  logic [127:0] records [RECORD_LIMIT];

  logic [2:0] expected_function [EXPECTED_LIMIT];
  logic [31:0] expected_a [EXPECTED_LIMIT];
  logic [31:0] expected_b [EXPECTED_LIMIT];
  logic expected_write [EXPECTED_LIMIT];
  logic [31:0] expected_result [EXPECTED_LIMIT];
  logic expected_seen [EXPECTED_LIMIT];
  int request_total;
  int flush_requests [EXPECTED_LIMIT];
  int flush_total;
  int matched;
  int flush_index;
  int stretch_start;

  operation_t operations [$];
  int serial;
  int response_serial;
  logic previous_in_reset;
  logic previous_flush;
  logic request_waiting;
  logic [79:0] waiting_request;
  logic phase_loaded;

  task automatic load_expected(input string name);
    logic [127:0] value;
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(case_path(name, "trace"), records);
    request_total = 0;
    flush_total = 0;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      value = records[i];
      case (value[127:124])
        RECORD_MDU: begin
          expected_function[request_total] = value[2:0];
          expected_a[request_total] = value[34:3];
          expected_b[request_total] = value[66:35];
          expected_write[request_total] = value[67];
          expected_result[request_total] = value[99:68];
          expected_seen[request_total] = 1'b0;
          request_total = request_total + 1;
        end
        RECORD_FLUSH: begin
          flush_requests[flush_total] = int'(value[95:64]);
          flush_total = flush_total + 1;
        end
        default: ;
      endcase
    end
    matched = 0;
    flush_index = 0;
    stretch_start = 0;
  endtask

  initial begin
    string test;
    test = test_name();
    settings = settings_for_test(test);
    second_case_name = second_case_for_test(test);
    load_expected(case_for_test(test));
    serial = 0;
    response_serial = -1;
    previous_in_reset = 1'b1;
    previous_flush = 1'b0;
    request_waiting = 1'b0;
    waiting_request = '0;
    phase_loaded = 1'b0;
    mdu_req_ready = 1'b0;
    mdu_resp_valid = 1'b0;
    mdu_resp_data = '0;
    mdu_resp_index = '0;
    mdu_resp_destination = '0;
    mdu_resp_write = 1'b0;
    outstanding = 0;
  end

  always @(posedge clk) begin
    logic request_transfer;
    logic response_transfer;
    logic [79:0] request_payload;
    logic [31:0] result;
    int limit;
    int found;
    int choice;
    int candidates [$];
    operation_t operation;

    // Nothing at the ports counts before reset has acted
    request_transfer = checks_armed && mdu_req_valid && mdu_req_ready;
    response_transfer = checks_armed && mdu_resp_valid && mdu_resp_ready;
    request_payload = {mdu_req_function, mdu_req_operand_a, mdu_req_operand_b, mdu_req_index, mdu_req_destination, mdu_req_write};

    // Port rules
    if (checks_armed) begin
      if (core_in_reset) begin
        if (mdu_req_valid) fail(cycle, "mdu_req_valid high in a core reset cycle");
        if (!mdu_flush) fail(cycle, "mdu_flush low in a core reset cycle");
        if (mdu_resp_ready) fail(cycle, "mdu_resp_ready high in a core reset cycle");
      end
      if (previous_in_reset && !core_in_reset && !mdu_resp_ready) fail(cycle, "mdu_resp_ready low in the first cycle after core reset");
      if (request_waiting && !core_in_reset && !mdu_flush && !previous_flush
          && (!mdu_req_valid || request_payload != waiting_request)) begin
        fail(cycle, "mdu_req withdrawn or changed before it was taken");
      end
    end
    request_waiting = mdu_req_valid && !mdu_req_ready;
    waiting_request = request_payload;

    if (second_phase && !phase_loaded && !core_in_reset && previous_in_reset) begin
      load_expected(second_case_name);
      phase_loaded = 1'b1;
    end

    // Result taken
    if (response_transfer) begin
      foreach (operations[i]) begin
        if (operations[i].serial == response_serial) begin
          operations.delete(i);
          break;
        end
      end
      response_serial = -1;
    end

    // New request
    if (request_transfer) begin
      result = multiply_divide(mdu_req_function, mdu_req_operand_a, mdu_req_operand_b);
      limit = flush_index < flush_total ? flush_requests[flush_index] : request_total;
      found = -1;
      for (int number = stretch_start; number < limit; number++) begin
        if (found < 0 && !expected_seen[number] && mdu_req_function == expected_function[number]
            && mdu_req_operand_a == expected_a[number] && mdu_req_operand_b == expected_b[number]
            && mdu_req_write == expected_write[number]) begin
          found = number;
        end
      end
      if (found >= 0) begin
        if (result != expected_result[found]) begin
          fail(cycle, $sformatf("bench and model disagree on MDU request %0d: %h and %h", found, result, expected_result[found]));
        end
        expected_seen[found] = 1'b1;
        matched = matched + 1;
      end else if (flush_index >= flush_total) begin
        for (int number = stretch_start; number < limit; number++) begin
          if (found < 0 && !expected_seen[number]) found = number;
        end
        fail(cycle, $sformatf("MDU request function %0d a %h b %h write %0d matches no request of the model; the oldest left is %0d, function %0d a %h b %h write %0d",
                              mdu_req_function, mdu_req_operand_a, mdu_req_operand_b, mdu_req_write, found,
                              found >= 0 ? expected_function[found] : 3'd0, found >= 0 ? expected_a[found] : 32'h0,
                              found >= 0 ? expected_b[found] : 32'h0, found >= 0 ? expected_write[found] : 1'b0));
      end
      operation.serial = serial;
      serial = serial + 1;
      operation.result = result;
      operation.index = mdu_req_index;
      operation.destination = mdu_req_destination;
      operation.write = mdu_req_write;
      operation.ready_cycle = cycle + between(settings.mdu_latency_minimum, settings.mdu_latency_maximum);
      operations.push_back(operation);
    end

    // Flush and core reset
    if (mdu_flush && !core_in_reset && !previous_in_reset && checks_armed) begin
      if (flush_index >= flush_total) fail(cycle, "mdu_flush with no flush left in the trace");
      if (matched != flush_requests[flush_index]) begin
        fail(cycle, $sformatf("mdu_flush after %0d MDU requests, expected %0d", matched, flush_requests[flush_index]));
      end
      stretch_start = flush_requests[flush_index];
      flush_index = flush_index + 1;
    end
    if (mdu_flush || core_in_reset || !checks_armed) begin
      operations.delete();
      response_serial = -1;
    end

    // Next result, in any order
    if (mdu_flush || core_in_reset || !checks_armed || response_transfer) begin
      mdu_resp_valid <= 1'b0;
    end
    if (response_serial < 0 && checks_armed && !mdu_flush && !core_in_reset && !chance(settings.mdu_response_gap_percent)) begin
      candidates.delete();
      foreach (operations[i]) begin
        if (operations[i].ready_cycle <= cycle) candidates.push_back(i);
      end
      if (candidates.size() > 0) begin
        choice = candidates[$urandom_range(candidates.size() - 1)];
        response_serial = operations[choice].serial;
        mdu_resp_valid <= 1'b1;
        mdu_resp_data <= operations[choice].result;
        mdu_resp_index <= operations[choice].index;
        mdu_resp_destination <= operations[choice].destination;
        mdu_resp_write <= operations[choice].write;
      end
    end

    // The bench may hold the request ready low
    mdu_req_ready <= chance(settings.mdu_ready_percent) && !hold_requests;
    outstanding <= operations.size();
    previous_in_reset = core_in_reset;
    previous_flush = mdu_flush;
  end

  always @(posedge clk) begin
    if (final_check) begin
      if (matched != request_total) fail(cycle, $sformatf("%0d of %0d MDU requests seen", matched, request_total));
      if (flush_index != flush_total) fail(cycle, $sformatf("%0d of %0d MDU flushes seen", flush_index, flush_total));
      if (operations.size() != 0) fail(cycle, $sformatf("%0d MDU requests left unanswered", operations.size()));
      $display("MDU: %0d requests, %0d flushes", matched, flush_index);
    end
  end

endmodule
