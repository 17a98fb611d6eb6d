module fmc_fill_slots
  import fmc_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES,
  parameter int SLOTS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // a vector fetch is issued only while a slot is free for its answer
  output logic                             slot_free,
  input  logic                             reserve,
  input  logic [ENTRY_W-1:0]               reserve_entry,

  // answer beats of the fetch, and set[2:0] of the fetching entry
  input  logic                             answer_valid,
  input  logic [ENTRY_W-1:0]               answer_entry,
  input  logic                             answer_beat,
  input  logic                             answer_last,
  input  logic                             answer_error,
  input  logic [255:0]                     answer_data,
  input  logic [2:0]                       word_index,

  // set of every entry, for the fill
  input  logic [ENTRIES-1:0][SET_W-1:0]    entry_set,

  // tag pipeline
  output logic                             fill_valid,
  output logic [SET_W-1:0]                 fill_set,
  output logic [63:0]                      fill_word,
  input  logic                             fill_ready,
  input  logic                             fill_done,
  input  logic [SET_W-1:0]                 fill_done_set,
  input  logic                             fill_done_error,

  // fetch finished, for the fetching entry and its waiters
  output logic                             complete_valid,
  output logic [ENTRY_W-1:0]               complete_entry,
  output logic                             complete_error
);

  localparam int SLOT_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic [SLOTS-1:0]               busy;
  logic [SLOTS-1:0]               answered;
  logic [SLOTS-1:0]               failed;
  logic [SLOTS-1:0][ENTRY_W-1:0]  owner;
  logic [SLOTS-1:0][63:0]         word;

  // one fill at a time in the tag pipeline, so fill_done belongs to fill_slot
  logic                           fill_active;
  logic [SLOT_W-1:0]              fill_slot;

  // slot choices
  logic [SLOTS-1:0]               reserve_pick;
  logic [SLOTS-1:0]               present_pick;
  logic [SLOTS-1:0]               fail_pick;
  logic [SLOTS-1:0]               present_ready;
  logic [SLOTS-1:0]               fail_ready;
  logic [SLOTS-1:0]               answer_match;
  logic [SLOTS-1:0]               complete_pick;
  logic [SLOT_W-1:0]              present_index;
  logic                           present;
  logic                           fill_finish;
  logic                           fail_finish;

  assign slot_free = ~&busy;
  assign reserve_pick = ~busy & (busy + 1'b1);

  // a slot that failed never goes to the tag pipeline
  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign answer_match[s] = answer_valid & busy[s] & ~answered[s] & (owner[s] == answer_entry);
    assign present_ready[s] = answered[s] & ~failed[s] & ~(fill_active & (fill_slot == SLOT_W'(s)));
    assign fail_ready[s] = answered[s] & failed[s];
  end

  assign present_pick = present_ready & (~present_ready + 1'b1);
  assign fail_pick = fail_ready & (~fail_ready + 1'b1);
  assign present = ~fill_active & (present_ready != '0);

  always_comb begin
    present_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (present_pick[s]) begin
        present_index = present_index | SLOT_W'(s);
      end
    end
  end

  // completion, a fill first
  assign fill_finish = fill_active & (~fill_valid | fill_ready) & fill_done;
  assign fail_finish = ~fill_finish & (fail_ready != '0);

  always_comb begin
    complete_pick = '0;
    complete_entry = '0;
    complete_error = 1'b1;
    if (fill_finish) begin
      complete_error = fill_done_error;
      for (int s = 0; s < SLOTS; s++) begin
        if (fill_slot == SLOT_W'(s)) begin
          complete_pick[s] = 1'b1;
          complete_entry = owner[s];
        end
      end
    end else begin
      complete_pick = fail_pick;
      for (int s = 0; s < SLOTS; s++) begin
        complete_entry = complete_entry | ({ENTRY_W{fail_pick[s]}} & owner[s]);
      end
    end
  end

  assign complete_valid = fill_finish | fail_finish;

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        answered[s] <= 1'b0;
        failed[s] <= 1'b0;
      end else if (complete_valid & complete_pick[s]) begin
        busy[s] <= 1'b0;
        answered[s] <= 1'b0;
        failed[s] <= 1'b0;
      end else if (reserve & reserve_pick[s]) begin
        busy[s] <= 1'b1;
        answered[s] <= 1'b0;
        failed[s] <= 1'b0;
      end else if (answer_match[s]) begin
        answered[s] <= answer_last;
        failed[s] <= failed[s] | answer_error;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve & reserve_pick[s]) begin
        owner[s] <= reserve_entry;
      end
    end

    // word set[2:0] of the line is in beat set[2], lane set[1:0]
    always_ff @(posedge clk) begin
      if (answer_match[s] & (answer_beat == word_index[2])) begin
        word[s] <= answer_data[64*word_index[1:0] +: 64];
      end
    end
  end

  // fill register toward the tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_active <= 1'b0;
    end else if (present) begin
      fill_valid <= 1'b1;
      fill_active <= 1'b1;
    end else begin
      if (fill_ready) begin
        fill_valid <= 1'b0;
      end
      if (fill_finish) begin
        fill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      fill_slot <= present_index;
      fill_word <= word[present_index];
      fill_set <= entry_set[owner[present_index]];
    end
  end

  // the tag pipeline finishes the fill it was given
  property fill_order;
    @(posedge clk) disable iff (!rst_n)
    fill_done |-> (fill_active && fill_done_set == fill_set);
  endproperty

  assert property (fill_order)
    else $error("fill_done without a matching fill");

endmodule
