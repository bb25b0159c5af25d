// Wattrelos-ISU: dual-queue issue and integer-execute back end of an RV32IM core.
// Pairs from the front end are renamed and steered into a main and a bypass queue, issued two a cycle to two ALUs
// and an address pipe, and retired two a cycle through a 64-entry commit buffer. Each reset pin is registered
// once by its own clock, and a domain is in reset while that register is set.
module wattrelos
  import wattrelos_pkg::*;
#(
  parameter int PHYS_REGS = 46
) (
  input logic clk,
  input logic axi_clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic scan_en,
  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out,

  input logic [1:0] fe_valid,
  output logic fe_ready,
  input logic [1:0][31:0] fe_pc,
  input logic [1:0][UOP_BITS-1:0] fe_uop,
  output logic fe_redirect_valid,
  output logic [31:0] fe_redirect_pc,
  output logic fe_redirect_sync,
  output logic fe_trap_valid,
  output logic [31:0] fe_trap_pc,
  output logic [3:0] fe_trap_cause,
  output logic [31:0] fe_trap_value,
  output logic [1:0] fe_retire_valid,
  output logic [1:0][31:0] fe_retire_pc,

  output logic lsu_req_valid,
  input logic lsu_req_ready,
  output logic [1:0] lsu_req_kind,
  output logic [2:0] lsu_req_size,
  output logic [31:0] lsu_req_address,
  output logic [5:0] lsu_req_index,
  output logic [5:0] lsu_req_destination,
  output logic lsu_req_write,
  output logic lsu_sdata_valid,
  input logic lsu_sdata_ready,
  output logic [31:0] lsu_sdata_data,
  output logic [5:0] lsu_sdata_index,
  input logic lsu_resp_valid,
  output logic lsu_resp_ready,
  input logic [5:0] lsu_resp_index,
  input logic [5:0] lsu_resp_destination,
  input logic lsu_resp_write,
  input logic [31:0] lsu_resp_data,
  input logic lsu_resp_fault,
  input logic [3:0] lsu_resp_cause,
  output logic [1:0] lsu_commit,
  output logic lsu_flush,
  input logic lsu_drained,

  output logic mdu_req_valid,
  input logic mdu_req_ready,
  output logic [2:0] mdu_req_function,
  output logic [31:0] mdu_req_operand_a,
  output logic [31:0] mdu_req_operand_b,
  output logic [5:0] mdu_req_index,
  output logic [5:0] mdu_req_destination,
  output logic mdu_req_write,
  input logic mdu_resp_valid,
  output logic mdu_resp_ready,
  input logic [31:0] mdu_resp_data,
  input logic [5:0] mdu_resp_index,
  input logic [5:0] mdu_resp_destination,
  input logic mdu_resp_write,
  output logic mdu_flush,

  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  localparam int PAYLOAD_BITS = $bits(issue_payload_t);
  localparam int BYPASS_PAYLOAD_BITS = PAYLOAD_BITS - PREDICTION_BITS;

  // Resets, registered once at entry
  logic core_reset;
  logic axi_reset;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset <= ~axi_rst_n;
  end

  assign scan_out = '0;

  // Nets between units
  logic flush;
  logic front_end_block;
  logic steer_enable;
  logic train_enable;
  logic sweep_request;
  logic sweep_busy;
  wake_t wake;
  logic [63:0] ready_vector;
  logic [5:0][4:0] map_read_register;
  logic [5:0][TAG_BITS-1:0] map_read_tag;
  logic [1:0] rename_valid;
  logic [1:0][4:0] rename_register;
  logic [1:0][TAG_BITS-1:0] rename_tag;
  logic [1:0][TAG_BITS-1:0] free_tag;
  logic free_room_for_one;
  logic free_room_for_two;
  logic [1:0] allocate_count;
  logic main_room_for_one;
  logic main_room_for_two;
  logic [1:0] main_write_valid;
  logic [1:0] main_write_possible;
  issue_control_t [1:0] main_write_control;
  logic [1:0][PAYLOAD_BITS-1:0] main_write_payload;
  logic [1:0] main_write_ready1;
  logic [1:0] main_write_ready2;
  logic bypass_room_for_one;
  logic bypass_room_for_two;
  logic [1:0] bypass_write_valid;
  logic [1:0] bypass_write_possible;
  issue_control_t [1:0] bypass_write_control;
  logic [1:0][BYPASS_PAYLOAD_BITS-1:0] bypass_write_payload;
  logic [1:0] bypass_write_ready1;
  logic [1:0] bypass_write_ready2;
  logic commit_room_for_one;
  logic commit_room_for_two;
  logic [SEQUENCE_BITS-1:0] commit_tail;
  logic [1:0] commit_write_valid;
  commit_entry_t [1:0] commit_write_entry;
  logic [1:0] commit_write_complete;
  logic [1:0] commit_write_store;
  logic [1:0] bypass_count;
  logic [1:0] training_written;
  logic [1:0] training_dropped;

  // Dispatch
  dispatch front (
    .clock(clk),
    .scan_enable(scan_en),
    .reset(core_reset),
    .flush(flush),
    .front_end_valid(fe_valid),
    .front_end_pc(fe_pc),
    .front_end_uop(fe_uop),
    .front_end_ready(fe_ready),
    .front_end_block(front_end_block),
    .steer_enable(steer_enable),
    .train_enable(train_enable),
    .sweep_request(sweep_request),
    .sweep_busy(sweep_busy),
    .map_read_register(map_read_register),
    .map_read_tag(map_read_tag),
    .rename_valid(rename_valid),
    .rename_register(rename_register),
    .rename_tag(rename_tag),
    .free_tag(free_tag),
    .free_room_for_one(free_room_for_one),
    .free_room_for_two(free_room_for_two),
    .allocate_count(allocate_count),
    .ready_vector(ready_vector),
    .wake(wake),
    .main_room_for_one(main_room_for_one),
    .main_room_for_two(main_room_for_two),
    .main_write_valid(main_write_valid),
    .main_write_possible(main_write_possible),
    .main_write_control(main_write_control),
    .main_write_payload(main_write_payload),
    .main_write_ready1(main_write_ready1),
    .main_write_ready2(main_write_ready2),
    .bypass_room_for_one(bypass_room_for_one),
    .bypass_room_for_two(bypass_room_for_two),
    .bypass_write_valid(bypass_write_valid),
    .bypass_write_possible(bypass_write_possible),
    .bypass_write_control(bypass_write_control),
    .bypass_write_payload(bypass_write_payload),
    .bypass_write_ready1(bypass_write_ready1),
    .bypass_write_ready2(bypass_write_ready2),
    .commit_room_for_one(commit_room_for_one),
    .commit_room_for_two(commit_room_for_two),
    .commit_tail(commit_tail),
    .commit_write_valid(commit_write_valid),
    .commit_write_entry(commit_write_entry),
    .commit_write_complete(commit_write_complete),
    .commit_write_store(commit_write_store),
    .bypass_count(bypass_count),
    .training_written(training_written),
    .training_dropped(training_dropped)
  );

  // Rename
  logic [1:0] retire;
  logic [1:0] entry_valid;
  commit_entry_t [1:0] entry;
  logic [1:0] retire_write;

  assign retire_write[0] = retire[0] & entry[0].destination_valid;
  assign retire_write[1] = retire[1] & entry[1].destination_valid;

  rename_map map (
    .clock(clk),
    .reset(core_reset),
    .flush(flush),
    .read_register(map_read_register),
    .read_tag(map_read_tag),
    .write_valid(rename_valid),
    .write_register(rename_register),
    .write_tag(rename_tag),
    .retire_valid(retire_write),
    .retire_register({entry[1].rd, entry[0].rd}),
    .retire_tag({entry[1].new_tag, entry[0].new_tag})
  );

  free_list #(
    .PHYS_REGS(PHYS_REGS)
  ) free (
    .clock(clk),
    .reset(core_reset),
    .flush(flush),
    .allocate_count(allocate_count),
    .free_tag(free_tag),
    .room_for_one(free_room_for_one),
    .room_for_two(free_room_for_two),
    .retire_valid(retire_write),
    .retire_tag({entry[1].old_tag, entry[0].old_tag})
  );

  scoreboard #(
    .PHYS_REGS(PHYS_REGS)
  ) ready_bits (
    .clock(clk),
    .clear(core_reset | flush),
    .allocate_valid(rename_valid),
    .allocate_tag(rename_tag),
    .wake(wake),
    .ready_vector(ready_vector)
  );

  // Queues
  logic [1:0] main_pop;
  logic [1:0] main_head_valid;
  issue_control_t [1:0] main_head_control;
  logic [1:0] main_head_ready;
  logic [1:0][PAYLOAD_BITS-1:0] main_payload;
  logic [1:0] bypass_pop;
  logic [1:0] bypass_head_valid;
  issue_control_t [1:0] bypass_head_control;
  logic [1:0] bypass_head_ready;
  logic [1:0][BYPASS_PAYLOAD_BITS-1:0] bypass_payload;

  issue_queue #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) main_queue (
    .clock(clk),
    .clear(core_reset | flush),
    .scan_enable(scan_en),
    .write_valid(main_write_valid),
    .write_possible(main_write_possible),
    .write_control(main_write_control),
    .write_payload(main_write_payload),
    .write_ready1(main_write_ready1),
    .write_ready2(main_write_ready2),
    .pop(main_pop),
    .ready_vector(ready_vector),
    .wake(wake),
    .head_valid(main_head_valid),
    .head_control(main_head_control),
    .head_ready(main_head_ready),
    .room_for_one(main_room_for_one),
    .room_for_two(main_room_for_two),
    .issued_payload(main_payload)
  );

  issue_queue #(
    .PAYLOAD_BITS(BYPASS_PAYLOAD_BITS)
  ) bypass_queue (
    .clock(clk),
    .clear(core_reset | flush),
    .scan_enable(scan_en),
    .write_valid(bypass_write_valid),
    .write_possible(bypass_write_possible),
    .write_control(bypass_write_control),
    .write_payload(bypass_write_payload),
    .write_ready1(bypass_write_ready1),
    .write_ready2(bypass_write_ready2),
    .pop(bypass_pop),
    .ready_vector(ready_vector),
    .wake(wake),
    .head_valid(bypass_head_valid),
    .head_control(bypass_head_control),
    .head_ready(bypass_head_ready),
    .room_for_one(bypass_room_for_one),
    .room_for_two(bypass_room_for_two),
    .issued_payload(bypass_payload)
  );

  // Issue
  logic [2:0] lsu_request_count;
  logic [2:0] lsu_data_count;
  logic [2:0] mdu_request_count;
  logic [3:0] select_wake_valid;
  logic [3:0][TAG_BITS-1:0] select_wake_tag;
  logic [2:0] read_valid;
  issue_control_t [2:0] read_control;
  logic [2:0][1:0] read_source;
  logic [1:0] alu_execute_valid;
  logic [1:0][2:0] alu_execute_operation;
  logic [1:0] execute_store_data;
  logic [1:0] execute_mdu;
  logic address_execute_valid;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      execute_store_data[pipe] = alu_execute_valid[pipe] & (alu_execute_operation[pipe] == OP_STORE_DATA);
      execute_mdu[pipe] = alu_execute_valid[pipe] & (alu_execute_operation[pipe] == OP_MDU);
    end
  end

  issue_select select (
    .clock(clk),
    .clear(core_reset | flush),
    .main_valid(main_head_valid),
    .main_control(main_head_control),
    .main_ready(main_head_ready),
    .bypass_valid(bypass_head_valid),
    .bypass_control(bypass_head_control),
    .bypass_ready(bypass_head_ready),
    .lsu_request_count(lsu_request_count),
    .lsu_data_count(lsu_data_count),
    .mdu_request_count(mdu_request_count),
    .execute_address_valid(address_execute_valid),
    .execute_store_data(execute_store_data),
    .execute_mdu(execute_mdu),
    .main_pop(main_pop),
    .bypass_pop(bypass_pop),
    .wake_valid(select_wake_valid),
    .wake_tag(select_wake_tag),
    .read_valid(read_valid),
    .read_control(read_control),
    .read_source(read_source)
  );

  // Register file
  logic [3:0][TAG_BITS-1:0] read_tag;
  logic [3:0][31:0] read_data;
  logic [1:0] result_valid;
  logic [1:0][TAG_BITS-1:0] result_tag;
  logic [1:0][31:0] result_value;
  logic port3_valid;
  logic [TAG_BITS-1:0] port3_tag;
  logic [31:0] port3_value;

  assign read_tag[0] = read_control[0].source1;
  assign read_tag[1] = read_control[0].source2;
  assign read_tag[2] = read_valid[1] ? read_control[1].source1 : read_control[2].source1;
  assign read_tag[3] = read_control[1].source2;

  register_file #(
    .PHYS_REGS(PHYS_REGS)
  ) registers (
    .clock(clk),
    .scan_enable(scan_en),
    .write_valid({port3_valid, result_valid}),
    .write_tag({port3_tag, result_tag}),
    .write_data({port3_value, result_value}),
    .read_tag(read_tag),
    .read_data(read_data)
  );

  // Execute
  logic [1:0] write_announce;
  logic [1:0][TAG_BITS-1:0] write_announce_tag;
  completion_t [1:0] alu_completion;
  logic [1:0] alu_mispredict;
  logic [1:0][INDEX_BITS-1:0] alu_mispredict_index;
  logic [1:0][31:0] alu_redirect_pc;
  logic [1:0] alu_jump;
  logic [1:0][31:0] alu_jump_target;
  fault_t [1:0] alu_fault;
  logic [1:0] alu_mdu_push;
  logic [1:0][2:0] alu_mdu_function;
  logic [1:0][31:0] alu_mdu_operand_a;
  logic [1:0][31:0] alu_mdu_operand_b;
  logic [1:0] alu_store_data_push;
  logic [1:0][31:0] alu_store_data;
  issue_control_t [1:0] alu_execute_control;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : gen_alu
    alu alu_instance (
      .clock(clk),
      .clear(core_reset | flush),
      .read_valid(read_valid[pipe]),
      .read_control(read_control[pipe]),
      .read_source(read_source[pipe]),
      .main_payload(main_payload),
      .bypass_payload(bypass_payload),
      .register_value({read_data[2 * pipe + 1], read_data[2 * pipe]}),
      .execute_write_valid(write_announce),
      .execute_write_tag(write_announce_tag),
      .result(result_value),
      .execute_valid(alu_execute_valid[pipe]),
      .execute_operation(alu_execute_operation[pipe]),
      .write_announce(write_announce[pipe]),
      .write_announce_tag(write_announce_tag[pipe]),
      .result_valid(result_valid[pipe]),
      .result_tag(result_tag[pipe]),
      .result_value(result_value[pipe]),
      .completion(alu_completion[pipe]),
      .mispredict(alu_mispredict[pipe]),
      .mispredict_index(alu_mispredict_index[pipe]),
      .redirect_pc(alu_redirect_pc[pipe]),
      .jump(alu_jump[pipe]),
      .jump_target(alu_jump_target[pipe]),
      .fault(alu_fault[pipe]),
      .mdu_push(alu_mdu_push[pipe]),
      .mdu_function(alu_mdu_function[pipe]),
      .mdu_operand_a(alu_mdu_operand_a[pipe]),
      .mdu_operand_b(alu_mdu_operand_b[pipe]),
      .store_data_push(alu_store_data_push[pipe]),
      .store_data(alu_store_data[pipe]),
      .execute_control(alu_execute_control[pipe])
    );
  end

  logic address_push;
  logic [1:0] address_kind;
  logic [2:0] address_size;
  logic [31:0] address_value;
  logic [INDEX_BITS-1:0] address_index;
  logic [TAG_BITS-1:0] address_destination;
  logic address_write;

  address_pipe agu (
    .clock(clk),
    .clear(core_reset | flush),
    .read_valid(read_valid[2]),
    .read_control(read_control[2]),
    .read_position(read_source[2][0]),
    .bypass_payload(bypass_payload),
    .register_value(read_data[2]),
    .execute_write_valid(write_announce),
    .execute_write_tag(write_announce_tag),
    .result(result_value),
    .execute_valid(address_execute_valid),
    .request_push(address_push),
    .request_kind(address_kind),
    .request_size(address_size),
    .request_address(address_value),
    .request_index(address_index),
    .request_destination(address_destination),
    .request_write(address_write)
  );

  // One MDU operation and one store-data half issue per cycle, so one ALU at most pushes each
  logic mdu_from_alu1;
  logic data_from_alu1;

  assign mdu_from_alu1 = alu_mdu_push[1];
  assign data_from_alu1 = alu_store_data_push[1];

  // LSU and MDU ports
  completion_t store_data_completion;
  logic lsu_response_valid;
  logic [INDEX_BITS-1:0] lsu_response_index;
  logic [TAG_BITS-1:0] lsu_response_destination;
  logic lsu_response_write;
  logic [31:0] lsu_response_data;
  logic lsu_response_fault;
  logic [3:0] lsu_response_cause;
  logic lsu_response_pop;
  logic [1:0] lsu_commit_q;

  lsu_port lsu (
    .clock(clk),
    .reset(core_reset),
    .flush(flush),
    .request_push(address_push),
    .request_kind(address_kind),
    .request_size(address_size),
    .request_address(address_value),
    .request_index(address_index),
    .request_destination(address_destination),
    .request_write(address_write),
    .request_count(lsu_request_count),
    .data_push(|alu_store_data_push),
    .data(data_from_alu1 ? alu_store_data[1] : alu_store_data[0]),
    .data_index(data_from_alu1 ? alu_execute_control[1].sequence_number[INDEX_BITS-1:0] : alu_execute_control[0].sequence_number[INDEX_BITS-1:0]),
    .data_count(lsu_data_count),
    .data_completion(store_data_completion),
    .response_valid(lsu_response_valid),
    .response_index(lsu_response_index),
    .response_destination(lsu_response_destination),
    .response_write(lsu_response_write),
    .response_data(lsu_response_data),
    .response_fault(lsu_response_fault),
    .response_cause(lsu_response_cause),
    .response_pop(lsu_response_pop),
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
    .lsu_flush(lsu_flush)
  );

  logic mdu_response_valid;
  logic [INDEX_BITS-1:0] mdu_response_index;
  logic [TAG_BITS-1:0] mdu_response_destination;
  logic mdu_response_write;
  logic [31:0] mdu_response_data;
  logic mdu_response_pop;

  mdu_port mdu (
    .clock(clk),
    .reset(core_reset),
    .flush(flush),
    .request_push(|alu_mdu_push),
    .request_function(mdu_from_alu1 ? alu_mdu_function[1] : alu_mdu_function[0]),
    .request_operand_a(mdu_from_alu1 ? alu_mdu_operand_a[1] : alu_mdu_operand_a[0]),
    .request_operand_b(mdu_from_alu1 ? alu_mdu_operand_b[1] : alu_mdu_operand_b[0]),
    .request_index(mdu_from_alu1 ? alu_execute_control[1].sequence_number[INDEX_BITS-1:0] : alu_execute_control[0].sequence_number[INDEX_BITS-1:0]),
    .request_destination(mdu_from_alu1 ? alu_execute_control[1].destination : alu_execute_control[0].destination),
    .request_write(mdu_from_alu1 ? alu_execute_control[1].destination_valid : alu_execute_control[0].destination_valid),
    .request_count(mdu_request_count),
    .response_valid(mdu_response_valid),
    .response_index(mdu_response_index),
    .response_destination(mdu_response_destination),
    .response_write(mdu_response_write),
    .response_data(mdu_response_data),
    .response_pop(mdu_response_pop),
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
    .mdu_flush(mdu_flush)
  );

  // Write port 3
  logic port3_wake;
  logic [TAG_BITS-1:0] port3_wake_tag;
  completion_t lsu_completion;
  completion_t mdu_completion;
  fault_t lsu_fault;

  result_arbiter port3 (
    .clock(clk),
    .reset(core_reset),
    .flush(flush),
    .lsu_valid(lsu_response_valid),
    .lsu_index(lsu_response_index),
    .lsu_destination(lsu_response_destination),
    .lsu_write(lsu_response_write),
    .lsu_data(lsu_response_data),
    .lsu_fault(lsu_response_fault),
    .lsu_cause(lsu_response_cause),
    .lsu_pop(lsu_response_pop),
    .mdu_valid(mdu_response_valid),
    .mdu_index(mdu_response_index),
    .mdu_destination(mdu_response_destination),
    .mdu_write(mdu_response_write),
    .mdu_data(mdu_response_data),
    .mdu_pop(mdu_response_pop),
    .wake_valid(port3_wake),
    .wake_tag(port3_wake_tag),
    .result_valid(port3_valid),
    .result_tag(port3_tag),
    .result_value(port3_value),
    .lsu_completion(lsu_completion),
    .mdu_completion(mdu_completion),
    .lsu_fault_report(lsu_fault)
  );

  assign wake.valid = {port3_wake, select_wake_valid};
  assign wake.tag = {port3_wake_tag, select_wake_tag};

  // Commit buffer and retire
  logic [1:0] entry_complete;
  logic [1:0] entry_fault;
  logic [1:0] entry_mispredict;
  logic [3:0] fault_cause;
  logic [31:0] fault_value;
  completion_t [1:0] mispredict_mark;

  assign mispredict_mark[0] = {alu_mispredict[0], alu_mispredict_index[0]};
  assign mispredict_mark[1] = {alu_mispredict[1], alu_mispredict_index[1]};

  commit_buffer commit (
    .clock(clk),
    .scan_enable(scan_en),
    .reset(core_reset),
    .flush(flush),
    .tail(commit_tail),
    .room_for_one(commit_room_for_one),
    .room_for_two(commit_room_for_two),
    .write_valid(commit_write_valid),
    .write_entry(commit_write_entry),
    .write_complete(commit_write_complete),
    .write_store(commit_write_store),
    .completion({mdu_completion, lsu_completion, alu_completion[1], alu_completion[0]}),
    .store_data_completion(store_data_completion),
    .mispredict(mispredict_mark),
    .fault_report({lsu_fault, alu_fault[1], alu_fault[0]}),
    .retire(retire),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_complete(entry_complete),
    .entry_fault(entry_fault),
    .entry_mispredict(entry_mispredict),
    .fault_cause(fault_cause),
    .fault_value(fault_value)
  );

  logic redirect_q;
  logic trap_q;

  retire retire_stage (
    .clock(clk),
    .reset(core_reset),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_complete(entry_complete),
    .entry_fault(entry_fault),
    .entry_mispredict(entry_mispredict),
    .fault_cause(fault_cause),
    .fault_value(fault_value),
    .lsu_drained(lsu_drained),
    .execute_mispredict(|alu_mispredict),
    .execute_redirect_pc(alu_mispredict[0] ? alu_redirect_pc[0] : alu_redirect_pc[1]),
    .execute_jump({~alu_mispredict[0] & alu_jump[1], alu_mispredict[0] & alu_jump[0]}),
    .execute_jump_target(alu_jump_target),
    .retire(retire),
    .flush(flush),
    .front_end_block(front_end_block),
    .fe_retire_valid(fe_retire_valid),
    .fe_retire_pc(fe_retire_pc),
    .fe_redirect_valid(redirect_q),
    .fe_redirect_pc(fe_redirect_pc),
    .fe_redirect_sync(fe_redirect_sync),
    .fe_trap_valid(trap_q),
    .fe_trap_pc(fe_trap_pc),
    .fe_trap_cause(fe_trap_cause),
    .fe_trap_value(fe_trap_value),
    .lsu_commit(lsu_commit_q)
  );

  // No request leaves while the core is in reset
  assign fe_redirect_valid = redirect_q & ~core_reset;
  assign fe_trap_valid = trap_q & ~core_reset;
  assign lsu_commit = lsu_commit_q & {2{~core_reset}};

  // AXI4-Lite slave, configuration registers and event counters
  logic [7:0][1:0] event_increment;

  assign event_increment[0] = 2'd1;
  assign event_increment[1] = {1'b0, fe_retire_valid[0]} + {1'b0, fe_retire_valid[1]};
  assign event_increment[2] = bypass_count;
  assign event_increment[3] = training_written;
  assign event_increment[4] = training_dropped;
  assign event_increment[5] = {1'b0, redirect_q & ~fe_redirect_sync};
  assign event_increment[6] = {1'b0, trap_q};
  assign event_increment[7] = {1'b0, fe_valid[0] & ~fe_ready};

  axi_lite_slave axi (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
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
    .axi_rresp(axi_rresp),
    .steer_enable(steer_enable),
    .train_enable(train_enable),
    .sweep_request(sweep_request),
    .sweep_busy(sweep_busy),
    .event_increment(event_increment)
  );

endmodule
