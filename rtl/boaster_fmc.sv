module boaster_fmc
  import fmc_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         d2d_tx_clk,
  input  logic         d2d_rx0_clk,
  input  logic         d2d_rx1_clk,
  input  logic         d2d_rx2_clk,
  input  logic         d2d_rx3_clk,
  input  logic         d2d_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // mesh request
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic         mesh_req_write,
  input  logic [35:6]  mesh_req_addr,
  input  logic [7:0]   mesh_req_id,
  input  logic [255:0] mesh_req_data,
  input  logic         mesh_req_last,

  // mesh response
  output logic         mesh_rsp_valid,
  input  logic         mesh_rsp_ready,
  output logic         mesh_rsp_write,
  output logic [7:0]   mesh_rsp_id,
  output logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_last,
  output logic         mesh_rsp_error,

  // near port
  output logic         near_req_valid,
  input  logic         near_req_ready,
  output logic         near_req_write,
  output logic [33:6]  near_req_addr,
  output logic [5:0]   near_req_id,
  output logic [255:0] near_req_data,
  output logic [31:0]  near_req_mask,
  output logic         near_req_last,
  input  logic         near_rsp_valid,
  output logic         near_rsp_ready,
  input  logic [5:0]   near_rsp_id,
  input  logic [255:0] near_rsp_data,
  input  logic         near_rsp_last,
  input  logic         near_rsp_error,

  // feed-through
  input  logic         ft_in_valid,
  input  logic [511:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [511:0] ft_out_data,

  // far port transmit
  output logic [31:0]  d2d_tx0_data,
  output logic [31:0]  d2d_tx1_data,
  output logic [31:0]  d2d_tx2_data,
  output logic [31:0]  d2d_tx3_data,
  output logic         d2d_tx0_valid,
  output logic         d2d_tx1_valid,
  output logic         d2d_tx2_valid,
  output logic         d2d_tx3_valid,
  output logic         d2d_tx0_fwd_clk,
  output logic         d2d_tx1_fwd_clk,
  output logic         d2d_tx2_fwd_clk,
  output logic         d2d_tx3_fwd_clk,

  // far port receive
  input  logic [31:0]  d2d_rx0_data,
  input  logic [31:0]  d2d_rx1_data,
  input  logic [31:0]  d2d_rx2_data,
  input  logic [31:0]  d2d_rx3_data,
  input  logic         d2d_rx0_valid,
  input  logic         d2d_rx1_valid,
  input  logic         d2d_rx2_valid,
  input  logic         d2d_rx3_valid,

  // register access
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // chains are stitched in layout
  assign scan_out = '0;

  // The core reset asserts on a core edge, so that every core flop takes it
  // on the same edge and the swap engine's record, which a core reset alone
  // keeps, is never left half updated.
  logic core_reset_n;

  fmc_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // apb reset in the core domain, only for the swap record's clear
  logic apb_core_reset_n;

  fmc_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_apb_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (apb_presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_core_reset_n)
  );

  // feed-through
  fmc_feedthrough u_feedthrough (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .in_valid (ft_in_valid),
    .in_data  (ft_in_data),
    .out_valid(ft_out_valid),
    .out_data (ft_out_data)
  );

  // registers
  logic               reload_done;
  logic               swap_enable;
  logic [6:0]         swap_threshold;
  logic [23:0]        epoch_cycles;
  logic [SET_W-1:0]   init_first;
  logic [SET_W:0]     init_count;
  logic               init_start;
  logic               init_busy;
  logic               init_done;
  logic               link_up;
  logic               link_flush;
  logic               swap_active;
  logic               swap_done;
  logic               swap_cancelled;
  logic               ecc_corrected;
  logic               ecc_uncorrectable;
  logic               core_ready;

  assign core_ready = reload_done & init_done & ~init_busy;

  fmc_apb_regs u_apb_regs (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .test_mode        (test_mode),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .core_rst_in_n    (core_rst_n),
    .reload_done      (reload_done),
    .swap_enable      (swap_enable),
    .swap_threshold   (swap_threshold),
    .epoch_cycles     (epoch_cycles),
    .init_first       (init_first),
    .init_count       (init_count),
    .init_start       (init_start),
    .init_busy        (init_busy),
    .link_up          (link_up),
    .swap_active      (swap_active),
    .core_ready       (core_ready),
    .swap_done        (swap_done),
    .swap_cancelled   (swap_cancelled),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  // tag pipeline and access counters
  logic                   lookup_slot;
  logic                   lookup_valid;
  logic [LINE_W-1:0]      lookup_addr;
  logic [ENTRY_W-1:0]     lookup_entry;
  logic                   lookup_write;
  logic                   lookup_replay;
  logic                   result_valid;
  logic [LINE_W-1:0]      result_addr;
  logic [ENTRY_W-1:0]     result_entry;
  logic                   result_write;
  logic                   result_replay;
  logic                   result_hit;
  logic                   result_unmapped;
  logic [1:0]             result_way;
  logic [2:0]             result_slot;
  logic [NEAR_LINE_W-1:0] result_near_line;
  logic [FAR_LINE_W-1:0]  result_far_line;
  logic                   fill_valid;
  logic [SET_W-1:0]       fill_set;
  logic [63:0]            fill_word;
  logic                   fill_ready;
  logic                   fill_done;
  logic [SET_W-1:0]       fill_done_set;
  logic                   fill_done_error;
  logic                   pin_valid;
  logic [INDEX_W-1:0]     pin_index;
  logic [1:0]             pin_way;
  logic                   vector_write_valid;
  logic [SET_W-1:0]       vector_write_set;
  logic [1:0]             vector_write_way;
  logic [23:0]            vector_write_vector;
  logic                   vector_write_done;
  logic                   swap_idle;
  logic                   candidate_valid;
  logic                   count_clear_started;
  logic [SET_W-1:0]       candidate_set;
  logic [1:0]             candidate_way;
  logic [2:0]             candidate_near_segment;
  logic [2:0]             candidate_far_segment;
  logic [2:0]             candidate_far_slot;
  logic [23:0]            candidate_vector;

  fmc_tag_pipe u_tag_pipe (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .lookup_slot           (lookup_slot),
    .lookup_valid          (lookup_valid),
    .lookup_addr           (lookup_addr),
    .lookup_entry          (lookup_entry),
    .lookup_write          (lookup_write),
    .lookup_replay         (lookup_replay),
    .result_valid          (result_valid),
    .result_addr           (result_addr),
    .result_entry          (result_entry),
    .result_write          (result_write),
    .result_replay         (result_replay),
    .result_hit            (result_hit),
    .result_unmapped       (result_unmapped),
    .result_way            (result_way),
    .result_slot           (result_slot),
    .result_near_line      (result_near_line),
    .result_far_line       (result_far_line),
    .fill_valid            (fill_valid),
    .fill_set              (fill_set),
    .fill_word             (fill_word),
    .fill_ready            (fill_ready),
    .fill_done             (fill_done),
    .fill_done_set         (fill_done_set),
    .fill_done_error       (fill_done_error),
    .pin_valid             (pin_valid),
    .pin_index             (pin_index),
    .pin_way               (pin_way),
    .vector_write_valid    (vector_write_valid),
    .vector_write_set      (vector_write_set),
    .vector_write_way      (vector_write_way),
    .vector_write_vector   (vector_write_vector),
    .vector_write_done     (vector_write_done),
    .swap_enable           (swap_enable),
    .swap_threshold        (swap_threshold),
    .epoch_cycles          (epoch_cycles),
    .swap_idle             (swap_idle),
    .candidate_valid       (candidate_valid),
    .candidate_set         (candidate_set),
    .candidate_way         (candidate_way),
    .candidate_near_segment(candidate_near_segment),
    .candidate_far_segment (candidate_far_segment),
    .candidate_far_slot    (candidate_far_slot),
    .candidate_vector      (candidate_vector),
    .clear_started         (count_clear_started),
    .init_done             (init_done),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable)
  );

  // swap engine and remap table initialization
  logic                   swap_match_enable;
  logic [SET_W-1:0]       swap_set;
  logic [2:0]             swap_segment_a;
  logic [2:0]             swap_segment_b;
  logic                   swap_park_reads;
  logic                   swap_park_writes;
  logic                   swap_park_set;
  logic                   swap_wake;
  logic [TRACKER_ENTRIES-1:0] entry_busy;
  logic [TRACKER_ENTRIES-1:0] entry_waiting;
  logic                   buffer_busy;
  logic                   buffer_req_valid;
  logic                   buffer_req_ready;
  logic                   buffer_req_write;
  logic [ENTRY_W-1:0]     buffer_req_entry;
  logic [5:0]             buffer_req_line;
  logic [255:0]           buffer_req_data;
  logic                   buffer_req_last;
  logic                   buffer_rsp_valid;
  logic                   buffer_rsp_ready;
  logic [ENTRY_W-1:0]     buffer_rsp_entry;
  logic                   buffer_rsp_write;
  logic [255:0]           buffer_rsp_data;
  logic                   buffer_rsp_last;
  logic                   swap_near_req_valid;
  logic                   swap_near_req_ready;
  logic                   swap_near_req_write;
  logic [NEAR_LINE_W-1:0] swap_near_req_addr;
  logic [ID_W-1:0]        swap_near_req_id;
  logic [255:0]           swap_near_req_data;
  logic [31:0]            swap_near_req_mask;
  logic                   swap_near_req_last;
  logic                   swap_near_rsp_valid;
  logic [ID_W-1:0]        swap_near_rsp_id;
  logic [255:0]           swap_near_rsp_data;
  logic                   swap_near_rsp_last;
  logic                   swap_near_rsp_error;

  // far port channels: 0 tracker, 1 swap engine
  logic [1:0]                  far_req_valid;
  logic [1:0]                  far_req_ready;
  logic [1:0]                  far_req_write;
  logic [1:0][ID_W-1:0]        far_req_tag;
  logic [1:0][FAR_LINE_W-1:0]  far_req_line;
  logic [1:0][255:0]           far_req_data;
  logic [1:0]                  far_req_last;
  logic                        far_rsp_valid;
  logic                        far_rsp_ready;
  logic [ID_W-1:0]             far_rsp_tag;
  logic                        far_rsp_write;
  logic                        far_rsp_error;
  logic [255:0]                far_rsp_data;
  logic                        far_rsp_last;
  logic                        far_receiving;
  logic                        tracker_far_rsp_ready;
  logic                        swap_far_rsp_ready;

  // the swap engine's turn at the near port and the transmit channel
  logic                        near_swap_read_free;
  logic                        near_swap_write_free;
  logic                        far_swap_read_free;
  logic                        far_swap_write_free;
  logic                        near_swap_refused;
  logic                        near_swap_granted;
  logic                        far_swap_refused;
  logic                        far_swap_granted;
  logic                        near_skid_full;
  logic                        far_tail;
  logic                        link_pin_reset_n;

  // responses go by the tag's top bit
  assign far_rsp_ready = far_rsp_tag[ID_W-1] ? swap_far_rsp_ready : tracker_far_rsp_ready;

  fmc_swap_engine u_swap_engine (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .link_rst_n            (link_pin_reset_n),
    .apb_rst_n             (apb_core_reset_n),
    .test_enable           (scan_en),
    .candidate_valid       (candidate_valid),
    .candidate_set         (candidate_set),
    .candidate_way         (candidate_way),
    .candidate_near_segment(candidate_near_segment),
    .candidate_far_segment (candidate_far_segment),
    .candidate_far_slot    (candidate_far_slot),
    .candidate_vector      (candidate_vector),
    .swap_idle             (swap_idle),
    .pin_valid             (pin_valid),
    .pin_index             (pin_index),
    .pin_way               (pin_way),
    .vector_write_valid    (vector_write_valid),
    .vector_write_set      (vector_write_set),
    .vector_write_way      (vector_write_way),
    .vector_write_vector   (vector_write_vector),
    .vector_write_done     (vector_write_done),
    .swap_match_enable     (swap_match_enable),
    .swap_set              (swap_set),
    .swap_segment_a        (swap_segment_a),
    .swap_segment_b        (swap_segment_b),
    .swap_park_reads       (swap_park_reads),
    .swap_park_writes      (swap_park_writes),
    .swap_park_set         (swap_park_set),
    .swap_wake             (swap_wake),
    .entry_busy            (entry_busy),
    .entry_waiting          (entry_waiting),
    .buffer_busy           (buffer_busy),
    .buffer_req_valid      (buffer_req_valid),
    .buffer_req_ready      (buffer_req_ready),
    .buffer_req_write      (buffer_req_write),
    .buffer_req_entry      (buffer_req_entry),
    .buffer_req_line       (buffer_req_line),
    .buffer_req_data       (buffer_req_data),
    .buffer_req_last       (buffer_req_last),
    .buffer_rsp_valid      (buffer_rsp_valid),
    .buffer_rsp_ready      (buffer_rsp_ready),
    .buffer_rsp_entry      (buffer_rsp_entry),
    .buffer_rsp_write      (buffer_rsp_write),
    .buffer_rsp_data       (buffer_rsp_data),
    .buffer_rsp_last       (buffer_rsp_last),
    .near_req_valid        (swap_near_req_valid),
    .near_req_ready        (swap_near_req_ready),
    .near_req_write        (swap_near_req_write),
    .near_req_addr         (swap_near_req_addr),
    .near_req_id           (swap_near_req_id),
    .near_req_data         (swap_near_req_data),
    .near_req_mask         (swap_near_req_mask),
    .near_req_last         (swap_near_req_last),
    .near_rsp_valid        (swap_near_rsp_valid),
    .near_rsp_id           (swap_near_rsp_id),
    .near_rsp_data         (swap_near_rsp_data),
    .near_rsp_last         (swap_near_rsp_last),
    .near_rsp_error        (swap_near_rsp_error),
    .far_req_valid         (far_req_valid[1]),
    .far_req_ready         (far_req_ready[1]),
    .far_req_write         (far_req_write[1]),
    .far_req_tag           (far_req_tag[1]),
    .far_req_line          (far_req_line[1]),
    .far_req_data          (far_req_data[1]),
    .far_req_last          (far_req_last[1]),
    .far_rsp_valid         (far_rsp_valid & far_rsp_tag[ID_W-1]),
    .far_rsp_ready         (swap_far_rsp_ready),
    .far_rsp_tag           (far_rsp_tag),
    .far_rsp_write         (far_rsp_write),
    .far_rsp_error         (far_rsp_error),
    .far_rsp_data          (far_rsp_data),
    .far_rsp_last          (far_rsp_last),
    .link_up               (link_up),
    .link_flush            (link_flush),
    .init_start            (init_start),
    .init_first            (init_first),
    .init_count            (init_count),
    .init_busy             (init_busy),
    .swap_active           (swap_active),
    .swap_done             (swap_done),
    .swap_cancelled        (swap_cancelled)
  );

  // far port
  fmc_far_port u_far_port (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_rst_in_n  (core_rst_n),
    .d2d_rst_in_n   (d2d_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (far_req_valid),
    .req_ready      (far_req_ready),
    .req_write      (far_req_write),
    .req_tag        (far_req_tag),
    .req_line       (far_req_line),
    .req_data       (far_req_data),
    .req_last       (far_req_last),
    .swap_read_free (far_swap_read_free),
    .swap_write_free(far_swap_write_free),
    .swap_refused   (far_swap_refused),
    .swap_granted   (far_swap_granted),
    .tracker_tail   (far_tail),
    .rsp_valid      (far_rsp_valid),
    .rsp_ready      (far_rsp_ready),
    .rsp_tag        (far_rsp_tag),
    .rsp_write      (far_rsp_write),
    .rsp_error      (far_rsp_error),
    .rsp_data       (far_rsp_data),
    .rsp_last       (far_rsp_last),
    .rsp_receiving  (far_receiving),
    .link_up        (link_up),
    .link_flush     (link_flush),
    .link_pin_rst_n (link_pin_reset_n),
    .d2d_tx_clk     (d2d_tx_clk),
    .tx_data        ({d2d_tx3_data, d2d_tx2_data, d2d_tx1_data, d2d_tx0_data}),
    .tx_valid       ({d2d_tx3_valid, d2d_tx2_valid, d2d_tx1_valid, d2d_tx0_valid}),
    .tx_fwd_clk     ({d2d_tx3_fwd_clk, d2d_tx2_fwd_clk, d2d_tx1_fwd_clk, d2d_tx0_fwd_clk}),
    .rx_clk         ({d2d_rx3_clk, d2d_rx2_clk, d2d_rx1_clk, d2d_rx0_clk}),
    .rx_data        ({d2d_rx3_data, d2d_rx2_data, d2d_rx1_data, d2d_rx0_data}),
    .rx_valid       ({d2d_rx3_valid, d2d_rx2_valid, d2d_rx1_valid, d2d_rx0_valid})
  );

  // request path: mesh ingress, tracker, mesh egress and near port
  logic                   slot_open;
  logic [ENTRY_W-1:0]     alloc_entry;
  logic                   request_first;
  logic                   request_second;
  logic                   second_owed;
  logic                   request_write;
  logic [LINE_W-1:0]      request_addr;
  logic [MESH_ID_W-1:0]   request_id;
  logic [ENTRY_W-1:0]     request_entry;
  logic [255:0]           request_data;

  fmc_mesh_ingress u_mesh_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_ready(mesh_req_ready),
    .mesh_req_write(mesh_req_write),
    .mesh_req_addr (mesh_req_addr),
    .mesh_req_id   (mesh_req_id),
    .mesh_req_data (mesh_req_data),
    .mesh_req_last (mesh_req_last),
    .core_ready    (core_ready),
    .slot_open     (slot_open),
    .alloc_entry   (alloc_entry),
    .request_first (request_first),
    .request_second(request_second),
    .second_owed   (second_owed),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_id    (request_id),
    .request_entry (request_entry),
    .request_data  (request_data)
  );

  logic [TRACKER_ENTRIES-1:0]                answer_ready;
  logic [TRACKER_ENTRIES-1:0]                answer_early;
  logic [TRACKER_ENTRIES-1:0]                answer_complete;
  logic [TRACKER_ENTRIES-1:0]                answer_write;
  logic [TRACKER_ENTRIES-1:0]                answer_error;
  logic [TRACKER_ENTRIES-1:0][MESH_ID_W-1:0] answer_id;
  logic [2*TRACKER_ENTRIES-1:0]              response_select;
  logic [255:0]                              response_data;
  logic                                      response_free;
  logic                                      release_valid;
  logic [TRACKER_ENTRIES-1:0]                release_entry;

  fmc_mesh_egress u_mesh_egress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .answer_ready   (answer_ready),
    .answer_early   (answer_early),
    .answer_complete(answer_complete),
    .answer_write   (answer_write),
    .answer_error   (answer_error),
    .answer_id      (answer_id),
    .response_select(response_select),
    .response_data  (response_data),
    .response_free  (response_free),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_write (mesh_rsp_write),
    .mesh_rsp_id    (mesh_rsp_id),
    .mesh_rsp_data  (mesh_rsp_data),
    .mesh_rsp_last  (mesh_rsp_last),
    .mesh_rsp_error (mesh_rsp_error)
  );

  logic                   tracker_near_req_valid;
  logic                   tracker_near_req_ready;
  logic                   tracker_near_req_write;
  logic [NEAR_LINE_W-1:0] tracker_near_req_addr;
  logic [ID_W-1:0]        tracker_near_req_id;
  logic [255:0]           tracker_near_req_data;
  logic                   tracker_near_req_last;
  logic                   tracker_near_rsp_valid;
  logic [ID_W-1:0]        near_rsp_register_id;
  logic [255:0]           near_rsp_register_data;
  logic                   near_rsp_register_last;
  logic                   near_rsp_register_error;

  assign swap_near_rsp_id = near_rsp_register_id;
  assign swap_near_rsp_data = near_rsp_register_data;
  assign swap_near_rsp_last = near_rsp_register_last;
  assign swap_near_rsp_error = near_rsp_register_error;

  fmc_near_port u_near_port (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .tracker_req_valid(tracker_near_req_valid),
    .tracker_req_ready(tracker_near_req_ready),
    .tracker_req_write(tracker_near_req_write),
    .tracker_req_addr (tracker_near_req_addr),
    .tracker_req_id   (tracker_near_req_id),
    .tracker_req_data (tracker_near_req_data),
    .tracker_req_last (tracker_near_req_last),
    .swap_req_valid   (swap_near_req_valid),
    .swap_req_ready   (swap_near_req_ready),
    .swap_req_write   (swap_near_req_write),
    .swap_req_addr    (swap_near_req_addr),
    .swap_req_id      (swap_near_req_id),
    .swap_req_data    (swap_near_req_data),
    .swap_req_mask    (swap_near_req_mask),
    .swap_req_last    (swap_near_req_last),
    .swap_read_free   (near_swap_read_free),
    .swap_write_free  (near_swap_write_free),
    .swap_refused     (near_swap_refused),
    .swap_granted     (near_swap_granted),
    .skid_full        (near_skid_full),
    .tracker_rsp_valid(tracker_near_rsp_valid),
    .swap_rsp_valid   (swap_near_rsp_valid),
    .rsp_id           (near_rsp_register_id),
    .rsp_data         (near_rsp_register_data),
    .rsp_last         (near_rsp_register_last),
    .rsp_error        (near_rsp_register_error),
    .near_req_valid   (near_req_valid),
    .near_req_ready   (near_req_ready),
    .near_req_write   (near_req_write),
    .near_req_addr    (near_req_addr),
    .near_req_id      (near_req_id),
    .near_req_data    (near_req_data),
    .near_req_mask    (near_req_mask),
    .near_req_last    (near_req_last),
    .near_rsp_valid   (near_rsp_valid),
    .near_rsp_ready   (near_rsp_ready),
    .near_rsp_id      (near_rsp_id),
    .near_rsp_data    (near_rsp_data),
    .near_rsp_last    (near_rsp_last),
    .near_rsp_error   (near_rsp_error)
  );

  fmc_tracker u_tracker (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .slot_open           (slot_open),
    .alloc_entry         (alloc_entry),
    .request_first       (request_first),
    .request_second      (request_second),
    .second_owed         (second_owed),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_id          (request_id),
    .request_entry       (request_entry),
    .request_data        (request_data),
    .answer_ready        (answer_ready),
    .answer_early        (answer_early),
    .answer_complete     (answer_complete),
    .answer_write        (answer_write),
    .answer_error        (answer_error),
    .answer_id           (answer_id),
    .response_select     (response_select),
    .response_data       (response_data),
    .response_free       (response_free),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .near_req_valid      (tracker_near_req_valid),
    .near_req_ready      (tracker_near_req_ready),
    .near_req_write      (tracker_near_req_write),
    .near_req_addr       (tracker_near_req_addr),
    .near_req_id         (tracker_near_req_id),
    .near_req_data       (tracker_near_req_data),
    .near_req_last       (tracker_near_req_last),
    .near_rsp_valid      (tracker_near_rsp_valid),
    .near_rsp_id         (near_rsp_register_id),
    .near_rsp_data       (near_rsp_register_data),
    .near_rsp_last       (near_rsp_register_last),
    .near_rsp_error      (near_rsp_register_error),
    .near_skid_full      (near_skid_full),
    .lookup_slot         (lookup_slot),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .lookup_entry        (lookup_entry),
    .lookup_write        (lookup_write),
    .lookup_replay       (lookup_replay),
    .result_valid        (result_valid),
    .result_addr         (result_addr),
    .result_entry        (result_entry),
    .result_write        (result_write),
    .result_replay       (result_replay),
    .result_hit          (result_hit),
    .result_unmapped     (result_unmapped),
    .result_way          (result_way),
    .result_slot         (result_slot),
    .result_near_line    (result_near_line),
    .result_far_line     (result_far_line),
    .fill_valid          (fill_valid),
    .fill_set            (fill_set),
    .fill_word           (fill_word),
    .fill_ready          (fill_ready),
    .fill_done           (fill_done),
    .fill_done_set       (fill_done_set),
    .fill_done_error     (fill_done_error),
    .swap_match_enable   (swap_match_enable),
    .swap_set            (swap_set),
    .swap_segment_a      (swap_segment_a),
    .swap_segment_b      (swap_segment_b),
    .swap_park_reads     (swap_park_reads),
    .swap_park_writes    (swap_park_writes),
    .swap_park_set       (swap_park_set),
    .swap_wake           (swap_wake),
    .entry_busy          (entry_busy),
    .entry_waiting        (entry_waiting),
    .buffer_busy         (buffer_busy),
    .buffer_req_valid    (buffer_req_valid),
    .buffer_req_ready    (buffer_req_ready),
    .buffer_req_write    (buffer_req_write),
    .buffer_req_entry    (buffer_req_entry),
    .buffer_req_line     (buffer_req_line),
    .buffer_req_data     (buffer_req_data),
    .buffer_req_last     (buffer_req_last),
    .buffer_rsp_valid    (buffer_rsp_valid),
    .buffer_rsp_ready    (buffer_rsp_ready),
    .buffer_rsp_entry    (buffer_rsp_entry),
    .buffer_rsp_write    (buffer_rsp_write),
    .buffer_rsp_data     (buffer_rsp_data),
    .buffer_rsp_last     (buffer_rsp_last),
    .far_req_valid       (far_req_valid[0]),
    .far_req_ready       (far_req_ready[0]),
    .far_req_write       (far_req_write[0]),
    .far_req_tag         (far_req_tag[0]),
    .far_req_line        (far_req_line[0]),
    .far_req_data        (far_req_data[0]),
    .far_req_last        (far_req_last[0]),
    .far_rsp_valid       (far_rsp_valid & ~far_rsp_tag[ID_W-1]),
    .far_rsp_ready       (tracker_far_rsp_ready),
    .far_rsp_tag         (far_rsp_tag),
    .far_rsp_write       (far_rsp_write),
    .far_rsp_error       (far_rsp_error),
    .far_rsp_data        (far_rsp_data),
    .far_rsp_last        (far_rsp_last),
    .link_flush          (link_flush),
    .far_tail            (far_tail),
    .far_receiving       (far_receiving),
    .count_clear_started (count_clear_started),
    .near_swap_read_free (near_swap_read_free),
    .near_swap_write_free(near_swap_write_free),
    .far_swap_read_free  (far_swap_read_free),
    .far_swap_write_free (far_swap_write_free),
    .near_swap_waiting   (swap_near_req_valid),
    .near_swap_refused   (near_swap_refused),
    .near_swap_granted   (near_swap_granted),
    .far_swap_waiting    (far_req_valid[1]),
    .far_swap_refused    (far_swap_refused),
    .far_swap_granted    (far_swap_granted),
    .link_up             (link_up)
  );

  // Tag-hit bound, one count per tracker entry and port. The counts live in
  // the action blocks of the two assertions, so that synthesis never sees them,
  // and each action reads $sampled values, because a simulator may run it
  // after the edge's updates. Names inside the tracker and the far port are
  // read only here.
  localparam int HIT_BOUND = 7;

  typedef struct packed {
    logic                   reset_n;
    logic                   mesh_valid;
    logic                   first;
    logic                   second;
    logic                   write;
    logic [ENTRY_W-1:0]     entry;
    logic                   lookup;
    logic [ENTRY_W-1:0]     lookup_entry;
    logic                   result;
    logic [ENTRY_W-1:0]     result_entry;
    logic                   go_near;
    logic                   go_far;
    logic                   near_valid;
    logic                   near_ready;
    logic                   near_write;
    logic                   near_last;
    logic [ID_W-1:0]        near_id;
    logic                   far_valid;
    logic                   far_ready;
    logic                   far_write;
    logic                   far_last;
    logic [ID_W-1:0]        far_tag;
    logic                   far_pressure;
    logic                   far_resend;
    logic                   far_tail;
  } hit_inputs_t;

  typedef struct packed {
    logic [TRACKER_ENTRIES-1:0]      owed;
    logic [TRACKER_ENTRIES-1:0][3:0] used;
    logic [TRACKER_ENTRIES-1:0][3:0] lookup_used;
    logic [TRACKER_ENTRIES-1:0]      beat_owed;
    logic                            near_free;
    logic                            resend;
    logic [TRACKER_ENTRIES-1:0]      late;
  } hit_state_t;

  // The transmit FIFO shows no room while the link is down. A cycle in which
  // a message entry is written is not counted out, because the port moves in
  // it, even while the room flags are short.
  let hit_inputs = hit_inputs_t'({
    core_reset_n, mesh_req_valid, request_first, request_second, request_write, request_entry,
    lookup_valid, lookup_entry, result_valid, result_entry, u_tracker.go_near, u_tracker.go_far,
    near_req_valid, near_req_ready, near_req_write, near_req_last, near_req_id,
    far_req_valid[0], far_req_ready[0], far_req_write[0], far_req_last[0], far_req_tag[0],
    (~link_up | link_flush | ~u_far_port.fifo_ready | ~u_far_port.u_far_tx.room_read
      | (far_req_valid[0] & far_req_write[0] & ~u_far_port.u_far_tx.room_write))
      & ~(u_far_port.tx_fifo_write & ~u_far_port.send_flush),
    far_req_valid[0] & u_tracker.far_resend, far_tail});

  // A cycle counts against a hit unless its port holds back-pressure, or the
  // mesh holds back the second beat of the hit's own write after c0. A count
  // starts at the E0 of each lookup and is taken over by a hit decided at E4
  // that is not owed yet, so a write that replays for its second beat keeps
  // the count of its first lookup. Any other decision for the entry ends it.
  function automatic hit_state_t hit_next(input int port, input hit_state_t state, input hit_inputs_t in);
    logic pressure;
    hit_next = state;
    hit_next.late = '0;
    hit_next.near_free = ~in.near_valid | in.near_ready;
    hit_next.resend = in.far_resend;
    if (!in.reset_n) begin
      hit_next.owed = '0;
      hit_next.beat_owed = '0;
      return hit_next;
    end

    // port back-pressure; the last entry of a message belongs to a resent request before it
    if (port == 0) begin
      pressure = in.near_valid & ~in.near_ready;
    end else begin
      pressure = in.far_pressure | in.far_resend | (in.far_tail & state.resend);
    end

    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      logic       second;
      logic       step;
      logic       arrived;
      logic       hit;
      logic [3:0] used;
      second = in.second & (in.entry == ENTRY_W'(e));
      step = ~pressure & ~(state.beat_owed[e] & ~second & ~in.mesh_valid);
      hit = in.result & (in.result_entry == ENTRY_W'(e)) & (port == 0 ? in.go_near : in.go_far);

      // near: first beat in the output register since the edge before this cycle
      // far: header taken into the transmit FIFO at the edge after this cycle
      if (port == 0) begin
        arrived = in.near_valid & state.near_free & (in.near_id == ID_W'(e)) & ~(in.near_write & in.near_last);
      end else begin
        arrived = in.far_valid & in.far_ready & (in.far_tag == ID_W'(e)) & ~(in.far_write & in.far_last);
      end

      // second beat
      if (in.first & (in.entry == ENTRY_W'(e))) begin
        hit_next.beat_owed[e] = in.write;
      end else if (second) begin
        hit_next.beat_owed[e] = 1'b0;
      end

      // count from the lookup's E0
      if (in.lookup & (in.lookup_entry == ENTRY_W'(e))) begin
        hit_next.lookup_used[e] = {3'b000, ~pressure};
      end else if (state.lookup_used[e] != 4'hF) begin
        hit_next.lookup_used[e] = state.lookup_used[e] + 4'(step);
      end

      // owed hit: the near register is seen a cycle after it loads
      if (state.owed[e]) begin
        used = state.used[e] + 4'(step);
        if (port == 0) begin
          hit_next.late[e] = state.used[e] > 4'(HIT_BOUND);
        end else begin
          hit_next.late[e] = used > 4'(HIT_BOUND);
        end
        hit_next.owed[e] = ~hit_next.late[e] & ~arrived;
        hit_next.used[e] = used;
      end

      // decision at E4
      if (in.result & (in.result_entry == ENTRY_W'(e))) begin
        if (!hit) begin
          hit_next.owed[e] = 1'b0;
        end else if (!state.owed[e]) begin
          hit_next.owed[e] = 1'b1;
          hit_next.used[e] = hit_next.lookup_used[e];
        end
      end
    end
  endfunction

  hit_state_t near_hit_state;
  hit_state_t far_hit_state;

  near_hit_bound: assert property (@(posedge core_clk) hit_next(0, near_hit_state, hit_inputs).late == '0)
      near_hit_state = hit_next(0, near_hit_state, $sampled(hit_inputs));
    else begin
      near_hit_state = hit_next(0, near_hit_state, $sampled(hit_inputs));
      $error("near tag hit of entry %0d not in the near output register by E7 plus the cycles counted out",
             $clog2(near_hit_state.late));
    end

  far_hit_bound: assert property (@(posedge core_clk) hit_next(1, far_hit_state, hit_inputs).late == '0)
      far_hit_state = hit_next(1, far_hit_state, $sampled(hit_inputs));
    else begin
      far_hit_state = hit_next(1, far_hit_state, $sampled(hit_inputs));
      $error("far tag hit of entry %0d not in the transmit FIFO by E7 plus the cycles counted out",
             $clog2(far_hit_state.late));
    end

  final begin
    hits_owed_at_end: assert ((near_hit_state.owed | far_hit_state.owed) == '0)
      else $error("tag hits still owed at the end of the run, entries %b near and %b far", near_hit_state.owed,
                  far_hit_state.owed);
  end

  // a far write's data beat enters the transmit FIFO in the cycle after its
  // header, unless the FIFO is reset
  far_write_second_beat: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    ($past(u_tracker.far_taken & u_tracker.far_write & ~u_tracker.far_beat) & u_far_port.fifo_ready)
    |-> (u_tracker.far_taken & u_tracker.far_beat))
    else $error("far write data beat not taken in the cycle after its header");

endmodule
