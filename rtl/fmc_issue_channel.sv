module fmc_issue_channel
  import fmc_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic               clk,
  input  logic               rst_n,

  // drops the request in progress
  input  logic               clear,

  // entries waiting for this channel, ready to go, and for each entry the
  // entries decided before it
  input  logic [ENTRIES-1:0] pending,
  input  logic [ENTRIES-1:0] entry_write,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,

  // a request decided at E4 that bypasses the pending set, which is then empty
  input  logic               direct,
  input  logic [ENTRIES-1:0] direct_entry,
  input  logic               direct_write,

  // beat handshake, one beat for a read and two for a write
  input  logic               taken,
  output logic               valid,
  output logic [ENTRIES-1:0] entry,
  output logic [ENTRY_W-1:0] index,
  output logic               write,
  output logic               beat,
  output logic               last,

  // the register may take a new request in this cycle, and which entry it took
  output logic               can_load,
  output logic [ENTRIES-1:0] loaded
);

  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] next_entry;
  logic [ENTRY_W-1:0] next_index;
  logic               finishing;
  logic               load;
  logic               pick;

  // oldest first, so that no request waits for a younger one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = pending[e] & ((older[e] & pending) == '0);
    end
  end

  assign last = ~write | beat;
  assign finishing = valid & taken & last;
  assign can_load = ~clear & (~valid | finishing);

  // direct issue comes only with nothing pending, so it never meets a pick
  assign pick = can_load & (pending != '0);
  assign load = (can_load & direct) | pick;
  assign next_entry = direct ? direct_entry : grant;
  assign loaded = load ? next_entry : '0;

  always_comb begin
    next_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (next_entry[e]) begin
        next_index = next_index | ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      beat <= 1'b0;
      write <= 1'b0;
    end else if (clear) begin
      valid <= 1'b0;
      beat <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
      beat <= 1'b0;
      write <= direct ? direct_write : ((grant & entry_write) != '0);
    end else if (finishing) begin
      valid <= 1'b0;
    end else if (valid & taken) begin
      beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry <= next_entry;
      index <= next_index;
    end
  end

  property direct_alone;
    @(posedge clk) disable iff (!rst_n)
    (can_load & direct) |-> (pending == '0);
  endproperty

  assert property (direct_alone)
    else $error("direct issue while entries are pending");

  property one_oldest;
    @(posedge clk) disable iff (!rst_n)
    (pending != '0) |-> $onehot(grant);
  endproperty

  assert property (one_oldest)
    else $error("waiting entries without a single oldest one");

endmodule
