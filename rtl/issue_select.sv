// Picks up to two instructions a cycle from the two queue heads and the entries behind them.
// The heads go first, oldest first between them, and an entry behind a head issues only with its head and only
// into a slot that the other head leaves free. The older of two ALU-slot operations takes ALU0. Issued ALU and
// branch results broadcast their tags in the issue cycle, so a dependent operation issues in the next cycle.
module issue_select
  import wattrelos_pkg::*;
(
  input logic clock,
  input logic clear,
  input logic [1:0] main_valid,
  input issue_control_t [1:0] main_control,
  input logic [1:0] main_ready,
  input logic [1:0] bypass_valid,
  input issue_control_t [1:0] bypass_control,
  input logic [1:0] bypass_ready,
  input logic [2:0] lsu_request_count,
  input logic [2:0] lsu_data_count,
  input logic [2:0] mdu_request_count,
  input logic execute_address_valid,
  input logic [1:0] execute_store_data,
  input logic [1:0] execute_mdu,
  output logic [1:0] main_pop,
  output logic [1:0] bypass_pop,
  output logic [3:0] wake_valid,
  output logic [3:0][TAG_BITS-1:0] wake_tag,
  output logic [2:0] read_valid,
  output issue_control_t [2:0] read_control,
  output logic [2:0][1:0] read_source
);

  // Candidates: 0 main head, 1 behind it, 2 bypass head, 3 behind it
  issue_control_t [3:0] candidate;
  logic [3:0] candidate_valid;
  logic [3:0] candidate_ready;

  assign candidate[0] = main_control[0];
  assign candidate[1] = main_control[1];
  assign candidate[2] = bypass_control[0];
  assign candidate[3] = bypass_control[1];
  assign candidate_valid = {bypass_valid[1], bypass_valid[0], main_valid[1], main_valid[0]};
  assign candidate_ready = {bypass_ready[1], bypass_ready[0], main_ready[1], main_ready[0]};

  // Request-buffer credits: free entries less operations already in R and X, at most one of each in each stage
  function automatic logic credit(input logic [2:0] used, input logic in_read, input logic in_execute);
    return (used <= 3'd1) | ((used == 3'd2) & ~(in_read & in_execute)) | ((used == 3'd3) & ~in_read & ~in_execute);
  endfunction

  logic read_store_data;
  logic read_mdu;
  logic lsu_credit;
  logic data_credit;
  logic mdu_credit;

  assign read_store_data = |(read_valid[1:0] & {read_control[1].operation == OP_STORE_DATA, read_control[0].operation == OP_STORE_DATA});
  assign read_mdu = |(read_valid[1:0] & {read_control[1].operation == OP_MDU, read_control[0].operation == OP_MDU});
  assign lsu_credit = credit(lsu_request_count, read_valid[2], execute_address_valid);
  assign data_credit = credit(lsu_data_count, read_store_data, |execute_store_data);
  assign mdu_credit = credit(mdu_request_count, read_mdu, |execute_mdu);

  // Each candidate alone
  logic [3:0] can_issue;
  logic [3:0] is_address;
  logic [3:0] is_store_data;
  logic [3:0] is_mdu;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      is_address[c] = uses_address_pipe(candidate[c].operation);
      is_store_data[c] = (candidate[c].operation == OP_STORE_DATA);
      is_mdu[c] = (candidate[c].operation == OP_MDU);
      can_issue[c] = candidate_valid[c] & candidate_ready[c]
                   & (~is_address[c] | lsu_credit)
                   & (~is_store_data[c] | data_credit)
                   & (~is_mdu[c] | mdu_credit);
    end
  end

  // Two operations fit together unless both need the address pipe, the MDU buffer or the store-data buffer
  function automatic logic fit(input logic [1:0] address, input logic [1:0] data, input logic [1:0] mdu);
    return ~(&address) & ~(&data) & ~(&mdu);
  endfunction

  logic main_older;
  logic heads_fit;
  logic main_fit;
  logic bypass_fit;
  logic issue_main_head;
  logic issue_main_next;
  logic issue_bypass_head;
  logic issue_bypass_next;
  logic [3:0] issue;

  assign main_older = is_older(candidate[0].sequence_number, candidate[2].sequence_number);
  assign heads_fit = fit({is_address[0], is_address[2]}, {is_store_data[0], is_store_data[2]}, {is_mdu[0], is_mdu[2]});
  assign main_fit = fit(is_address[1:0], is_store_data[1:0], is_mdu[1:0]);
  assign bypass_fit = fit(is_address[3:2], is_store_data[3:2], is_mdu[3:2]);

  // Heads, oldest first
  assign issue_main_head = can_issue[0] & (main_older | ~can_issue[2] | heads_fit);
  assign issue_bypass_head = can_issue[2] & (~main_older | ~can_issue[0] | heads_fit);

  // Entries behind a head take only a slot left free
  assign issue_main_next = issue_main_head & ~issue_bypass_head & can_issue[1] & main_fit;
  assign issue_bypass_next = issue_bypass_head & ~issue_main_head & can_issue[3] & bypass_fit;
  assign issue = {issue_bypass_next, issue_bypass_head, issue_main_next, issue_main_head};

  assign main_pop = issue[1:0];
  assign bypass_pop = issue[3:2];

  // Tag broadcast
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wake_valid[c] = issue[c] & candidate[c].destination_valid & ((candidate[c].operation == OP_ALU) | (candidate[c].operation == OP_BRANCH));
      wake_tag[c] = candidate[c].destination;
    end
  end

  // Order the issued pair by age
  logic [3:0] older_pick;
  logic [3:0] younger_pick;

  always_comb begin
    older_pick = '0;
    younger_pick = '0;
    if (issue[0] & issue[2]) begin
      older_pick = main_older ? 4'b0001 : 4'b0100;
      younger_pick = main_older ? 4'b0100 : 4'b0001;
    end else if (issue[0]) begin
      older_pick = 4'b0001;
      younger_pick = {2'b00, issue[1], 1'b0};
    end else if (issue[2]) begin
      older_pick = 4'b0100;
      younger_pick = {issue[3], 3'b000};
    end
  end

  // Route to ALU0, ALU1 and the address pipe
  logic older_address;
  logic younger_address;
  logic older_valid;
  logic younger_valid;
  logic [2:0][3:0] pipe_pick;

  assign older_valid = |older_pick;
  assign younger_valid = |younger_pick;
  assign older_address = |(older_pick & is_address);
  assign younger_address = |(younger_pick & is_address);

  always_comb begin
    pipe_pick[0] = '0;
    pipe_pick[1] = '0;
    pipe_pick[2] = '0;
    if (older_valid & ~older_address) begin
      pipe_pick[0] = older_pick;
      if (younger_valid & ~younger_address) begin
        pipe_pick[1] = younger_pick;
      end
    end else if (younger_valid & ~younger_address) begin
      pipe_pick[0] = younger_pick;
    end
    if (older_address) begin
      pipe_pick[2] = older_pick;
    end else if (younger_address) begin
      pipe_pick[2] = younger_pick;
    end
  end

  // Issue registers, read in R
  always_ff @(posedge clock) begin
    if (clear) begin
      read_valid <= '0;
    end else begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        read_valid[pipe] <= |pipe_pick[pipe];
      end
    end
  end

  for (genvar pipe = 0; pipe < 3; pipe++) begin : gen_read
    logic [3:0] pick;
    issue_control_t picked;
    logic [1:0] source;

    assign pick = pipe_pick[pipe];

    always_comb begin
      picked = candidate[0];
      source = 2'd0;
      for (int c = 1; c < 4; c++) begin
        if (pick[c]) begin
          picked = candidate[c];
          source = 2'(c);
        end
      end
    end

    always_ff @(posedge clock) begin
      read_control[pipe] <= picked;
      read_source[pipe] <= source;
    end
  end

endmodule
