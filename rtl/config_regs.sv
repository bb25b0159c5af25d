// Identifier, control, command and status registers on axi_clk. The CONTROL enables go to the
// core as they are, since both clocks share their rising edges. A COMMAND sweep flips a toggle
// that an edge detector on clk turns into a one-core-cycle sweep request, and a COMMAND counter
// clear is passed on to the event counters in the cycle of its write.
module config_regs (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        write_enable,
  input  logic [1:0]  write_index,
  input  logic [2:0]  write_data,
  input  logic        write_byte_enable,
  input  logic [1:0]  read_index,
  output logic [31:0] read_data,
  input  logic        sweep_busy,
  output logic        steer_enable,
  output logic        train_enable,
  output logic        counting_enable,
  output logic        counter_clear,
  output logic        sweep_request
);

  localparam logic [31:0] IDENTIFIER = 32'h5754_0100;
  localparam logic [1:0] INDEX_ID = 2'd0;
  localparam logic [1:0] INDEX_CONTROL = 2'd1;
  localparam logic [1:0] INDEX_COMMAND = 2'd2;
  localparam logic [1:0] INDEX_STATUS = 2'd3;

  logic [2:0] control;
  logic       command_write;
  logic       sweep_toggle;
  logic       sweep_seen;

  assign command_write = write_enable & write_byte_enable & (write_index == INDEX_COMMAND);

  // Control
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      control <= 3'b111;
    end else if (write_enable && write_byte_enable && write_index == INDEX_CONTROL) begin
      control <= write_data;
    end
  end

  assign steer_enable = control[0];
  assign train_enable = control[1];
  assign counting_enable = control[2];

  // Command
  assign counter_clear = command_write & write_data[1];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      sweep_toggle <= 1'b0;
    end else if (command_write && write_data[0]) begin
      sweep_toggle <= ~sweep_toggle;
    end
  end

  // Sweep request edge detector
  // The AXI reset clears the toggle and its copy together and masks the detector while it
  // lasts, so a reset never makes a request.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      sweep_seen <= 1'b0;
    end else begin
      sweep_seen <= sweep_toggle;
    end
  end

  always_ff @(posedge clk) begin
    sweep_request <= (sweep_toggle ^ sweep_seen) & ~axi_reset;
  end

  // Read
  always_comb begin
    case (read_index)
      INDEX_ID: read_data = IDENTIFIER;
      INDEX_CONTROL: read_data = {29'b0, control};
      INDEX_STATUS: read_data = {30'b0, core_reset, sweep_busy};
      default: read_data = 32'b0;
    endcase
  end

endmodule
