`timescale 1ns/1ps

// Four-state run of the top, RTL or netlist: reset with the inputs idle, then a few transfers on every
// interface. Every control output must be 0 or 1 in every core cycle from CHECK_START on.
module four_state_tb;
  import wattrelos_pkg::*;

  // Reset acts at the second edge of each clock, the reset register being set at the first. The second
  // edge of axi_clk is core edge 3.
  localparam int CHECK_START = 3;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 150;
  localparam int TRANSFER_CYCLES = 300;
  localparam int PAIRS = 5;
  localparam int OUTPUTS = 21;

  // Clocks with aligned rising edges
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #0.625;
    forever begin
      clk = 1'b1;
      #0.625;
      clk = 1'b0;
      #0.625;
    end
  end

  initial begin
    #0.625;
    forever begin
      axi_clk = 1'b1;
      #1.25;
      axi_clk = 1'b0;
      #1.25;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [1:0] fe_valid = '0;
  logic fe_ready;
  logic [63:0] fe_pc = '0;
  logic [2*UOP_BITS-1:0] fe_uop = '0;
  logic fe_redirect_valid;
  logic [31:0] fe_redirect_pc;
  logic fe_redirect_sync;
  logic fe_trap_valid;
  logic [31:0] fe_trap_pc;
  logic [3:0] fe_trap_cause;
  logic [31:0] fe_trap_value;
  logic [1:0] fe_retire_valid;
  logic [63:0] fe_retire_pc;
  logic lsu_req_valid;
  logic lsu_req_ready = 1'b1;
  logic [1:0] lsu_req_kind;
  logic [2:0] lsu_req_size;
  logic [31:0] lsu_req_address;
  logic [5:0] lsu_req_index;
  logic [5:0] lsu_req_destination;
  logic lsu_req_write;
  logic lsu_sdata_valid;
  logic lsu_sdata_ready = 1'b1;
  logic [31:0] lsu_sdata_data;
  logic [5:0] lsu_sdata_index;
  logic lsu_resp_valid = 1'b0;
  logic lsu_resp_ready;
  logic [5:0] lsu_resp_index = '0;
  logic [5:0] lsu_resp_destination = '0;
  logic lsu_resp_write = 1'b0;
  logic [31:0] lsu_resp_data = '0;
  logic lsu_resp_fault = 1'b0;
  logic [3:0] lsu_resp_cause = '0;
  logic [1:0] lsu_commit;
  logic lsu_flush;
  logic lsu_drained = 1'b1;
  logic mdu_req_valid;
  logic mdu_req_ready = 1'b1;
  logic [2:0] mdu_req_function;
  logic [31:0] mdu_req_operand_a;
  logic [31:0] mdu_req_operand_b;
  logic [5:0] mdu_req_index;
  logic [5:0] mdu_req_destination;
  logic mdu_req_write;
  logic mdu_resp_valid = 1'b0;
  logic mdu_resp_ready;
  logic [31:0] mdu_resp_data = '0;
  logic [5:0] mdu_resp_index = '0;
  logic [5:0] mdu_resp_destination = '0;
  logic mdu_resp_write = 1'b0;
  logic mdu_flush;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  wattrelos dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // Control outputs
  string names [OUTPUTS];
  logic [7:0] values [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    names[0] = "scan_out";
    names[1] = "fe_ready";
    names[2] = "fe_redirect_valid";
    names[3] = "fe_redirect_sync";
    names[4] = "fe_trap_valid";
    names[5] = "fe_retire_valid";
    names[6] = "lsu_req_valid";
    names[7] = "lsu_sdata_valid";
    names[8] = "lsu_resp_ready";
    names[9] = "lsu_commit";
    names[10] = "lsu_flush";
    names[11] = "mdu_req_valid";
    names[12] = "mdu_resp_ready";
    names[13] = "mdu_flush";
    names[14] = "axi_awready";
    names[15] = "axi_wready";
    names[16] = "axi_bvalid";
    names[17] = "axi_bresp";
    names[18] = "axi_arready";
    names[19] = "axi_rvalid";
    names[20] = "axi_rresp";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always_comb begin
    values[0] = scan_out;
    values[1] = {7'b0, fe_ready};
    values[2] = {7'b0, fe_redirect_valid};
    values[3] = {7'b0, fe_redirect_sync};
    values[4] = {7'b0, fe_trap_valid};
    values[5] = {6'b0, fe_retire_valid};
    values[6] = {7'b0, lsu_req_valid};
    values[7] = {7'b0, lsu_sdata_valid};
    values[8] = {7'b0, lsu_resp_ready};
    values[9] = {6'b0, lsu_commit};
    values[10] = {7'b0, lsu_flush};
    values[11] = {7'b0, mdu_req_valid};
    values[12] = {7'b0, mdu_resp_ready};
    values[13] = {7'b0, mdu_flush};
    values[14] = {7'b0, axi_awready};
    values[15] = {7'b0, axi_wready};
    values[16] = {7'b0, axi_bvalid};
    values[17] = {6'b0, axi_bresp};
    values[18] = {7'b0, axi_arready};
    values[19] = {7'b0, axi_rvalid};
    values[20] = {6'b0, axi_rresp};
  end

  int cycle = 0;
  int checked_cycles = 0;
  int unknown_at_start = 0;

  initial begin
    #0.3;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_at_start += ^values[i] === 1'bx;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Checks at each falling edge of clk
  always @(negedge clk) begin
    if (cycle >= CHECK_START) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (^values[i] === 1'bx) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("cycle %0d: %s is %b", cycle, names[i], values[i]);
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // Program: five pairs of ALU, MDU, store, load and branch work
  logic [UOP_BITS-1:0] program_uop [2*PAIRS];
  logic [31:0] program_pc [2*PAIRS];
  logic [1:0] program_valid [PAIRS];

  function automatic logic [UOP_BITS-1:0] instruction(
    input logic [2:0] unit,
    input logic [3:0] function_code,
    input logic [4:0] rd,
    input logic [4:0] rs1,
    input logic [4:0] rs2,
    input logic rs2_valid,
    input logic immediate_valid,
    input logic [31:0] immediate,
    input logic [31:0] pc
  );
    uop_t uop;
    uop = '0;
    uop.unit = unit;
    uop.function_code = function_code;
    uop.rd = rd;
    uop.rs1 = rs1;
    uop.rs2 = rs2;
    uop.rd_valid = rd != 5'd0;
    uop.rs1_valid = 1'b1;
    uop.rs2_valid = rs2_valid;
    uop.immediate_valid = immediate_valid;
    uop.immediate = immediate;
    uop.predicted_target = pc + 32'd4;
    return uop;
  endfunction

  initial begin
    for (int i = 0; i < 2 * PAIRS; i++) begin
      program_pc[i] = 32'h1000 + 4 * i;
    end
    program_uop[0] = instruction(UNIT_ALU, ALU_ADD, 5'd1, 5'd0, 5'd0, 1'b0, 1'b1, 32'd5, program_pc[0]);
    program_uop[1] = instruction(UNIT_ALU, ALU_ADD, 5'd2, 5'd0, 5'd0, 1'b0, 1'b1, 32'd7, program_pc[1]);
    program_uop[2] = instruction(UNIT_ALU, ALU_ADD, 5'd3, 5'd1, 5'd2, 1'b1, 1'b0, 32'd0, program_pc[2]);
    program_uop[3] = instruction(UNIT_MDU, 4'd0, 5'd4, 5'd1, 5'd2, 1'b1, 1'b0, 32'd0, program_pc[3]);
    program_uop[4] = instruction(UNIT_STORE, 4'd2, 5'd0, 5'd0, 5'd3, 1'b1, 1'b1, 32'h100, program_pc[4]);
    program_uop[5] = instruction(UNIT_LOAD, 4'd2, 5'd5, 5'd0, 5'd0, 1'b0, 1'b1, 32'h100, program_pc[5]);
    program_uop[6] = instruction(UNIT_BRANCH, BRANCH_BNE, 5'd0, 5'd0, 5'd0, 1'b1, 1'b0, 32'h20, program_pc[6]);
    program_uop[7] = instruction(UNIT_ALU, ALU_SUB, 5'd6, 5'd5, 5'd4, 1'b1, 1'b0, 32'd0, program_pc[7]);
    program_uop[8] = instruction(UNIT_ALU, ALU_XOR, 5'd7, 5'd6, 5'd3, 1'b1, 1'b0, 32'd0, program_pc[8]);
    program_uop[9] = '0;
    program_valid[0] = 2'b11;
    program_valid[1] = 2'b11;
    program_valid[2] = 2'b11;
    program_valid[3] = 2'b11;
    program_valid[4] = 2'b01;
  end

  // Transfer counts
  int pairs_taken = 0;
  int retired = 0;
  int lsu_requests = 0;
  int lsu_store_data = 0;
  int lsu_responses = 0;
  int mdu_requests = 0;
  int mdu_responses = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  int traps = 0;
  int redirects = 0;
  bit transfers = 1'b0;

  // Front end
  always @(negedge clk) begin
    fe_valid <= 2'b00;
    if (transfers && pairs_taken < PAIRS) begin
      fe_valid <= program_valid[pairs_taken];
      fe_pc <= {program_pc[2 * pairs_taken + 1], program_pc[2 * pairs_taken]};
      fe_uop <= {program_uop[2 * pairs_taken + 1], program_uop[2 * pairs_taken]};
      if (fe_ready === 1'b1) begin
        pairs_taken++;
      end
    end
    if (cycle >= CHECK_START) begin
      retired += (fe_retire_valid[0] === 1'b1) + (fe_retire_valid[1] === 1'b1);
      traps += fe_trap_valid === 1'b1;
      redirects += fe_redirect_valid === 1'b1;
    end
  end

  // LSU: each request is answered two cycles later, loads with a fixed word
  logic [5:0] lsu_pending_index [8];
  logic [5:0] lsu_pending_destination [8];
  logic lsu_pending_write [8];
  int lsu_pending_due [8];
  int lsu_head = 0;
  int lsu_tail = 0;

  always @(negedge clk) begin
    if (lsu_req_valid === 1'b1 && lsu_req_ready) begin
      lsu_pending_index[lsu_tail % 8] = lsu_req_index;
      lsu_pending_destination[lsu_tail % 8] = lsu_req_destination;
      lsu_pending_write[lsu_tail % 8] = lsu_req_kind == LSU_LOAD ? lsu_req_write : 1'b0;
      lsu_pending_due[lsu_tail % 8] = cycle + 2;
      lsu_tail++;
      lsu_requests++;
    end
    if (lsu_sdata_valid === 1'b1 && lsu_sdata_ready) begin
      lsu_store_data++;
    end
    lsu_resp_valid <= 1'b0;
    if (lsu_head < lsu_tail && lsu_pending_due[lsu_head % 8] <= cycle) begin
      lsu_resp_valid <= 1'b1;
      lsu_resp_index <= lsu_pending_index[lsu_head % 8];
      lsu_resp_destination <= lsu_pending_destination[lsu_head % 8];
      lsu_resp_write <= lsu_pending_write[lsu_head % 8];
      lsu_resp_data <= 32'h0000_0055;
      if (lsu_resp_ready === 1'b1) begin
        lsu_head++;
        lsu_responses++;
      end
    end
  end

  // MDU: each request is answered three cycles later with the low product
  logic [31:0] mdu_pending_data;
  logic [5:0] mdu_pending_index;
  logic [5:0] mdu_pending_destination;
  logic mdu_pending_write;
  int mdu_pending_due = -1;

  always @(negedge clk) begin
    if (mdu_req_valid === 1'b1 && mdu_req_ready) begin
      mdu_pending_data = mdu_req_operand_a * mdu_req_operand_b;
      mdu_pending_index = mdu_req_index;
      mdu_pending_destination = mdu_req_destination;
      mdu_pending_write = mdu_req_write;
      mdu_pending_due = cycle + 3;
      mdu_requests++;
    end
    mdu_resp_valid <= 1'b0;
    if (mdu_pending_due >= 0 && mdu_pending_due <= cycle) begin
      mdu_resp_valid <= 1'b1;
      mdu_resp_data <= mdu_pending_data;
      mdu_resp_index <= mdu_pending_index;
      mdu_resp_destination <= mdu_pending_destination;
      mdu_resp_write <= mdu_pending_write;
      if (mdu_resp_ready === 1'b1) begin
        mdu_pending_due = -1;
        mdu_responses++;
      end
    end
  end

  // AXI: write CONTROL, then read ID, STATUS and COUNT0_LOW, one at a time
  localparam int AXI_ACCESSES = 4;
  logic [11:0] axi_address [AXI_ACCESSES];
  logic axi_write [AXI_ACCESSES];
  int axi_step = 0;
  bit axi_address_done = 1'b0;
  bit axi_data_done = 1'b0;

  initial begin
    axi_address[0] = 12'h004;
    axi_write[0] = 1'b1;
    axi_address[1] = 12'h000;
    axi_write[1] = 1'b0;
    axi_address[2] = 12'h00c;
    axi_write[2] = 1'b0;
    axi_address[3] = 12'h100;
    axi_write[3] = 1'b0;
  end

  always @(negedge clk) begin
    if (axi_clk) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      if (axi_bvalid === 1'b1) begin
        axi_writes++;
        axi_step++;
        axi_address_done = 1'b0;
        axi_data_done = 1'b0;
      end
      if (axi_rvalid === 1'b1) begin
        axi_reads++;
        axi_step++;
        axi_address_done = 1'b0;
      end
      if (transfers && axi_step < AXI_ACCESSES && axi_write[axi_step]) begin
        if (!axi_address_done) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= axi_address[axi_step];
          axi_address_done = axi_awready === 1'b1;
        end
        if (!axi_data_done) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= 32'h0000_0007;
          axi_wstrb <= 4'hf;
          axi_data_done = axi_wready === 1'b1;
        end
      end
      if (transfers && axi_step < AXI_ACCESSES && !axi_write[axi_step] && !axi_address_done) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= axi_address[axi_step];
        axi_address_done = axi_arready === 1'b1;
      end
    end
  end

  // Reset, idle, transfers
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    transfers = 1'b1;
    repeat (TRANSFER_CYCLES) @(negedge clk);
    @(posedge clk);
    verdict();
    $finish;
  end

  string label = "rtl";

  initial begin
    void'($value$plusargs("label=%s", label));
  end

  task automatic verdict();
    int failing;
    string unknown;
    string counts;
    failing = 0;
    unknown = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        failing++;
        unknown = {unknown, $sformatf(" %s (%0d cycles from cycle %0d)", names[i], unknown_cycles[i], first_unknown[i])};
      end
    end
    counts = $sformatf("%0d pairs, %0d retired, %0d LSU requests, %0d store data, %0d LSU responses, %0d MDU requests, %0d MDU responses, %0d AXI writes, %0d AXI reads, %0d traps, %0d redirects",
      pairs_taken, retired, lsu_requests, lsu_store_data, lsu_responses, mdu_requests, mdu_responses, axi_writes, axi_reads, traps, redirects);
    $display("transfers: %s", counts);
    if (failing > 0) begin
      $display("FAIL four-state %s: %0d of %0d control outputs unknown in %0d checked cycles:%s", label, failing, OUTPUTS, checked_cycles, unknown);
    end
    else if (pairs_taken != PAIRS || retired != 9 || lsu_requests != 2 || lsu_store_data != 1 || lsu_responses != 2
             || mdu_requests != 1 || mdu_responses != 1 || axi_writes != 1 || axi_reads != 3 || traps != 0 || redirects != 0) begin
      $display("FAIL four-state %s: the transfers did not complete as planned (%s)", label, counts);
    end
    else begin
      $display("PASS four-state %s: %0d control outputs 0 or 1 in all %0d cycles from cycle %0d (%0d unknown before the first edge), through reset, idle and %0d pairs, 2 LSU, 1 MDU and 4 AXI transfers",
        label, OUTPUTS, checked_cycles, CHECK_START, unknown_at_start, PAIRS);
    end
  endtask

  // Watchdog
  initial begin
    #2000;
    $display("FAIL four-state %s: watchdog at %0t", label, $time);
    $finish;
  end

endmodule
