// Load-store unit with a data memory, a store buffer released by lsu_commit
// and a drain queue. Requests accepted since the last flush are checked
// against the model's list: the architectural ones come first and in order,
// and whatever follows them up to the flush belongs to a path that the flush
// removes.
module lsu_model
  import bench_pkg::*;
(
  input  logic clk,
  input  int cycle,
  input  logic core_in_reset,
  input  logic checks_armed,
  input  logic second_phase,
  input  logic final_check,

  input  logic lsu_req_valid,
  output logic lsu_req_ready,
  input  logic [1:0] lsu_req_kind,
  input  logic [2:0] lsu_req_size,
  input  logic [31:0] lsu_req_address,
  input  logic [5:0] lsu_req_index,
  input  logic [5:0] lsu_req_destination,
  input  logic lsu_req_write,
  input  logic lsu_sdata_valid,
  output logic lsu_sdata_ready,
  input  logic [31:0] lsu_sdata_data,
  input  logic [5:0] lsu_sdata_index,
  output logic lsu_resp_valid,
  input  logic lsu_resp_ready,
  output logic [5:0] lsu_resp_index,
  output logic [5:0] lsu_resp_destination,
  output logic lsu_resp_write,
  output logic [31:0] lsu_resp_data,
  output logic lsu_resp_fault,
  output logic [3:0] lsu_resp_cause,
  input  logic [1:0] lsu_commit,
  input  logic lsu_flush,
  output logic lsu_drained,

  output int outstanding,
  output int unreleased_stores,
  output logic drain_empty,
  output logic data_stalled,
  output int stores_released,
  output int flush_count
);

  localparam int EXPECTED_LIMIT = 4096;

  typedef struct {
    int serial;
    int number;
    logic [1:0] kind;
    logic [2:0] size;
    logic [31:0] address;
    logic [5:0] index;
    logic [5:0] destination;
    logic write;
    logic fault;
    logic [3:0] cause;
    int ready_cycle;
    logic answered;
    logic presented;
    logic has_data;
    logic [31:0] data;
  } entry_t;

  typedef struct {
    logic [31:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int ready_cycle;
  } drain_t;

  settings_t settings;
  string second_case_name;
  logic [127:0] records [RECORD_LIMIT];

  // Expected traffic
  logic [1:0] expected_kind [EXPECTED_LIMIT];
  logic [2:0] expected_size [EXPECTED_LIMIT];
  logic [31:0] expected_address [EXPECTED_LIMIT];
  logic expected_write [EXPECTED_LIMIT];
  logic [31:0] expected_data [EXPECTED_LIMIT];
  logic expected_fault [EXPECTED_LIMIT];
  int request_total;
  logic [31:0] expected_store_data [EXPECTED_LIMIT];
  int data_total;
  int store_order [EXPECTED_LIMIT];
  int store_total;
  int flush_requests [EXPECTED_LIMIT];
  int flush_data [EXPECTED_LIMIT];
  int flush_total;
  logic [31:0] ignore_from;
  logic [31:0] ignore_to;

  // Progress through the expected traffic
  int matched;
  int data_matched;
  int flush_index;
  int release_count;

  logic [31:0] memory [DATA_WORDS];
  logic [31:0] expected_memory [DATA_WORDS];
  entry_t entries [$];
  drain_t drains [$];
  logic orphan_valid [64];
  logic [31:0] orphan_data [64];
  int serial;
  int response_serial;
  int data_stall_until;
  logic stall_applied;
  int last_drain_ready;

  // Previous cycle, for the hold and reset checks
  logic previous_in_reset;
  logic previous_flush;
  logic request_waiting;
  logic [49:0] waiting_request;
  logic data_waiting;
  logic [37:0] waiting_data;
  logic phase_loaded;

  task automatic load_expected(input string name);
    logic [127:0] value;
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(case_path(name, "trace"), records);
    request_total = 0;
    data_total = 0;
    store_total = 0;
    flush_total = 0;
    ignore_from = 32'h0;
    ignore_to = 32'h0;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      value = records[i];
      case (value[127:124])
        RECORD_LSU: begin
          expected_kind[request_total] = value[1:0];
          expected_size[request_total] = value[4:2];
          expected_address[request_total] = value[36:5];
          expected_write[request_total] = value[37];
          expected_data[request_total] = value[69:38];
          expected_fault[request_total] = value[70];
          if (value[1:0] == 2'd1 && !value[70]) begin
            store_order[store_total] = request_total;
            store_total = store_total + 1;
          end
          request_total = request_total + 1;
        end
        RECORD_STORE_DATA: begin
          expected_store_data[data_total] = value[31:0];
          data_total = data_total + 1;
        end
        RECORD_FLUSH: begin
          flush_requests[flush_total] = int'(value[31:0]);
          flush_data[flush_total] = int'(value[63:32]);
          flush_total = flush_total + 1;
        end
        RECORD_IGNORE: begin
          ignore_from = value[31:0];
          ignore_to = value[63:32];
        end
        default: ;
      endcase
    end
    for (int i = 0; i < DATA_WORDS; i++) expected_memory[i] = '0;
    $readmemh(case_path(name, "memory"), expected_memory);
    matched = 0;
    data_matched = 0;
    flush_index = 0;
    release_count = 0;
  endtask

  function automatic logic in_memory(input logic [31:0] address);
    return (address >= DATA_BASE && address < DATA_END) || (address >= LOW_BASE && address < LOW_END);
  endfunction

  function automatic logic [7:0] memory_byte(input logic [31:0] address);
    logic [31:0] word;
    word = memory[address[13:2]];
    return word[8 * address[1:0] +: 8];
  endfunction

  function automatic void write_memory(input logic [31:0] address, input logic [2:0] size, input logic [31:0] data);
    for (int k = 0; k < access_bytes(size); k++) begin
      logic [31:0] byte_address;
      byte_address = address + 32'(k);
      memory[byte_address[13:2]][8 * byte_address[1:0] +: 8] = data[8 * k +: 8];
    end
  endfunction

  function automatic logic covers(input logic [31:0] store_address, input logic [2:0] store_size,
                                  input logic [31:0] byte_address);
    return byte_address >= store_address && byte_address < store_address + 32'(access_bytes(store_size));
  endfunction

  // Load data as memory, the drain queue and every older store leave it
  function automatic logic [31:0] load_value(input int position);
    logic [31:0] value;
    logic [31:0] address;
    logic [31:0] byte_address;
    logic [7:0] data_byte;
    int length;
    address = entries[position].address;
    length = access_bytes(entries[position].size);
    value = '0;
    for (int k = 0; k < length; k++) begin
      byte_address = address + 32'(k);
      data_byte = memory_byte(byte_address);
      foreach (drains[d]) begin
        if (covers(drains[d].address, drains[d].size, byte_address)) begin
          data_byte = drains[d].data[8 * (byte_address - drains[d].address) +: 8];
        end
      end
      for (int older = 0; older < position; older++) begin
        if (entries[older].kind == 2'd1 && !entries[older].fault
            && covers(entries[older].address, entries[older].size, byte_address)) begin
          data_byte = entries[older].data[8 * (byte_address - entries[older].address) +: 8];
        end
      end
      value[8 * k +: 8] = data_byte;
    end
    case (entries[position].size)
      3'd0: value = {{24{value[7]}}, value[7:0]};
      3'd1: value = {{16{value[15]}}, value[15:0]};
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic answerable(input int position);
    entry_t entry;
    entry = entries[position];
    if (entry.answered || entry.presented || entry.ready_cycle > cycle) return 1'b0;
    if (entry.kind == 2'd0 && !entry.fault) begin
      for (int older = 0; older < position; older++) begin
        if (entries[older].kind == 2'd1 && !entries[older].fault && !entries[older].has_data
            && entries[older].address[31:2] == entry.address[31:2]) begin
          return 1'b0;
        end
      end
    end
    if (entry.kind >= 2'd2) begin
      for (int older = 0; older < position; older++) begin
        if (!entries[older].answered) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_serial(input int wanted);
    foreach (entries[i]) begin
      if (entries[i].serial == wanted) return i;
    end
    return -1;
  endfunction

  task automatic drop_unreleased();
    entries.delete();
    for (int i = 0; i < 64; i++) orphan_valid[i] = 1'b0;
    response_serial = -1;
  endtask

  initial begin
    string test;
    test = test_name();
    settings = settings_for_test(test);
    second_case_name = second_case_for_test(test);
    for (int i = 0; i < DATA_WORDS; i++) memory[i] = '0;
    $readmemh(case_path(case_for_test(test), "data"), memory);
    load_expected(case_for_test(test));
    for (int i = 0; i < 64; i++) begin
      orphan_valid[i] = 1'b0;
      orphan_data[i] = '0;
    end
    serial = 0;
    response_serial = -1;
    data_stall_until = 0;
    stall_applied = 1'b0;
    last_drain_ready = 0;
    previous_in_reset = 1'b1;
    previous_flush = 1'b0;
    request_waiting = 1'b0;
    waiting_request = '0;
    data_waiting = 1'b0;
    waiting_data = '0;
    phase_loaded = 1'b0;
    lsu_req_ready = 1'b0;
    lsu_sdata_ready = 1'b0;
    lsu_resp_valid = 1'b0;
    lsu_resp_index = '0;
    lsu_resp_destination = '0;
    lsu_resp_write = 1'b0;
    lsu_resp_data = '0;
    lsu_resp_fault = 1'b0;
    lsu_resp_cause = '0;
    lsu_drained = 1'b1;
    data_stalled = 1'b0;
    outstanding = 0;
    unreleased_stores = 0;
    drain_empty = 1'b1;
    stores_released = 0;
    flush_count = 0;
  end

  always @(posedge clk) begin
    logic request_transfer;
    logic data_transfer;
    logic response_transfer;
    logic [49:0] request_payload;
    logic [37:0] data_payload;
    int position;
    int limit;
    int number;
    int count;
    int choice;
    int candidates [$];
    entry_t entry;
    drain_t drain;

    // Nothing at the ports counts before reset has acted
    request_transfer = checks_armed && lsu_req_valid && lsu_req_ready;
    data_transfer = checks_armed && lsu_sdata_valid && lsu_sdata_ready;
    response_transfer = checks_armed && lsu_resp_valid && lsu_resp_ready;
    request_payload = {lsu_req_kind, lsu_req_size, lsu_req_address, lsu_req_index, lsu_req_destination, lsu_req_write};
    data_payload = {lsu_sdata_data, lsu_sdata_index};

    // Port rules
    if (checks_armed) begin
      if (core_in_reset) begin
        if (lsu_req_valid) fail(cycle, "lsu_req_valid high in a core reset cycle");
        if (lsu_sdata_valid) fail(cycle, "lsu_sdata_valid high in a core reset cycle");
        if (lsu_commit != 2'b00) fail(cycle, "lsu_commit in a core reset cycle");
        if (!lsu_flush) fail(cycle, "lsu_flush low in a core reset cycle");
        if (lsu_resp_ready) fail(cycle, "lsu_resp_ready high in a core reset cycle");
      end
      if (previous_in_reset && !core_in_reset && !lsu_resp_ready) fail(cycle, "lsu_resp_ready low in the first cycle after core reset");
      if (lsu_commit == 2'b10) fail(cycle, "lsu_commit 10");
      if (request_waiting && !core_in_reset && !lsu_flush && !previous_flush
          && (!lsu_req_valid || request_payload != waiting_request)) begin
        fail(cycle, "lsu_req withdrawn or changed before it was taken");
      end
      if (data_waiting && !core_in_reset && !lsu_flush && !previous_flush
          && (!lsu_sdata_valid || data_payload != waiting_data)) begin
        fail(cycle, "lsu_sdata withdrawn or changed before it was taken");
      end
    end
    request_waiting = lsu_req_valid && !lsu_req_ready;
    waiting_request = request_payload;
    data_waiting = lsu_sdata_valid && !lsu_sdata_ready;
    waiting_data = data_payload;

    // Second phase expectations start when the core reset ends
    if (second_phase && !phase_loaded && !core_in_reset && previous_in_reset) begin
      load_expected(second_case_name);
      phase_loaded = 1'b1;
    end

    // Response taken
    if (response_transfer) begin
      position = find_serial(response_serial);
      if (position >= 0) begin
        entries[position].answered = 1'b1;
        entries[position].presented = 1'b0;
        if (entries[position].kind != 2'd1 || entries[position].fault) begin
          entries.delete(position);
        end
      end
      response_serial = -1;
    end

    // New request
    if (request_transfer) begin
      limit = flush_index < flush_total ? flush_requests[flush_index] : request_total;
      number = -1;
      if (matched < limit) begin
        number = matched;
        if (lsu_req_kind != expected_kind[number]
            || (lsu_req_kind <= 2'd1 && (lsu_req_size != expected_size[number] || lsu_req_address != expected_address[number]))
            || (lsu_req_kind >= 2'd2 && lsu_req_address != 32'h0)
            || (lsu_req_kind == 2'd0 && lsu_req_write != expected_write[number])) begin
          fail(cycle, $sformatf("LSU request %0d kind %0d size %0d address %h write %0d, expected kind %0d size %0d address %h write %0d",
                                number, lsu_req_kind, lsu_req_size, lsu_req_address, lsu_req_write,
                                expected_kind[number], expected_size[number], expected_address[number], expected_write[number]));
        end
        matched = matched + 1;
      end
      entry.serial = serial;
      serial = serial + 1;
      entry.number = number;
      entry.kind = lsu_req_kind;
      entry.size = lsu_req_size;
      entry.address = lsu_req_address;
      entry.index = lsu_req_index;
      entry.destination = lsu_req_destination;
      entry.write = lsu_req_kind == 2'd0 ? lsu_req_write : 1'b0;
      entry.fault = 1'b0;
      entry.cause = 4'd0;
      if (lsu_req_kind <= 2'd1) begin
        if ((lsu_req_address & 32'(access_bytes(lsu_req_size) - 1)) != 0) begin
          entry.fault = 1'b1;
          entry.cause = lsu_req_kind == 2'd0 ? 4'd4 : 4'd6;
        end else if (!in_memory(lsu_req_address) || !in_memory(lsu_req_address + 32'(access_bytes(lsu_req_size) - 1))) begin
          entry.fault = 1'b1;
          entry.cause = lsu_req_kind == 2'd0 ? 4'd5 : 4'd7;
        end
      end
      if (number >= 0 && entry.fault != expected_fault[number]) begin
        fail(cycle, $sformatf("bench and model disagree on the fault of LSU request %0d", number));
      end
      entry.ready_cycle = cycle + between(settings.lsu_latency_minimum, settings.lsu_latency_maximum);
      if (lsu_req_address >= SLOW_BASE && lsu_req_address < SLOW_END) begin
        entry.ready_cycle = cycle + settings.slow_latency;
      end
      entry.answered = 1'b0;
      entry.presented = 1'b0;
      entry.has_data = 1'b0;
      entry.data = '0;
      if (lsu_req_kind == 2'd1 && orphan_valid[lsu_req_index]) begin
        entry.has_data = 1'b1;
        entry.data = orphan_data[lsu_req_index];
        orphan_valid[lsu_req_index] = 1'b0;
      end
      entries.push_back(entry);
    end

    // Data of a marked value is held back for a while
    if (checks_armed && lsu_sdata_valid && lsu_sdata_data == DATA_TRIGGER && !stall_applied && !data_transfer) begin
      data_stall_until = cycle + settings.data_stall_cycles;
      stall_applied = 1'b1;
    end

    // Store data, paired with its address by index
    if (data_transfer) begin
      stall_applied = 1'b0;
      limit = flush_index < flush_total ? flush_data[flush_index] : data_total;
      if (data_matched < limit) begin
        if (lsu_sdata_data != expected_store_data[data_matched]) begin
          fail(cycle, $sformatf("store data %0d is %h, expected %h", data_matched, lsu_sdata_data, expected_store_data[data_matched]));
        end
        data_matched = data_matched + 1;
      end
      position = -1;
      foreach (entries[i]) begin
        if (position < 0 && entries[i].kind == 2'd1 && entries[i].index == lsu_sdata_index && !entries[i].has_data) begin
          position = i;
        end
      end
      if (position >= 0) begin
        entries[position].has_data = 1'b1;
        entries[position].data = lsu_sdata_data;
      end else begin
        if (orphan_valid[lsu_sdata_index]) fail(cycle, $sformatf("second store data for index %0d", lsu_sdata_index));
        orphan_valid[lsu_sdata_index] = 1'b1;
        orphan_data[lsu_sdata_index] = lsu_sdata_data;
      end
    end

    // Release, before any flush of the same cycle
    for (int bit_number = 0; bit_number < 2; bit_number++) begin
      if (checks_armed && lsu_commit[bit_number]) begin
        position = -1;
        foreach (entries[i]) begin
          if (position < 0 && entries[i].kind == 2'd1) position = i;
        end
        if (position < 0) fail(cycle, "lsu_commit with no store waiting");
        entry = entries[position];
        if (entry.number < 0) fail(cycle, $sformatf("released the store to %h from a flushed path", entry.address));
        if (!entry.answered) fail(cycle, $sformatf("store to %h released before its address was answered", entry.address));
        if (!entry.has_data) fail(cycle, $sformatf("store to %h released before its data was taken", entry.address));
        if (release_count >= store_total || entry.number != store_order[release_count]) begin
          fail(cycle, $sformatf("store to %h released out of order", entry.address));
        end
        if (entry.data != expected_data[entry.number]) begin
          fail(cycle, $sformatf("store to %h released with data %h, expected %h", entry.address, entry.data, expected_data[entry.number]));
        end
        drain.address = entry.address;
        drain.size = entry.size;
        drain.data = entry.data;
        drain.ready_cycle = cycle + settings.drain_delay;
        if (drain.ready_cycle < last_drain_ready) drain.ready_cycle = last_drain_ready;
        last_drain_ready = drain.ready_cycle;
        drains.push_back(drain);
        entries.delete(position);
        release_count = release_count + 1;
      end
    end

    // Flush and core reset
    if (lsu_flush && !core_in_reset && !previous_in_reset && checks_armed) begin
      if (flush_index >= flush_total) fail(cycle, "lsu_flush with no flush left in the trace");
      if (matched != flush_requests[flush_index]) begin
        fail(cycle, $sformatf("lsu_flush after %0d LSU requests, expected %0d", matched, flush_requests[flush_index]));
      end
      if (data_matched != flush_data[flush_index]) begin
        fail(cycle, $sformatf("lsu_flush after %0d store data, expected %0d", data_matched, flush_data[flush_index]));
      end
      flush_index = flush_index + 1;
    end
    if (lsu_flush || core_in_reset || !checks_armed) begin
      drop_unreleased();
    end

    // Drain in order
    while (drains.size() > 0 && drains[0].ready_cycle <= cycle) begin
      write_memory(drains[0].address, drains[0].size, drains[0].data);
      drains.pop_front();
    end

    // Next response
    if (lsu_flush || core_in_reset || !checks_armed || response_transfer) begin
      lsu_resp_valid <= 1'b0;
    end
    if (response_serial < 0 && checks_armed && !lsu_flush && !core_in_reset && !chance(settings.lsu_response_gap_percent)) begin
      candidates.delete();
      foreach (entries[i]) begin
        if (answerable(i)) candidates.push_back(i);
      end
      if (candidates.size() > 0) begin
        choice = candidates[$urandom_range(candidates.size() - 1)];
        entries[choice].presented = 1'b1;
        response_serial = entries[choice].serial;
        lsu_resp_valid <= 1'b1;
        lsu_resp_index <= entries[choice].index;
        lsu_resp_destination <= entries[choice].destination;
        lsu_resp_write <= entries[choice].kind == 2'd0 ? entries[choice].write : 1'b0;
        lsu_resp_fault <= entries[choice].fault;
        lsu_resp_cause <= entries[choice].cause;
        if (entries[choice].fault) begin
          lsu_resp_data <= entries[choice].address;
        end else if (entries[choice].kind == 2'd0) begin
          lsu_resp_data <= load_value(choice);
        end else begin
          lsu_resp_data <= 32'h0;
        end
      end
    end

    lsu_req_ready <= chance(settings.request_ready_percent);
    if (cycle < data_stall_until || (settings.data_wait_one_cycle && !(lsu_sdata_valid && !data_transfer))) begin
      lsu_sdata_ready <= 1'b0;
    end else begin
      lsu_sdata_ready <= chance(settings.data_ready_percent);
    end
    data_stalled <= cycle < data_stall_until;
    lsu_drained <= lsu_commit == 2'b00 && drains.size() == 0;

    // Status for the rest of the bench, as of this edge
    count = 0;
    foreach (entries[i]) begin
      if (entries[i].kind == 2'd1) count = count + 1;
    end
    unreleased_stores <= count;
    outstanding <= entries.size();
    drain_empty <= drains.size() == 0;
    stores_released <= release_count;
    flush_count <= flush_index;
    previous_in_reset = core_in_reset;
    previous_flush = lsu_flush;
  end

  // End of run
  always @(posedge clk) begin
    if (final_check) begin
      if (matched != request_total) fail(cycle, $sformatf("%0d of %0d LSU requests seen", matched, request_total));
      if (data_matched != data_total) fail(cycle, $sformatf("%0d of %0d store data seen", data_matched, data_total));
      if (flush_index != flush_total) fail(cycle, $sformatf("%0d of %0d flushes seen", flush_index, flush_total));
      if (release_count != store_total) fail(cycle, $sformatf("%0d of %0d stores released", release_count, store_total));
      if (entries.size() != 0) fail(cycle, $sformatf("%0d LSU requests left unanswered or unreleased", entries.size()));
      if (drains.size() != 0) fail(cycle, "released stores still draining at the end");
      for (int i = 0; i < DATA_WORDS; i++) begin
        logic [31:0] address;
        address = DATA_BASE + 32'(4 * i);
        if (!(address >= ignore_from && address < ignore_to) && memory[i] != expected_memory[i]) begin
          fail(cycle, $sformatf("memory at %h is %h, expected %h", address, memory[i], expected_memory[i]));
        end
      end
      $display("LSU: %0d requests, %0d store data, %0d stores released, %0d flushes", matched, data_matched, release_count, flush_index);
    end
  end

endmodule
