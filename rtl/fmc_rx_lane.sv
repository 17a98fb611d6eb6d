module fmc_rx_lane
  import fmc_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int LEVEL_W = $clog2(DEPTH) + 1
) (
  // lane clock and pins
  input  logic               lane_clk,
  input  logic [31:0]        rx_data,
  input  logic               rx_valid,

  // raw link reset (core or link pin), test controls
  input  logic               link_rst_in_n,
  input  logic               test_mode,
  input  logic               test_enable,

  // core side of the lane FIFO
  input  logic               core_clk,
  input  logic               core_link_rst_n,
  output logic               core_fifo_rst_n,
  input  logic               pop,
  output logic [64:0]        entry,
  output logic [LEVEL_W-1:0] level
);

  localparam int GAP_W = $clog2(FLUSH_GAP + 1);

  logic               lane_rst_n;
  logic               core_side_up;
  logic               lane_side_up;
  logic               lane_fifo_rst_n;
  logic [31:0]        capture_data;
  logic               capture_valid;
  logic               capture_ack;
  logic               capture_prefix;
  logic [31:0]        first_data;
  logic               first_marker;
  logic [GAP_W-1:0]   idle_cycles;
  logic               gap_done;
  logic               first_valid;
  logic               pair_valid;
  logic               fifo_full;
  logic [LEVEL_W-1:0] write_level;

  // The lane synchronizer tells the core side when the lane domain has seen
  // the pins. The lane side itself takes its reset from the core side's
  // synchronizer, seen through two lane flops, so that it never resets its
  // write pointer before the core side has stopped reading. In scan test the
  // pin reaches it past the synchronizers.
  fmc_reset_sync u_reset_sync (
    .clk      (lane_clk),
    .rst_in_n (link_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(lane_rst_n)
  );

  fmc_sync u_core_up_sync (
    .clk     (lane_clk),
    .rst_n   (1'b1),
    .data_in (core_link_rst_n),
    .data_out(core_side_up)
  );

  fmc_sync u_lane_up_sync (
    .clk     (core_clk),
    .rst_n   (core_link_rst_n),
    .data_in (lane_rst_n),
    .data_out(lane_side_up)
  );

  assign lane_fifo_rst_n = core_side_up && (lane_rst_n || !test_mode);
  assign core_fifo_rst_n = core_link_rst_n && lane_side_up;

  // Capture flops take the pins directly and have no reset, because a reset
  // term would put a gate between pin and flop. The pair logic behind them
  // is reset.
  always_ff @(posedge lane_clk) begin
    capture_data <= rx_data;
    capture_valid <= rx_valid;
  end

  // An acknowledgement pair counts only after a full gap seen since reset. A
  // message never starts with that word, so line data cannot pose as a
  // marker, and a lane that leaves reset inside a message waits for a gap.
  // The flush number in the second word is compared on the core side.
  assign capture_ack = capture_data == FLUSH_ACK_WORD;
  assign capture_prefix = capture_data[31:8] == FLUSH_ACK_PREFIX;
  assign gap_done = idle_cycles == GAP_W'(FLUSH_GAP);

  always_ff @(posedge lane_clk) begin
    if (!lane_fifo_rst_n) begin
      idle_cycles <= '0;
    end else if (capture_valid) begin
      idle_cycles <= '0;
    end else if (!gap_done) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // pairs of consecutive valid flits; an idle cycle drops a half pair
  always_ff @(posedge lane_clk) begin
    first_data <= capture_data;
    first_marker <= capture_ack && gap_done;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_fifo_rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= capture_valid && !first_valid;
    end
  end

  assign pair_valid = capture_valid && first_valid;
  assign fifo_full = write_level == LEVEL_W'(DEPTH);

  fmc_async_fifo #(
    .WIDTH(65),
    .DEPTH(DEPTH)
  ) u_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_fifo_rst_n),
    .test_enable (test_enable),
    .write_enable(pair_valid && !fifo_full),
    .write_data  ({first_marker && capture_prefix, capture_data, first_data}),
    .write_level (write_level),
    .read_clk    (core_clk),
    .read_rst_n  (core_fifo_rst_n),
    .read_enable (pop),
    .read_data   (entry),
    .read_level  (level)
  );

  // The core drains faster than the lane fills, so a full FIFO is a fault.
  // The pair is then dropped rather than written over the entry under read.
  assert property (@(posedge lane_clk) disable iff (!lane_fifo_rst_n)
    pair_valid |-> !fifo_full);

endmodule
