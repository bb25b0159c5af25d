// Write port 3, shared by load data and MDU results. When both skid-buffer heads need the port, the one that lost
// the previous contention goes first. The winner's tag is broadcast in the cycle it wins and its value is written
// from the port-3 result register in the next. Responses that write no register, and faulting loads, complete
// without the port.
module result_arbiter
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic flush,
  input logic lsu_valid,
  input logic [INDEX_BITS-1:0] lsu_index,
  input logic [TAG_BITS-1:0] lsu_destination,
  input logic lsu_write,
  input logic [31:0] lsu_data,
  input logic lsu_fault,
  input logic [3:0] lsu_cause,
  output logic lsu_pop,
  input logic mdu_valid,
  input logic [INDEX_BITS-1:0] mdu_index,
  input logic [TAG_BITS-1:0] mdu_destination,
  input logic mdu_write,
  input logic [31:0] mdu_data,
  output logic mdu_pop,
  output logic wake_valid,
  output logic [TAG_BITS-1:0] wake_tag,
  output logic result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [31:0] result_value,
  output completion_t lsu_completion,
  output completion_t mdu_completion,
  output fault_t lsu_fault_report
);

  logic lsu_needs_port;
  logic mdu_needs_port;
  logic mdu_first;
  logic lsu_granted;
  logic mdu_granted;

  assign lsu_needs_port = lsu_valid & lsu_write & ~lsu_fault;
  assign mdu_needs_port = mdu_valid & mdu_write;
  assign lsu_granted = lsu_needs_port & (~mdu_needs_port | ~mdu_first);
  assign mdu_granted = mdu_needs_port & (~lsu_needs_port | mdu_first);

  // The loser of a contention goes first next time
  always_ff @(posedge clock) begin
    if (reset) begin
      mdu_first <= 1'b0;
    end else if (lsu_needs_port & mdu_needs_port) begin
      mdu_first <= lsu_granted;
    end
  end

  assign lsu_pop = lsu_valid & (~lsu_needs_port | lsu_granted);
  assign mdu_pop = mdu_valid & (~mdu_needs_port | mdu_granted);
  assign wake_valid = lsu_granted | mdu_granted;
  assign wake_tag = lsu_granted ? lsu_destination : mdu_destination;

  // Port-3 result register
  always_ff @(posedge clock) begin
    if (reset | flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= wake_valid;
    end
  end

  always_ff @(posedge clock) begin
    result_tag <= wake_tag;
    result_value <= lsu_granted ? lsu_data : mdu_data;
  end

  // Completions
  assign lsu_completion.valid = lsu_pop & ~lsu_fault;
  assign lsu_completion.index = lsu_index;
  assign mdu_completion.valid = mdu_pop;
  assign mdu_completion.index = mdu_index;
  assign lsu_fault_report.valid = lsu_pop & lsu_fault;
  assign lsu_fault_report.index = lsu_index;
  assign lsu_fault_report.cause = lsu_cause;
  assign lsu_fault_report.value = lsu_data;

endmodule
