// Eight 48-bit event counters on clk, each behind a clock gate that opens only when its counter
// changes, with events registered once so that a count shows one core cycle after its event. Each
// counter is kept as two 24-bit halves with the carry between them registered, and a read adds a
// pending carry back in, so every read returns the exact count. A
// clear from the AXI side flips a toggle beside a mask of the counters to clear, and an edge
// detector on clk clears them, with the event of that core cycle, in exactly one core cycle.
// Reads are taken on axi_clk, and a low-word read copies bits 47:32 into the snapshot that
// high-word reads return.
module event_counters (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            axi_clk,
  input  logic            axi_reset,
  input  logic            counting_enable,
  input  logic [7:0][1:0] event_increment,
  input  logic            write_enable,
  input  logic [2:0]      write_index,
  input  logic            clear_all,
  input  logic            read_enable,
  input  logic [2:0]      read_index,
  input  logic            read_high,
  output logic [31:0]     read_data
);

  logic            clear_request;
  logic [7:0]      clear_mask;
  logic            clear_toggle;
  logic            clear_seen;
  logic            clear_pulse;
  logic [7:0]      clear;
  logic [7:0][1:0] pending_increment;
  logic [23:0]     count_low [8];
  logic [23:0]     count_high [8];
  logic [7:0]      count_carry;
  logic [47:0]     selected_count;
  logic [15:0]     snapshot;
  logic            core_reset_delayed;

  // Clear request
  // A clear written while the core is in reset is dropped.
  assign clear_request = (write_enable | clear_all) & ~core_reset;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      clear_toggle <= 1'b0;
      clear_mask <= 8'b0;
    end else if (clear_request) begin
      clear_toggle <= ~clear_toggle;
      clear_mask <= clear_all ? 8'hff : 8'b1 << write_index;
    end
  end

  // Clear edge detector
  // An AXI reset may flip the toggle, but it also empties the mask, so it clears nothing.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear_pulse = clear_toggle ^ clear_seen;
  assign clear = clear_mask & {8{clear_pulse}};

  // Registered events
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (core_reset || clear[n] || !counting_enable) begin
        pending_increment[n] <= 2'b0;
      end else begin
        pending_increment[n] <= event_increment[n];
      end
    end
  end

  // Counters
  for (genvar n = 0; n < 8; n++) begin : counter
    logic        update;
    logic        gated_clock;
    logic [23:0] low;
    logic [23:0] high;
    logic        carry;

    assign update = core_reset | clear[n] | (pending_increment[n] != 2'b0) | carry;

    clock_gate gate (
      .clock      (clk),
      .enable     (update),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    // The carry out of the low half reaches the high half one core cycle later
    always_ff @(posedge gated_clock) begin
      if (core_reset || clear[n]) begin
        low <= 24'b0;
        high <= 24'b0;
        carry <= 1'b0;
      end else begin
        {carry, low} <= {1'b0, low} + 25'(pending_increment[n]);
        high <= high + 24'(carry);
      end
    end

    assign count_low[n] = low;
    assign count_high[n] = high;
    assign count_carry[n] = carry;
  end

  // Snapshot
  // A core reset of a single core cycle can fall between two AXI edges, so the snapshot
  // also clears on its delayed copy.
  always_ff @(posedge clk) begin
    core_reset_delayed <= core_reset;
  end

  // Selected counter, with its pending carry added
  assign selected_count = {count_high[read_index] + 24'(count_carry[read_index]), count_low[read_index]};

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset || core_reset_delayed) begin
      snapshot <= 16'b0;
    end else if (read_enable && !read_high) begin
      snapshot <= selected_count[47:32];
    end
  end

  // Read
  always_comb begin
    if (core_reset) begin
      read_data = 32'b0;
    end else if (read_high) begin
      read_data = {16'b0, snapshot};
    end else begin
      read_data = selected_count[31:0];
    end
  end

endmodule
