module fmc_far_port
  import fmc_pkg::*;
(
  // core domain
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_in_n,
  input  logic                  d2d_rst_in_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // requests from the tracker (port 0) and the swap engine (port 1), beat by beat
  input  logic [1:0]            req_valid,
  output logic [1:0]            req_ready,
  input  logic [1:0]            req_write,
  input  logic [1:0][ID_W-1:0]  req_tag,
  input  logic [1:0][FAR_LINE_W-1:0] req_line,
  input  logic [1:0][255:0]     req_data,
  input  logic [1:0]            req_last,

  // the swap engine's turn on the transmit channel, and what became of it
  input  logic                  swap_read_free,
  input  logic                  swap_write_free,
  output logic                  swap_refused,
  output logic                  swap_granted,
  output logic                  tracker_tail,

  // responses, beat by beat; a read answer has two beats, a write answer one
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [ID_W-1:0]       rsp_tag,
  output logic                  rsp_write,
  output logic                  rsp_error,
  output logic [255:0]          rsp_data,
  output logic                  rsp_last,
  output logic                  rsp_receiving,

  // link state: up once the flush is acknowledged; flush pulses when outstanding requests are lost
  output logic                  link_up,
  output logic                  link_flush,

  // link reset pin alone in the core domain, asserted on a core edge
  output logic                  link_pin_rst_n,

  // transmit lanes
  input  logic                  d2d_tx_clk,
  output logic [3:0][31:0]      tx_data,
  output logic [3:0]            tx_valid,
  output logic [3:0]            tx_fwd_clk,

  // receive lanes
  input  logic [3:0]            rx_clk,
  input  logic [3:0][31:0]      rx_data,
  input  logic [3:0]            rx_valid
);

  localparam int TX_DEPTH = 8;
  localparam int TX_LEVEL_W = $clog2(TX_DEPTH) + 1;
  localparam int LANE_DEPTH = 8;
  localparam int LANE_LEVEL_W = $clog2(LANE_DEPTH) + 1;

  // Link FIFO resets from either pin. The core side of every link FIFO takes
  // its reset from a synchronizer whose output falls on a clock edge, so that
  // its pointers, its synchronizers and the logic that reads them all take it
  // on one edge. Each side leaves reset once both have.
  logic link_rst_in_n;
  logic core_link_rst_n;
  logic tx_link_rst_n;
  logic tx_side_up;
  logic core_side_up;
  logic tx_fifo_core_rst_n;
  logic tx_fifo_rst_n;
  logic [3:0] rx_fifo_core_rst_n;
  logic fifo_ready;

  assign link_rst_in_n = core_rst_in_n && d2d_rst_in_n;

  fmc_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_link_reset_sync (
    .clk      (core_clk),
    .rst_in_n (link_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_link_rst_n)
  );

  fmc_reset_sync u_tx_reset_sync (
    .clk      (d2d_tx_clk),
    .rst_in_n (link_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(tx_link_rst_n)
  );

  fmc_sync u_tx_up_sync (
    .clk     (core_clk),
    .rst_n   (core_link_rst_n),
    .data_in (tx_link_rst_n),
    .data_out(tx_side_up)
  );

  fmc_sync u_core_up_sync (
    .clk     (d2d_tx_clk),
    .rst_n   (tx_link_rst_n),
    .data_in (core_link_rst_n),
    .data_out(core_side_up)
  );

  assign tx_fifo_core_rst_n = core_link_rst_n && tx_side_up;
  assign tx_fifo_rst_n = tx_link_rst_n && core_side_up;

  // Every term is a core flop, so the decoder and the encoder stop on the edge
  // on which the first core side of a link FIFO takes its reset.
  assign fifo_ready = tx_fifo_core_rst_n && &rx_fifo_core_rst_n;

  // link reset pin alone, which with the core reset clears the flush number
  // and, with the apb reset as well, the swap engine's record
  fmc_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_link_pin_reset_sync (
    .clk      (core_clk),
    .rst_in_n (d2d_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(link_pin_rst_n)
  );

  // message encoder and transmit FIFO write side
  logic                  send_flush;
  logic [7:0]            flush_number;
  logic                  message_open;
  logic                  entry_room;
  logic                  tx_fifo_write;
  logic [256:0]          tx_fifo_data;
  logic [TX_LEVEL_W-1:0] tx_write_level;

  fmc_far_tx #(
    .DEPTH(TX_DEPTH)
  ) u_far_tx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_tag        (req_tag),
    .req_line       (req_line),
    .req_data       (req_data),
    .req_last       (req_last),
    .swap_read_free (swap_read_free),
    .swap_write_free(swap_write_free),
    .swap_refused   (swap_refused),
    .swap_granted   (swap_granted),
    .tracker_tail   (tracker_tail),
    .link_up        (link_up),
    .fifo_ready     (fifo_ready),
    .send_flush     (send_flush),
    .flush_number   (flush_number),
    .message_open   (message_open),
    .entry_room     (entry_room),
    .fifo_write     (tx_fifo_write),
    .fifo_data      (tx_fifo_data),
    .fifo_level     (tx_write_level)
  );

  // transmit FIFO
  logic                  tx_pop;
  logic [256:0]          tx_entry;
  logic [TX_LEVEL_W-1:0] tx_read_level;

  fmc_async_fifo #(
    .WIDTH(257),
    .DEPTH(TX_DEPTH)
  ) u_tx_fifo (
    .write_clk   (core_clk),
    .write_rst_n (tx_fifo_core_rst_n),
    .test_enable (scan_en),
    .write_enable(tx_fifo_write),
    .write_data  (tx_fifo_data),
    .write_level (tx_write_level),
    .read_clk    (d2d_tx_clk),
    .read_rst_n  (tx_fifo_rst_n),
    .read_enable (tx_pop),
    .read_data   (tx_entry),
    .read_level  (tx_read_level)
  );

  // flits to the lanes
  logic         tx_send;
  logic [127:0] tx_flit;

  fmc_tx_framer #(
    .LEVEL_W(TX_LEVEL_W)
  ) u_tx_framer (
    .clk        (d2d_tx_clk),
    .rst_n      (tx_fifo_rst_n),
    .test_enable(scan_en),
    .entry      (tx_entry),
    .level      (tx_read_level),
    .pop        (tx_pop),
    .send       (tx_send),
    .flit       (tx_flit)
  );

  // transmit lanes
  fmc_tx_lane u_tx_lane0 (
    .clk        (d2d_tx_clk),
    .rst_n      (tx_fifo_rst_n),
    .test_enable(scan_en),
    .send       (tx_send),
    .word       (tx_flit[31:0]),
    .tx_data    (tx_data[0]),
    .tx_valid   (tx_valid[0]),
    .tx_fwd_clk (tx_fwd_clk[0])
  );

  fmc_tx_lane u_tx_lane1 (
    .clk        (d2d_tx_clk),
    .rst_n      (tx_fifo_rst_n),
    .test_enable(scan_en),
    .send       (tx_send),
    .word       (tx_flit[63:32]),
    .tx_data    (tx_data[1]),
    .tx_valid   (tx_valid[1]),
    .tx_fwd_clk (tx_fwd_clk[1])
  );

  fmc_tx_lane u_tx_lane2 (
    .clk        (d2d_tx_clk),
    .rst_n      (tx_fifo_rst_n),
    .test_enable(scan_en),
    .send       (tx_send),
    .word       (tx_flit[95:64]),
    .tx_data    (tx_data[2]),
    .tx_valid   (tx_valid[2]),
    .tx_fwd_clk (tx_fwd_clk[2])
  );

  fmc_tx_lane u_tx_lane3 (
    .clk        (d2d_tx_clk),
    .rst_n      (tx_fifo_rst_n),
    .test_enable(scan_en),
    .send       (tx_send),
    .word       (tx_flit[127:96]),
    .tx_data    (tx_data[3]),
    .tx_valid   (tx_valid[3]),
    .tx_fwd_clk (tx_fwd_clk[3])
  );

  // receive lanes and their FIFOs
  logic [3:0]                   rx_pop;
  logic [3:0][64:0]             rx_entry;
  logic [3:0][LANE_LEVEL_W-1:0] rx_level;

  fmc_rx_lane #(
    .DEPTH(LANE_DEPTH)
  ) u_rx_lane0 (
    .lane_clk       (rx_clk[0]),
    .rx_data        (rx_data[0]),
    .rx_valid       (rx_valid[0]),
    .link_rst_in_n  (link_rst_in_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .core_clk       (core_clk),
    .core_link_rst_n(core_link_rst_n),
    .core_fifo_rst_n(rx_fifo_core_rst_n[0]),
    .pop            (rx_pop[0]),
    .entry          (rx_entry[0]),
    .level          (rx_level[0])
  );

  fmc_rx_lane #(
    .DEPTH(LANE_DEPTH)
  ) u_rx_lane1 (
    .lane_clk       (rx_clk[1]),
    .rx_data        (rx_data[1]),
    .rx_valid       (rx_valid[1]),
    .link_rst_in_n  (link_rst_in_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .core_clk       (core_clk),
    .core_link_rst_n(core_link_rst_n),
    .core_fifo_rst_n(rx_fifo_core_rst_n[1]),
    .pop            (rx_pop[1]),
    .entry          (rx_entry[1]),
    .level          (rx_level[1])
  );

  fmc_rx_lane #(
    .DEPTH(LANE_DEPTH)
  ) u_rx_lane2 (
    .lane_clk       (rx_clk[2]),
    .rx_data        (rx_data[2]),
    .rx_valid       (rx_valid[2]),
    .link_rst_in_n  (link_rst_in_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .core_clk       (core_clk),
    .core_link_rst_n(core_link_rst_n),
    .core_fifo_rst_n(rx_fifo_core_rst_n[2]),
    .pop            (rx_pop[2]),
    .entry          (rx_entry[2]),
    .level          (rx_level[2])
  );

  fmc_rx_lane #(
    .DEPTH(LANE_DEPTH)
  ) u_rx_lane3 (
    .lane_clk       (rx_clk[3]),
    .rx_data        (rx_data[3]),
    .rx_valid       (rx_valid[3]),
    .link_rst_in_n  (link_rst_in_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .core_clk       (core_clk),
    .core_link_rst_n(core_link_rst_n),
    .core_fifo_rst_n(rx_fifo_core_rst_n[3]),
    .pop            (rx_pop[3]),
    .entry          (rx_entry[3]),
    .level          (rx_level[3])
  );

  // deskew and decode
  logic running;
  logic awaiting_ack;
  logic ack_seen;
  logic link_error;
  logic response_pending;

  fmc_far_rx #(
    .LEVEL_W(LANE_LEVEL_W)
  ) u_far_rx (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_entry      (rx_entry),
    .lane_level      (rx_level),
    .lane_pop        (rx_pop),
    .running         (running),
    .awaiting_ack    (awaiting_ack),
    .flush_number    (flush_number),
    .ack_seen        (ack_seen),
    .link_error      (link_error),
    .response_pending(response_pending),
    .receiving       (rsp_receiving),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_tag         (rsp_tag),
    .rsp_write       (rsp_write),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last)
  );

  // link flush
  fmc_link_flush u_link_flush (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rst_n      (link_pin_rst_n),
    .fifo_ready      (fifo_ready),
    .message_open    (message_open),
    .entry_room      (entry_room),
    .send_flush      (send_flush),
    .response_pending(response_pending),
    .ack_seen        (ack_seen),
    .link_error      (link_error),
    .running         (running),
    .awaiting_ack    (awaiting_ack),
    .link_up         (link_up),
    .link_flush      (link_flush),
    .flush_number    (flush_number)
  );

endmodule
