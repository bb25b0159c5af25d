// AXI4-Lite master driven by tasks from the bench top. Each task samples
// the slave at the rising edge of axi_clk and drives a quarter period later.
// Valids go low while the AXI domain is in reset, and an access started
// during a reset is offered in the first cycle after it.
module axi_master_model
  import bench_pkg::*;
(
  input  logic axi_clk,
  input  int cycle,
  input  logic axi_rst_n,
  input  logic axi_in_reset,
  input  logic checks_armed,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [11:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  real delay;
  int addresses_taken;
  int data_taken;
  int responses_taken;
  int reads_taken;
  int read_responses_taken;
  logic previous_in_reset;
  logic response_waiting;
  logic [1:0] waiting_response;
  logic read_waiting;
  logic [33:0] waiting_read;

  initial begin
    delay = drive_delay();
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    addresses_taken = 0;
    data_taken = 0;
    responses_taken = 0;
    reads_taken = 0;
    read_responses_taken = 0;
    previous_in_reset = 1'b1;
    response_waiting = 1'b0;
    waiting_response = '0;
    read_waiting = 1'b0;
    waiting_read = '0;
  end

  // Returns a quarter period after the edge that starts a cycle out of reset
  task automatic wait_out_of_reset();
    @(posedge axi_clk);
    while (!axi_rst_n) @(posedge axi_clk);
    #(delay);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output int data_cycle, output logic lost);
    int order;
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken_now;
    order = $urandom_range(2);
    address_done = 1'b0;
    data_done = 1'b0;
    lost = 1'b0;
    response = 2'd3;
    data_cycle = 0;
    wait_out_of_reset();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_taken = axi_awvalid && axi_awready;
      data_taken_now = axi_wvalid && axi_wready;
      address_done = address_done || address_taken;
      data_done = data_done || data_taken_now;
      if (address_done && data_done) data_cycle = cycle;
      #(delay);
      if (!axi_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      axi_awvalid = !address_done && (order != 2 || data_done);
      axi_wvalid = !data_done && (order != 1 || address_done);
    end
    axi_bready = chance(70);
    forever begin
      @(posedge axi_clk);
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        #(delay);
        axi_bready = 1'b0;
        return;
      end
      #(delay);
      if (!axi_rst_n) begin
        axi_bready = 1'b0;
        lost = 1'b1;
        return;
      end
      axi_bready = chance(70);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output int address_cycle, output int data_cycle, output int waited, output logic lost);
    lost = 1'b0;
    data = '0;
    response = 2'd3;
    address_cycle = 0;
    data_cycle = 0;
    waited = 0;
    wait_out_of_reset();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_arvalid && axi_arready) begin
        address_cycle = cycle;
        #(delay);
        axi_arvalid = 1'b0;
        break;
      end
      #(delay);
      if (!axi_rst_n) begin
        axi_arvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      waited = waited + 1;
    end
    axi_rready = chance(70);
    forever begin
      @(posedge axi_clk);
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        data_cycle = cycle;
        #(delay);
        axi_rready = 1'b0;
        return;
      end
      #(delay);
      if (!axi_rst_n) begin
        axi_rready = 1'b0;
        lost = 1'b1;
        return;
      end
      axi_rready = chance(70);
    end
  endtask

  // The read address alone, leaving the data pending with rready low
  task automatic read_address(input logic [11:0] address, output int address_cycle);
    wait_out_of_reset();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_arvalid && axi_arready) begin
        address_cycle = cycle;
        #(delay);
        axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  // Write address and data alone, leaving the response pending with bready low
  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    wait_out_of_reset();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_done = address_done || (axi_awvalid && axi_awready);
      data_done = data_done || (axi_wvalid && axi_wready);
      #(delay);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
    end
  endtask

  // Three reads offered back to back with rready low, so that the read address buffer fills, then answered in order
  task automatic read_queue(input logic [11:0] addresses [3], output logic [31:0] data [3], output logic [1:0] responses [3]);
    int taken;
    int answered;
    taken = 0;
    answered = 0;
    wait_out_of_reset();
    axi_rready = 1'b0;
    axi_araddr = addresses[0];
    axi_arvalid = 1'b1;
    while (taken < 3) begin
      @(posedge axi_clk);
      if (axi_arvalid && axi_arready) taken = taken + 1;
      #(delay);
      axi_arvalid = taken < 3;
      if (taken < 3) axi_araddr = addresses[taken];
    end
    axi_rready = 1'b1;
    while (answered < 3) begin
      @(posedge axi_clk);
      if (axi_rvalid && axi_rready) begin
        data[answered] = axi_rdata;
        responses[answered] = axi_rresp;
        answered = answered + 1;
      end
      #(delay);
      axi_rready = answered < 3;
    end
  endtask

  // Three writes offered back to back with bready low, so that both write buffers fill, then answered in order
  task automatic write_queue(input logic [11:0] addresses [3], input logic [31:0] data [3], output logic [1:0] responses [3]);
    int addresses_done;
    int data_done;
    int answered;
    addresses_done = 0;
    data_done = 0;
    answered = 0;
    wait_out_of_reset();
    axi_bready = 1'b0;
    axi_awaddr = addresses[0];
    axi_wdata = data[0];
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (addresses_done < 3 || data_done < 3) begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready) addresses_done = addresses_done + 1;
      if (axi_wvalid && axi_wready) data_done = data_done + 1;
      #(delay);
      axi_awvalid = addresses_done < 3;
      axi_wvalid = data_done < 3;
      if (addresses_done < 3) axi_awaddr = addresses[addresses_done];
      if (data_done < 3) axi_wdata = data[data_done];
    end
    axi_bready = 1'b1;
    while (answered < 3) begin
      @(posedge axi_clk);
      if (axi_bvalid && axi_bready) begin
        responses[answered] = axi_bresp;
        answered = answered + 1;
      end
      #(delay);
      axi_bready = answered < 3;
    end
  endtask

  // Write address, write data and read address offered in one cycle
  task automatic write_read_together(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output logic same_cycle);
    int write_cycle;
    int read_cycle;
    logic address_done;
    logic data_done;
    logic read_done;
    logic written;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    written = 1'b0;
    write_cycle = 0;
    read_cycle = 0;
    read_data = '0;
    wait_out_of_reset();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    while (!(written && read_done)) begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      if (address_done && data_done && write_cycle == 0) write_cycle = cycle;
      if (axi_arvalid && axi_arready) read_cycle = cycle;
      if (axi_bvalid && axi_bready) begin
        written = 1'b1;
        if (axi_bresp != RESPONSE_OKAY) fail(cycle, "write beside a read not answered OKAY");
      end
      if (axi_rvalid && axi_rready) begin
        read_done = 1'b1;
        read_data = axi_rdata;
        if (axi_rresp != RESPONSE_OKAY) fail(cycle, "read beside a write not answered OKAY");
      end
      #(delay);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      axi_arvalid = read_cycle == 0;
      axi_bready = !written;
      axi_rready = !read_done;
    end
    same_cycle = write_cycle == read_cycle;
  endtask

  // Port rules of the slave
  always @(posedge axi_clk) begin
    if (checks_armed) begin
      if (axi_in_reset) begin
        if (axi_awready || axi_wready || axi_arready) fail(cycle, "AXI ready high in an AXI reset cycle");
        if (axi_bvalid || axi_rvalid) fail(cycle, "AXI response valid in an AXI reset cycle");
      end
      if (previous_in_reset && !axi_in_reset && !(axi_awready && axi_wready && axi_arready)) begin
        fail(cycle, "AXI ready low in the first cycle after AXI reset");
      end
      if (response_waiting && !axi_in_reset && (!axi_bvalid || axi_bresp != waiting_response)) begin
        fail(cycle, "axi_bvalid withdrawn or changed before it was taken");
      end
      if (read_waiting && !axi_in_reset && (!axi_rvalid || {axi_rdata, axi_rresp} != waiting_read)) begin
        fail(cycle, "axi_rvalid withdrawn or changed before it was taken");
      end
      if (axi_bvalid && axi_bready && responses_taken >= (addresses_taken < data_taken ? addresses_taken : data_taken)) begin
        fail(cycle, "write response with no write taken");
      end
      if (axi_rvalid && axi_rready && read_responses_taken >= reads_taken) begin
        fail(cycle, "read response with no read taken");
      end
    end
    if (axi_awvalid && axi_awready) addresses_taken = addresses_taken + 1;
    if (axi_wvalid && axi_wready) data_taken = data_taken + 1;
    if (axi_bvalid && axi_bready) responses_taken = responses_taken + 1;
    if (axi_arvalid && axi_arready) reads_taken = reads_taken + 1;
    if (axi_rvalid && axi_rready) read_responses_taken = read_responses_taken + 1;
    if (axi_in_reset || !checks_armed) begin
      addresses_taken = 0;
      data_taken = 0;
      responses_taken = 0;
      reads_taken = 0;
      read_responses_taken = 0;
    end
    response_waiting = axi_bvalid && !axi_bready;
    waiting_response = axi_bresp;
    read_waiting = axi_rvalid && !axi_rready;
    waiting_read = {axi_rdata, axi_rresp};
    previous_in_reset = axi_in_reset;
  end

endmodule
