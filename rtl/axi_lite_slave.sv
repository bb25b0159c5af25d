// AXI4-Lite slave for the configuration registers and the event counters. The AW, W and AR
// channels enter two-entry skid buffers, so each ready is a register. A write is performed when
// an address and its data wait at the buffer heads and the B register is free or being read,
// and a read likewise with the R register, so at most one write and one read are in progress. A
// read and a write performed in the same cycle both see the registers as they were before it.
module axi_lite_slave (
  input  logic            axi_clk,
  input  logic            axi_reset,
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            axi_awvalid,
  output logic            axi_awready,
  // Address bits 1:0, data bits 31:3 and strobes 3:1 are beyond the register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            steer_enable,
  output logic            train_enable,
  output logic            sweep_request,
  input  logic            sweep_busy,
  input  logic [7:0][1:0] event_increment
);

  logic        write_address_push;
  logic        write_address_head_valid;
  logic        write_address_tail_valid;
  logic [9:0]  write_address_head;
  logic [9:0]  write_address_tail;
  logic        write_data_push;
  logic        write_data_head_valid;
  logic        write_data_tail_valid;
  logic [3:0]  write_data_head;
  logic [3:0]  write_data_tail;
  logic        read_address_push;
  logic        read_address_head_valid;
  logic        read_address_tail_valid;
  logic [9:0]  read_address_head;
  logic [9:0]  read_address_tail;
  logic        write_perform;
  logic        write_config_hit;
  logic        write_counter_hit;
  logic        write_response_valid;
  logic        write_response_error;
  logic        read_perform;
  logic        read_config_hit;
  logic        read_counter_hit;
  logic        read_response_valid;
  logic        read_response_error;
  logic [31:0] read_response_data;
  logic [31:0] read_value;
  logic [31:0] config_read_data;
  logic [31:0] counter_read_data;
  logic        counting_enable;
  logic        counter_clear;

  // Write address buffer
  assign axi_awready = ~write_address_tail_valid & ~axi_reset;
  assign write_address_push = axi_awvalid & axi_awready;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_head_valid <= 1'b0;
      write_address_tail_valid <= 1'b0;
    end else if (write_perform) begin
      write_address_head_valid <= write_address_tail_valid | write_address_push;
      write_address_tail_valid <= 1'b0;
    end else if (write_address_push) begin
      write_address_head_valid <= 1'b1;
      write_address_tail_valid <= write_address_head_valid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_perform && write_address_tail_valid) begin
      write_address_head <= write_address_tail;
    end else if (write_address_push && (write_perform || !write_address_head_valid)) begin
      write_address_head <= axi_awaddr[11:2];
    end
    if (write_address_push && write_address_head_valid && !write_perform) begin
      write_address_tail <= axi_awaddr[11:2];
    end
  end

  // Write data buffer
  // Only CONTROL and COMMAND take data, in bits 2:0 under strobe 0.
  assign axi_wready = ~write_data_tail_valid & ~axi_reset;
  assign write_data_push = axi_wvalid & axi_wready;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_data_head_valid <= 1'b0;
      write_data_tail_valid <= 1'b0;
    end else if (write_perform) begin
      write_data_head_valid <= write_data_tail_valid | write_data_push;
      write_data_tail_valid <= 1'b0;
    end else if (write_data_push) begin
      write_data_head_valid <= 1'b1;
      write_data_tail_valid <= write_data_head_valid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_perform && write_data_tail_valid) begin
      write_data_head <= write_data_tail;
    end else if (write_data_push && (write_perform || !write_data_head_valid)) begin
      write_data_head <= {axi_wstrb[0], axi_wdata[2:0]};
    end
    if (write_data_push && write_data_head_valid && !write_perform) begin
      write_data_tail <= {axi_wstrb[0], axi_wdata[2:0]};
    end
  end

  // Read address buffer
  assign axi_arready = ~read_address_tail_valid & ~axi_reset;
  assign read_address_push = axi_arvalid & axi_arready;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_address_head_valid <= 1'b0;
      read_address_tail_valid <= 1'b0;
    end else if (read_perform) begin
      read_address_head_valid <= read_address_tail_valid | read_address_push;
      read_address_tail_valid <= 1'b0;
    end else if (read_address_push) begin
      read_address_head_valid <= 1'b1;
      read_address_tail_valid <= read_address_head_valid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_perform && read_address_tail_valid) begin
      read_address_head <= read_address_tail;
    end else if (read_address_push && (read_perform || !read_address_head_valid)) begin
      read_address_head <= axi_araddr[11:2];
    end
    if (read_address_push && read_address_head_valid && !read_perform) begin
      read_address_tail <= axi_araddr[11:2];
    end
  end

  // Write
  assign write_perform = write_address_head_valid & write_data_head_valid
                       & (~write_response_valid | axi_bready) & ~axi_reset;
  assign write_config_hit = write_address_head[9:2] == 8'h00;
  assign write_counter_hit = write_address_head[9:4] == 6'h04;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_perform) begin
      write_response_valid <= 1'b1;
      write_response_error <= ~write_config_hit & ~write_counter_hit;
    end else if (axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  assign axi_bvalid = write_response_valid & ~axi_reset;
  assign axi_bresp = {write_response_error, 1'b0};

  // Read
  assign read_perform = read_address_head_valid & (~read_response_valid | axi_rready) & ~axi_reset;
  assign read_config_hit = read_address_head[9:2] == 8'h00;
  assign read_counter_hit = read_address_head[9:4] == 6'h04;

  always_comb begin
    if (read_config_hit) begin
      read_value = config_read_data;
    end else if (read_counter_hit) begin
      read_value = counter_read_data;
    end else begin
      read_value = 32'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_response_valid <= 1'b0;
      read_response_error <= 1'b0;
      read_response_data <= 32'b0;
    end else if (read_perform) begin
      read_response_valid <= 1'b1;
      read_response_error <= ~read_config_hit & ~read_counter_hit;
      read_response_data <= read_value;
    end else if (axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  assign axi_rvalid = read_response_valid & ~axi_reset;
  assign axi_rdata = read_response_data;
  assign axi_rresp = {read_response_error, 1'b0};

  // Registers
  config_regs registers (
    .axi_clk          (axi_clk),
    .axi_reset        (axi_reset),
    .clk              (clk),
    .core_reset       (core_reset),
    .write_enable     (write_perform & write_config_hit),
    .write_index      (write_address_head[1:0]),
    .write_data       (write_data_head[2:0]),
    .write_byte_enable(write_data_head[3]),
    .read_index       (read_address_head[1:0]),
    .read_data        (config_read_data),
    .sweep_busy       (sweep_busy),
    .steer_enable     (steer_enable),
    .train_enable     (train_enable),
    .counting_enable  (counting_enable),
    .counter_clear    (counter_clear),
    .sweep_request    (sweep_request)
  );

  // Counters
  event_counters counters (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .axi_clk        (axi_clk),
    .axi_reset      (axi_reset),
    .counting_enable(counting_enable),
    .event_increment(event_increment),
    .write_enable   (write_perform & write_counter_hit & ~write_address_head[0]),
    .write_index    (write_address_head[3:1]),
    .clear_all      (counter_clear),
    .read_enable    (read_perform & read_counter_hit),
    .read_index     (read_address_head[3:1]),
    .read_high      (read_address_head[0]),
    .read_data      (counter_read_data)
  );

endmodule
