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

  // core reset
  logic core_reset_n;

  fmc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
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

  // responses go by the tag's top bit
  assign far_rsp_ready = far_rsp_tag[ID_W-1] ? swap_far_rsp_ready : tracker_far_rsp_ready;

  fmc_swap_engine u_swap_engine (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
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
    .link_up        (link_up),
    .link_flush     (link_flush),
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

  // tag-hit bound: a near hit is in the near output register, and a far hit's
  // header in the transmit FIFO, by E7, one cycle later for each cycle of that
  // port's back-pressure since E0. At the far port the cycles of a request
  // sent again after a link flush count as back-pressure. A replay counts from
  // its own E0, and so does a write that waited for its second beat. With 24
  // cycles of history a hit still waiting 21 cycles after its E4 is not
  // judged. Names inside the tracker and both ports are read only by functions
  // that the assertions call, so no logic refers to them.
  localparam int HIT_HISTORY = 24;
  localparam int HIT_EVENT_W = 4 * TRACKER_ENTRIES + 4;
  localparam int RESEND_EVENT = HIT_EVENT_W - 2;
  localparam int TAIL_EVENT = HIT_EVENT_W - 1;

  // per port: back-pressure, hits decided, first beats arrived
  function automatic logic [HIT_EVENT_W-1:0] hit_events();
    logic [TRACKER_ENTRIES-1:0] near_decided;
    logic [TRACKER_ENTRIES-1:0] near_arrived;
    logic [TRACKER_ENTRIES-1:0] far_decided;
    logic [TRACKER_ENTRIES-1:0] far_arrived;
    logic                       near_pressure;
    logic                       far_pressure;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      near_decided[e] = u_tracker.result_onehot[e] & u_tracker.go_near & ~u_tracker.go_wait_data;
      far_decided[e] = u_tracker.result_onehot[e] & u_tracker.go_far & ~u_tracker.go_wait_data;
      far_arrived[e] = u_tracker.far_taken & ~u_tracker.far_beat & u_tracker.far_entry[e];
      if (u_near_port.skid_valid) begin
        near_arrived[e] = u_near_port.output_load & (u_near_port.skid_id == ID_W'(e))
                          & ~(u_near_port.skid_write & u_near_port.skid_last);
      end else begin
        near_arrived[e] = u_near_port.output_load & u_near_port.in_taken & ~u_near_port.grant_swap
                          & (u_near_port.in_id == ID_W'(e)) & ~(u_near_port.in_write & u_near_port.in_last);
      end
    end

    // the transmit FIFO shows no room while the link is down
    near_pressure = near_req_valid & ~near_req_ready;
    far_pressure = ~link_up | link_flush | ~u_far_port.fifo_ready | ~u_far_port.u_far_tx.room_read
                   | (far_req_valid[0] & far_req_write[0] & ~u_far_port.u_far_tx.room_write);
    // a far request sent again after a flush, and the last entry of a tracker
    // message, whose cycle belongs to the resent request before it
    hit_events = {u_far_port.tracker_tail, u_tracker.far_valid & u_tracker.far_resend,
                  far_pressure, far_decided, far_arrived, near_pressure, near_decided, near_arrived};
  endfunction

  // entries whose hit to one port is late: the youngest hit decision at age a
  // (lookup at age a + 3), no arrival since, and fewer than a - 2 cycles of
  // back-pressure from the lookup to now
  function automatic logic [TRACKER_ENTRIES-1:0] late_hits(
    input int port,
    input logic [HIT_HISTORY-1:0][HIT_EVENT_W-1:0] history
  );
    int base;
    base = port * (2 * TRACKER_ENTRIES + 1);
    late_hits = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      logic found;
      logic arrived;
      int pressure;
      found = 1'b0;
      arrived = 1'b0;
      pressure = 0;
      for (int a = 0; a < HIT_HISTORY - 3; a++) begin
        if (!found && history[a][base + TRACKER_ENTRIES + e]) begin
          found = 1'b1;
          for (int i = 0; i <= a + 3; i++) begin
            logic counted;
            counted = history[i][base + 2 * TRACKER_ENTRIES];
            if (port == 1) begin
              counted |= history[i][RESEND_EVENT];
              if (i + 1 < HIT_HISTORY) begin
                counted |= history[i][TAIL_EVENT] & history[i + 1][RESEND_EVENT];
              end
            end
            pressure += int'(counted);
          end
          for (int i = 0; i < a; i++) begin
            arrived |= history[i][base + e];
          end
          late_hits[e] = ~arrived & (pressure <= a - 3);
        end
      end
    end
  endfunction

  property hit_bound(int port);
    @(posedge core_clk) disable iff (!core_reset_n)
    late_hits(port, {
      $past(hit_events(), 23), $past(hit_events(), 22), $past(hit_events(), 21), $past(hit_events(), 20),
      $past(hit_events(), 19), $past(hit_events(), 18), $past(hit_events(), 17), $past(hit_events(), 16),
      $past(hit_events(), 15), $past(hit_events(), 14), $past(hit_events(), 13), $past(hit_events(), 12),
      $past(hit_events(), 11), $past(hit_events(), 10), $past(hit_events(), 9), $past(hit_events(), 8),
      $past(hit_events(), 7), $past(hit_events(), 6), $past(hit_events(), 5), $past(hit_events(), 4),
      $past(hit_events(), 3), $past(hit_events(), 2), $past(hit_events(), 1), hit_events()
    }) == '0;
  endproperty

  near_hit_bound: assert property (hit_bound(0))
    else $error("near tag hit later than seven cycles plus back-pressure");

  far_hit_bound: assert property (hit_bound(1))
    else $error("far tag hit later than seven cycles plus back-pressure");

  // a far write's data beat enters the transmit FIFO in the cycle after its
  // header, unless the FIFO is reset
  far_write_second_beat: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    ($past(u_tracker.far_taken & u_tracker.far_write & ~u_tracker.far_beat) & u_far_port.fifo_ready)
    |-> (u_tracker.far_taken & u_tracker.far_beat))
    else $error("far write data beat not taken in the cycle after its header");

endmodule
