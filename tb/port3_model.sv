// Write port 3 as the response links show it. Responses taken fill two-entry
// skid buffers whose heads leave in the order of port 3: a head that writes
// no register leaves at once, and of two that need the port the one that lost
// the previous contention goes first. Each ready must show exactly whether its
// buffer has a free entry, with both buffers emptied by a flush.
module port3_model
  import bench_pkg::*;
(
  input  logic clk,
  input  int cycle,
  input  logic core_in_reset,
  input  logic checks_armed,

  input  logic lsu_resp_valid,
  input  logic lsu_resp_ready,
  input  logic lsu_resp_write,
  input  logic lsu_resp_fault,
  input  logic mdu_resp_valid,
  input  logic mdu_resp_ready,
  input  logic mdu_resp_write,
  input  logic lsu_flush,

  output int contentions,
  output int lsu_dropped,
  output int mdu_dropped
);

  logic lsu_entries [$];
  logic mdu_entries [$];
  logic mdu_first;
  logic lsu_room;
  logic mdu_room;

  // Port values of the previous cycle
  logic previous_reset;
  logic previous_flush;
  logic previous_lsu_taken;
  logic previous_lsu_needs;
  logic previous_mdu_taken;
  logic previous_mdu_needs;

  initial begin
    mdu_first = 1'b0;
    lsu_room = 1'b1;
    mdu_room = 1'b1;
    previous_reset = 1'b1;
    previous_flush = 1'b0;
    previous_lsu_taken = 1'b0;
    previous_lsu_needs = 1'b0;
    previous_mdu_taken = 1'b0;
    previous_mdu_needs = 1'b0;
    contentions = 0;
    lsu_dropped = 0;
    mdu_dropped = 0;
  end

  always @(posedge clk) begin
    logic lsu_needs;
    logic mdu_needs;
    logic lsu_granted;
    logic mdu_granted;
    logic flushed;

    // The edge before this one, now that its flush is known from lsu_flush
    if (previous_reset) begin
      lsu_entries.delete();
      mdu_entries.delete();
      mdu_first = 1'b0;
      lsu_room = 1'b1;
      mdu_room = 1'b1;
    end else begin
      lsu_needs = lsu_entries.size() > 0 && lsu_entries[0];
      mdu_needs = mdu_entries.size() > 0 && mdu_entries[0];
      lsu_granted = lsu_needs && (!mdu_needs || !mdu_first);
      mdu_granted = mdu_needs && (!lsu_needs || mdu_first);
      if (lsu_needs && mdu_needs) begin
        mdu_first = lsu_granted;
        contentions = contentions + 1;
      end
      if (lsu_entries.size() > 0 && (!lsu_needs || lsu_granted)) void'(lsu_entries.pop_front());
      if (mdu_entries.size() > 0 && (!mdu_needs || mdu_granted)) void'(mdu_entries.pop_front());

      // Responses taken, and dropped when taken in either cycle of a flush
      flushed = lsu_flush && !core_in_reset;
      if (previous_lsu_taken) begin
        if (!previous_flush) lsu_entries.push_back(previous_lsu_needs);
        lsu_dropped = lsu_dropped + int'(previous_flush || flushed);
      end
      if (previous_mdu_taken) begin
        if (!previous_flush) mdu_entries.push_back(previous_mdu_needs);
        mdu_dropped = mdu_dropped + int'(previous_flush || flushed);
      end
      if (lsu_entries.size() > 2 || mdu_entries.size() > 2) fail(cycle, "a response was taken into a full skid buffer");
      if (flushed || core_in_reset) begin
        lsu_entries.delete();
        mdu_entries.delete();
      end
      lsu_room = lsu_entries.size() < 2;
      mdu_room = mdu_entries.size() < 2;
    end

    // Readies of this cycle
    if (checks_armed && !core_in_reset) begin
      if (lsu_resp_ready != lsu_room) fail(cycle, $sformatf("lsu_resp_ready %b, but the LSU response buffer holds %0d", lsu_resp_ready, lsu_entries.size()));
      if (mdu_resp_ready != mdu_room) fail(cycle, $sformatf("mdu_resp_ready %b, but the MDU response buffer holds %0d", mdu_resp_ready, mdu_entries.size()));
    end

    previous_reset = core_in_reset || !checks_armed;
    previous_flush = lsu_flush;
    previous_lsu_taken = lsu_resp_valid && lsu_resp_ready;
    previous_lsu_needs = lsu_resp_write && !lsu_resp_fault;
    previous_mdu_taken = mdu_resp_valid && mdu_resp_ready;
    previous_mdu_needs = mdu_resp_write;
  end

endmodule
