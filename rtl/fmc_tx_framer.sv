module fmc_tx_framer
  import fmc_pkg::*;
#(
  parameter int LEVEL_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // transmit FIFO read side, bit 256 marks the flush entry
  input  logic [256:0]       entry,
  input  logic [LEVEL_W-1:0] level,
  output logic               pop,

  // to the four lanes, registered
  output logic               send,
  output logic [127:0]       flit
);

  localparam int GAP_W = $clog2(FLUSH_GAP + 1);

  logic             second_half;
  logic [1:0]       entries_left;
  logic [GAP_W-1:0] idle_cycles;
  logic             head_flush;
  logic             head_write;
  logic             gap_done;
  logic             message_ready;
  logic             start;
  logic             flit_valid;
  logic             flit_clk;

  // A message leaves only once all its entries are in the FIFO, so its flits
  // are contiguous even when the second beat of a write came late.
  assign head_flush = entry[256];
  assign head_write = !head_flush && entry[3:0] == OP_WRITE_REQ;
  assign gap_done = idle_cycles == GAP_W'(FLUSH_GAP);

  // written as a product so that the level masks an unwritten head entry
  assign message_ready = level != '0
                         && (!head_flush || gap_done)
                         && (!head_write || level >= LEVEL_W'(3));

  assign start = !second_half && (entries_left != '0 || message_ready);
  assign flit_valid = second_half || start;
  assign pop = second_half;

  // This register stage leaves the lane flops at the pins a whole cycle of
  // wire. Its clock is gated so that it samples an entry only once the
  // pointers show it written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
    end else begin
      send <= flit_valid;
    end
  end

  fmc_clock_gate u_flit_gate (
    .clk        (clk),
    .enable     (flit_valid),
    .test_enable(test_enable),
    .gated_clk  (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (second_half) begin
      flit <= entry[255:128];
    end else begin
      flit <= entry[127:0];
    end
  end

  // flit and message position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      entries_left <= '0;
    end else begin
      second_half <= start;
      if (start && entries_left != '0) begin
        entries_left <= entries_left - 1'b1;
      end else if (start && head_write) begin
        entries_left <= 2'd2;
      end
    end
  end

  // idle cycles since the last flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (flit_valid) begin
      idle_cycles <= '0;
    end else if (!gap_done) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

endmodule
