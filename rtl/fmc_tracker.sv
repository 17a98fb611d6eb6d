module fmc_tracker
  import fmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // mesh ingress
  output logic                   slot_open,
  output logic [ENTRY_W-1:0]     alloc_entry,
  input  logic                   request_first,
  input  logic                   request_second,
  input  logic                   second_owed,
  input  logic                   request_write,
  input  logic [LINE_W-1:0]      request_addr,
  input  logic [MESH_ID_W-1:0]   request_id,
  input  logic [ENTRY_W-1:0]     request_entry,
  input  logic [255:0]           request_data,

  // mesh egress
  output logic [TRACKER_ENTRIES-1:0]                answer_ready,
  output logic [TRACKER_ENTRIES-1:0]                answer_early,
  output logic [TRACKER_ENTRIES-1:0]                answer_complete,
  output logic [TRACKER_ENTRIES-1:0]                answer_write,
  output logic [TRACKER_ENTRIES-1:0]                answer_error,
  output logic [TRACKER_ENTRIES-1:0][MESH_ID_W-1:0] answer_id,
  input  logic [2*TRACKER_ENTRIES-1:0]              response_select,
  output logic [255:0]                              response_data,
  output logic                                      response_free,
  input  logic                                      release_valid,
  input  logic [TRACKER_ENTRIES-1:0]                release_entry,

  // near port
  output logic                   near_req_valid,
  input  logic                   near_req_ready,
  output logic                   near_req_write,
  output logic [NEAR_LINE_W-1:0] near_req_addr,
  output logic [ID_W-1:0]        near_req_id,
  output logic [255:0]           near_req_data,
  output logic                   near_req_last,
  input  logic                   near_rsp_valid,
  input  logic [ID_W-1:0]        near_rsp_id,
  input  logic [255:0]           near_rsp_data,
  input  logic                   near_rsp_last,
  input  logic                   near_rsp_error,
  input  logic                   near_skid_full,

  // tag pipeline
  input  logic                   lookup_slot,
  output logic                   lookup_valid,
  output logic [LINE_W-1:0]      lookup_addr,
  output logic [ENTRY_W-1:0]     lookup_entry,
  output logic                   lookup_write,
  output logic                   lookup_replay,
  input  logic                   result_valid,
  input  logic [LINE_W-1:0]      result_addr,
  input  logic [ENTRY_W-1:0]     result_entry,
  input  logic                   result_write,
  input  logic                   result_replay,
  input  logic                   result_hit,
  input  logic                   result_unmapped,
  // the way matters only to the swap engine
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             result_way,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]             result_slot,
  input  logic [NEAR_LINE_W-1:0] result_near_line,
  input  logic [FAR_LINE_W-1:0]  result_far_line,
  output logic                   fill_valid,
  output logic [SET_W-1:0]       fill_set,
  output logic [63:0]            fill_word,
  input  logic                   fill_ready,
  input  logic                   fill_done,
  input  logic [SET_W-1:0]       fill_done_set,
  input  logic                   fill_done_error,

  // swap engine
  input  logic                   swap_match_enable,
  input  logic [SET_W-1:0]       swap_set,
  input  logic [2:0]             swap_segment_a,
  input  logic [2:0]             swap_segment_b,
  input  logic                   swap_park_reads,
  input  logic                   swap_park_writes,
  input  logic                   swap_park_set,
  input  logic                   swap_wake,
  output logic [TRACKER_ENTRIES-1:0] entry_busy,
  output logic [TRACKER_ENTRIES-1:0] entry_waiting,
  output logic                   buffer_busy,
  output logic                   buffer_req_valid,
  input  logic                   buffer_req_ready,
  output logic                   buffer_req_write,
  output logic [ENTRY_W-1:0]     buffer_req_entry,
  output logic [5:0]             buffer_req_line,
  output logic [255:0]           buffer_req_data,
  output logic                   buffer_req_last,
  input  logic                   buffer_rsp_valid,
  output logic                   buffer_rsp_ready,
  input  logic [ENTRY_W-1:0]     buffer_rsp_entry,
  input  logic                   buffer_rsp_write,
  input  logic [255:0]           buffer_rsp_data,
  input  logic                   buffer_rsp_last,

  // far port, tracker tags only
  output logic                   far_req_valid,
  input  logic                   far_req_ready,
  output logic                   far_req_write,
  output logic [ID_W-1:0]        far_req_tag,
  output logic [FAR_LINE_W-1:0]  far_req_line,
  output logic [255:0]           far_req_data,
  output logic                   far_req_last,
  input  logic                   far_rsp_valid,
  output logic                   far_rsp_ready,
  input  logic [ID_W-1:0]        far_rsp_tag,
  input  logic                   far_rsp_write,
  input  logic                   far_rsp_error,
  input  logic [255:0]           far_rsp_data,
  input  logic                   far_rsp_last,
  input  logic                   link_flush,
  input  logic                   far_tail,
  input  logic                   far_receiving,
  input  logic                   count_clear_started,

  // the swap engine's turn at the ports: a read or a write may be granted in
  // this cycle, and what became of its requests
  output logic                   near_swap_read_free,
  output logic                   near_swap_write_free,
  output logic                   far_swap_read_free,
  output logic                   far_swap_write_free,
  input  logic                   near_swap_waiting,
  input  logic                   near_swap_refused,
  input  logic                   near_swap_granted,
  input  logic                   far_swap_waiting,
  input  logic                   far_swap_refused,
  input  logic                   far_swap_granted,
  input  logic                   link_up
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int HALVES = 2 * ENTRIES;
  localparam int SET_LSB = LINE_W - SET_W;
  localparam int WORK_W = 6;
  localparam int WORK_LIMIT = 6;
  localparam int SWAP_WAIT_LIMIT = 32;

  typedef enum logic [3:0] {
    PHASE_FREE,
    PHASE_LOOKUP,
    PHASE_WAIT_LINE,
    PHASE_WAIT_FILL,
    PHASE_WAIT_DATA,
    PHASE_PARKED,
    PHASE_REPLAY,
    PHASE_ISSUE,
    PHASE_OUTSTANDING,
    PHASE_ANSWER
  } phase_t;

  function automatic logic [ENTRY_W-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    index_of = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index_of = index_of | ENTRY_W'(e);
      end
    end
  endfunction

  // entry state
  phase_t                              phase [ENTRIES];
  dest_t                               dest [ENTRIES];
  logic [ENTRIES-1:0]                  write;
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  fetcher;
  logic [ENTRIES-1:0]                  error;
  logic [ENTRIES-1:0]                  complete;
  logic [ENTRIES-1:0]                  data_ready;
  logic [ENTRIES-1:0]                  resend;
  logic [ENTRIES-1:0][ENTRY_W-1:0]     wait_entry;
  logic [ENTRIES-1:0][LINE_W-1:0]      addr;
  logic [ENTRIES-1:0][MESH_ID_W-1:0]   id;
  logic [ENTRIES-1:0][FAR_LINE_W-1:0]  port_line;

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_lookup;
  logic [ENTRIES-1:0] is_wait_line;
  logic [ENTRIES-1:0] is_wait_fill;
  logic [ENTRIES-1:0] is_wait_data;
  logic [ENTRIES-1:0] is_parked;
  logic [ENTRIES-1:0] is_replay;
  logic [ENTRIES-1:0] is_issue;
  logic [ENTRIES-1:0] is_outstanding;
  logic [ENTRIES-1:0] is_answer;
  logic [ENTRIES-1:0] to_near;
  logic [ENTRIES-1:0] to_far;
  logic [ENTRIES-1:0] to_buffer;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_free[e] = phase[e] == PHASE_FREE;
      is_lookup[e] = phase[e] == PHASE_LOOKUP;
      is_wait_line[e] = phase[e] == PHASE_WAIT_LINE;
      is_wait_fill[e] = phase[e] == PHASE_WAIT_FILL;
      is_wait_data[e] = phase[e] == PHASE_WAIT_DATA;
      is_parked[e] = phase[e] == PHASE_PARKED;
      is_replay[e] = phase[e] == PHASE_REPLAY;
      is_issue[e] = phase[e] == PHASE_ISSUE;
      is_outstanding[e] = phase[e] == PHASE_OUTSTANDING;
      is_answer[e] = phase[e] == PHASE_ANSWER;
      to_near[e] = dest[e] == DEST_NEAR;
      to_far[e] = dest[e] == DEST_FAR;
      to_buffer[e] = dest[e] == DEST_BUFFER;
    end
  end

  // allocation is chosen in the read-slot cycle before E0 and takes effect
  // at E1 from the ingress register, so that no pin reaches the entry state
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] choosable;
  logic [ENTRIES-1:0] free_first;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate[e] = request_first & (request_entry == ENTRY_W'(e));
    end
  end

  assign released = release_valid ? release_entry : '0;
  assign choosable = (is_free | released) & ~allocate;

  fmc_first_one #(
    .WIDTH(ENTRIES)
  ) u_free_first (
    .bits (choosable),
    .first(free_first)
  );

  // slot_go is the admission rule, made further down from the work owed at
  // each port
  logic slot_go;

  // While a write's second beat is owed no replay takes a slot, so that a
  // late beat finds no younger hit decided behind it. The slot decided with
  // the first beat in the ingress still opens to the mesh, which can use it
  // only if the beat comes at once.
  logic replay_go;

  assign replay_go = slot_go & (is_replay != '0) & ~second_owed;
  assign slot_open = slot_go & (choosable != '0) & (is_replay == '0);

  always_ff @(posedge clk) begin
    if (lookup_slot) begin
      alloc_entry <= index_of(free_first);
    end
  end

  // replay, chosen two cycles ahead of its read slot
  logic [ENTRIES-1:0] replay_grant;
  logic [ENTRIES-1:0] replay_pick;
  logic [ENTRIES-1:0] replay_take;
  logic               replay_next;
  logic               replay_valid;
  logic [LINE_W-1:0]  replay_addr;
  logic [ENTRY_W-1:0] replay_entry;
  logic               replay_write;

  fmc_round_robin #(
    .WIDTH(ENTRIES)
  ) u_replay_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(is_replay),
    .advance(replay_go),
    .grant  (replay_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_next <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      replay_next <= replay_go;
      replay_valid <= replay_next;
    end
  end

  always_ff @(posedge clk) begin
    replay_pick <= replay_grant;
  end

  always_ff @(posedge clk) begin
    if (replay_next) begin
      replay_entry <= index_of(replay_pick);
      replay_write <= (replay_pick & write) != '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (replay_pick[e]) begin
          replay_addr <= addr[e];
        end
      end
    end
  end

  assign replay_take = replay_next ? replay_pick : '0;

  // lookup
  assign lookup_valid = request_first | replay_valid;
  assign lookup_replay = replay_valid;
  assign lookup_addr = replay_valid ? replay_addr : request_addr;
  assign lookup_entry = replay_valid ? replay_entry : request_entry;
  assign lookup_write = replay_valid ? replay_write : request_write;

  // address compares are made in the lookup cycle and carried to E4. An
  // entry that changes hands meanwhile is younger and gets neither tail nor
  // fetcher before its own E4.
  logic [ENTRIES-1:0] set_match_now;
  logic [ENTRIES-1:0] line_match_now;
  logic [ENTRIES-1:0] set_match [3];
  logic [ENTRIES-1:0] line_match [3];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_match_now[e] = addr[e][LINE_W-1:SET_LSB] == lookup_addr[LINE_W-1:SET_LSB];
      line_match_now[e] = set_match_now[e] & (addr[e][SET_LSB-1:0] == lookup_addr[SET_LSB-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    set_match[0] <= set_match_now;
    set_match[1] <= set_match[0];
    set_match[2] <= set_match[1];
    line_match[0] <= line_match_now;
    line_match[1] <= line_match[0];
    line_match[2] <= line_match[1];
  end

  // fetch completions
  logic               fill_slot_free;
  logic               complete_valid;
  logic [ENTRY_W-1:0] complete_entry;
  logic               complete_error;
  logic [ENTRIES-1:0] complete_onehot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete_onehot[e] = complete_valid & (complete_entry == ENTRY_W'(e));
    end
  end

  // E4 decision
  logic [ENTRIES-1:0]    result_onehot;
  logic                  first_pass;
  logic [ENTRIES-1:0]    predecessor;
  logic                  has_predecessor;
  logic [ENTRIES-1:0]    fetch_owner;
  logic                  has_fetch_owner;
  logic                  fetch_owner_done;
  logic [SET_W-1:0]      result_set;
  logic [2:0]            result_segment;
  logic                  swap_segment;
  logic                  swap_held;
  logic                  park;
  logic                  parks;
  logic                  result_data_ready;
  logic                  mapped;
  logic                  miss;
  logic                  served;
  logic                  go_wait_line;
  logic                  go_error;
  logic                  go_wait_fill;
  logic                  go_fill_over;
  logic                  go_fetch;
  logic                  go_park;
  logic                  go_park_wake;
  logic                  go_buffer;
  logic                  go_near;
  logic                  go_far;
  logic                  go_wait_data;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      result_onehot[e] = result_valid & (result_entry == ENTRY_W'(e));
    end
  end

  assign first_pass = ~result_replay;
  assign predecessor = line_match[2] & tail & ~result_onehot;
  assign has_predecessor = first_pass & (predecessor != '0);
  assign fetch_owner = set_match[2] & fetcher & ~result_onehot;
  assign has_fetch_owner = fetch_owner != '0;
  assign fetch_owner_done = (fetch_owner & complete_onehot) != '0;
  assign result_data_ready = (result_onehot & data_ready) != '0;

  assign result_set = result_addr[LINE_W-1:SET_LSB];
  assign result_segment = result_addr[7:5];
  // after a core reset a kept swap parks its whole set, misses too, so that
  // no fetch can bring the old vector back into the tag cache
  assign swap_segment = swap_match_enable & (result_set == swap_set)
                        & ((result_segment == swap_segment_a) | (result_segment == swap_segment_b) | swap_park_set);
  assign swap_held = swap_segment & swap_park_set;
  assign park = result_write ? swap_park_writes : swap_park_reads;

  // same line first, so that order per line holds whatever else happens
  assign go_wait_line = result_valid & has_predecessor;
  assign mapped = result_valid & ~has_predecessor & ~result_unmapped;
  assign go_error = result_valid & ~has_predecessor & result_unmapped;
  assign miss = mapped & ~result_hit & ~swap_held;
  assign go_wait_fill = miss & has_fetch_owner & ~fetch_owner_done;
  assign go_fill_over = miss & has_fetch_owner & fetch_owner_done;
  assign go_fetch = miss & ~has_fetch_owner;
  assign served = mapped & result_hit;
  assign parks = (served & swap_segment & park) | (mapped & swap_held);
  assign go_park = parks & ~swap_wake;
  assign go_park_wake = parks & swap_wake;
  assign go_buffer = served & swap_segment & ~park;
  assign go_near = served & ~swap_segment & (result_slot == 3'd0);
  assign go_far = served & ~swap_segment & (result_slot != 3'd0);

  // A near or far write whose second beat has not come keeps its decision
  // and waits to issue until the beat is in the line buffer. One for the swap
  // buffer, which has no hit bound, waits for the beat and replays.
  assign go_wait_data = go_buffer & result_write & ~result_data_ready;

  // issue channels
  logic [ENTRIES-1:0] issue_near;
  logic [ENTRIES-1:0] issue_far;
  logic [ENTRIES-1:0] issue_buffer;
  logic [ENTRIES-1:0] near_entry_write;
  logic [ENTRIES-1:0] near_pending;
  logic [ENTRIES-1:0] far_pending;
  logic [ENTRIES-1:0] buffer_pending;
  logic               far_clear;
  logic               near_direct;
  logic               far_direct;
  logic               buffer_direct;
  logic               direct_taken;

  logic               near_valid;
  logic [ENTRIES-1:0] near_entry;
  logic [ENTRY_W-1:0] near_index;
  logic               near_write;
  logic               near_beat;
  logic               near_last;
  logic               near_can_load;
  logic               near_taken;
  logic [ENTRIES-1:0] near_loaded;
  logic               far_valid;
  logic [ENTRIES-1:0] far_entry;
  logic [ENTRY_W-1:0] far_index;
  logic               far_write;
  logic               far_beat;
  logic               far_last;
  logic               far_can_load;
  logic               far_taken;
  logic [ENTRIES-1:0] far_loaded;
  logic               buffer_valid;
  logic [ENTRIES-1:0] buffer_entry;
  logic [ENTRY_W-1:0] buffer_index;
  logic               buffer_write;
  logic               buffer_beat;
  logic               buffer_last;
  logic               buffer_can_load;
  logic               buffer_taken;
  logic [ENTRIES-1:0] buffer_loaded;

  assign issue_near = is_issue & to_near;
  assign issue_far = is_issue & to_far;
  assign issue_buffer = is_issue & to_buffer;
  assign near_entry_write = write & ~fetcher;

  // a link flush drops the far request in progress, but the second beat of a
  // write whose first beat was taken is still sent, because the far port waits
  // for it and drops it
  assign far_clear = link_flush & ~(far_valid & far_write & far_beat);

  // a write goes once both of its beats are in the line buffer
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fetcher[e]) begin
        near_pending[e] = issue_near[e] & fill_slot_free;
      end else begin
        near_pending[e] = issue_near[e] & (~write[e] | data_ready[e]);
      end
      far_pending[e] = issue_far[e] & (~write[e] | data_ready[e]);
      buffer_pending[e] = issue_buffer[e] & (~write[e] | data_ready[e]);
    end
  end

  // direct issue at E4 when no entry is ready for the channel. A fetch
  // waiting for a fill slot does not stop a hit, so that a hit never becomes
  // a waiting entry in front of an idle channel. The far channel loads while
  // the link is down, so that its request leaves in the first cycle up.
  always_comb begin
    near_direct = 1'b0;
    if (go_fetch) begin
      near_direct = near_can_load & (near_pending == '0) & fill_slot_free;
    end else if (go_near) begin
      near_direct = near_can_load & (near_pending == '0) & (~result_write | result_data_ready);
    end
  end

  assign far_direct = go_far & far_can_load & (far_pending == '0) & (~result_write | result_data_ready);
  assign buffer_direct = go_buffer & buffer_can_load & (issue_buffer == '0) & (~result_write | result_data_ready);
  assign direct_taken = near_direct | far_direct | buffer_direct;

  // issue order: for each entry, the entries decided before it
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (result_onehot[e]) begin
        older[e] <= ~result_onehot;
      end else begin
        older[e] <= older[e] & ~result_onehot;
      end
    end
  end

  fmc_issue_channel #(
    .ENTRIES(ENTRIES)
  ) u_near_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .pending     (near_pending),
    .entry_write (near_entry_write),
    .older       (older),
    .direct      (near_direct),
    .direct_entry(result_onehot),
    .direct_write(go_near & result_write),
    .taken       (near_taken),
    .valid       (near_valid),
    .entry       (near_entry),
    .index       (near_index),
    .write       (near_write),
    .beat        (near_beat),
    .last        (near_last),
    .can_load    (near_can_load),
    .loaded      (near_loaded)
  );

  fmc_issue_channel #(
    .ENTRIES(ENTRIES)
  ) u_far_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (far_clear),
    .pending     (far_pending),
    .entry_write (write),
    .older       (older),
    .direct      (far_direct),
    .direct_entry(result_onehot),
    .direct_write(go_far & result_write),
    .taken       (far_taken),
    .valid       (far_valid),
    .entry       (far_entry),
    .index       (far_index),
    .write       (far_write),
    .beat        (far_beat),
    .last        (far_last),
    .can_load    (far_can_load),
    .loaded      (far_loaded)
  );

  fmc_issue_channel #(
    .ENTRIES(ENTRIES)
  ) u_buffer_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .pending     (buffer_pending),
    .entry_write (write),
    .older       (older),
    .direct      (buffer_direct),
    .direct_entry(result_onehot),
    .direct_write(go_buffer & result_write),
    .taken       (buffer_taken),
    .valid       (buffer_valid),
    .entry       (buffer_entry),
    .index       (buffer_index),
    .write       (buffer_write),
    .beat        (buffer_beat),
    .last        (buffer_last),
    .can_load    (buffer_can_load),
    .loaded      (buffer_loaded)
  );

  // Write data leaves the line buffer one beat per cycle. The near channel
  // has the outbound port to itself and reads only in a cycle where the near
  // port takes the beat, which its ready tells in advance. The far channel
  // reads through the response port in the cycle in which the far port takes
  // its beat, the buffer channel copies its beat into a register in a cycle
  // that the far channel leaves, and the egress has the cycles left over.
  logic               far_read;
  logic               buffer_fill;
  logic               buffer_data_valid;
  logic [255:0]       buffer_data;
  logic               near_send;
  logic [HALVES-1:0]  outbound_select;
  logic [255:0]       outbound_data;
  logic [HALVES-1:0]  far_select;
  logic [HALVES-1:0]  buffer_select;
  logic [HALVES-1:0]  port_select;

  assign far_read = far_valid & far_write & far_req_ready;
  assign buffer_fill = buffer_valid & buffer_write & ~buffer_data_valid & ~far_read;
  assign near_send = near_valid & (~near_write | near_req_ready);
  assign response_free = ~far_read & ~buffer_fill;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_read_select
    assign outbound_select[2*e] = near_entry[e] & ~near_beat;
    assign outbound_select[2*e+1] = near_entry[e] & near_beat;
    assign far_select[2*e] = far_entry[e] & ~far_beat;
    assign far_select[2*e+1] = far_entry[e] & far_beat;
    assign buffer_select[2*e] = buffer_entry[e] & ~buffer_beat;
    assign buffer_select[2*e+1] = buffer_entry[e] & buffer_beat;
  end

  always_comb begin
    if (far_read) begin
      port_select = far_select;
    end else if (buffer_fill) begin
      port_select = buffer_select;
    end else begin
      port_select = response_select;
    end
  end

  assign near_taken = near_send & near_req_ready;
  assign far_taken = far_valid & far_req_ready;
  assign buffer_taken = buffer_valid & (~buffer_write | buffer_data_valid) & buffer_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_data_valid <= 1'b0;
    end else if (buffer_taken) begin
      buffer_data_valid <= 1'b0;
    end else if (buffer_fill) begin
      buffer_data_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_fill) begin
      buffer_data <= response_data;
    end
  end

  // channel outputs
  logic [FAR_LINE_W-1:0] near_line;
  logic [FAR_LINE_W-1:0] far_line;
  logic [FAR_LINE_W-1:0] buffer_line;

  always_comb begin
    near_line = '0;
    far_line = '0;
    buffer_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      near_line = near_line | ({FAR_LINE_W{near_entry[e]}} & port_line[e]);
      far_line = far_line | ({FAR_LINE_W{far_entry[e]}} & port_line[e]);
      buffer_line = buffer_line | ({FAR_LINE_W{buffer_entry[e]}} & port_line[e]);
    end
  end

  assign near_req_valid = near_send;
  assign near_req_write = near_write;
  assign near_req_addr = near_line[NEAR_LINE_W-1:0];
  assign near_req_id = ID_W'(near_index);
  assign near_req_data = outbound_data;
  assign near_req_last = near_last;

  assign far_req_valid = far_valid;
  assign far_req_write = far_write;
  assign far_req_tag = ID_W'(far_index);
  assign far_req_line = far_line;
  assign far_req_data = response_data;
  assign far_req_last = far_last;

  assign buffer_req_valid = buffer_valid & (~buffer_write | buffer_data_valid);
  assign buffer_req_write = buffer_write;
  assign buffer_req_entry = buffer_index;
  assign buffer_req_line = buffer_line[5:0];
  assign buffer_req_data = buffer_data;
  assign buffer_req_last = buffer_last;

  logic [ENTRIES-1:0] issue_loaded;
  logic               near_fetch_load;

  assign issue_loaded = near_loaded | far_loaded | buffer_loaded;
  assign near_fetch_load = near_direct ? go_fetch : ((near_loaded & fetcher) != '0);

  // near answers, whose beats come back to back
  logic [ENTRIES-1:0] near_rsp_entry;
  logic [ENTRIES-1:0] near_await;
  logic [ENTRIES-1:0] near_hit;
  logic [ENTRIES-1:0] near_fetch_beat;
  logic [ENTRIES-1:0] near_read_beat;
  logic [ENTRIES-1:0] near_write_ack;
  logic               near_rsp_beat;
  logic [2:0]         fetch_word_index;

  always_comb begin
    fetch_word_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      near_rsp_entry[e] = near_rsp_valid & (near_rsp_id == ID_W'(e));
      fetch_word_index = fetch_word_index | ({3{near_rsp_entry[e]}} & addr[e][SET_LSB+2:SET_LSB]);
    end
  end

  assign near_await = to_near & (is_outstanding | (is_answer & ~complete));
  assign near_hit = near_rsp_entry & near_await;
  assign near_fetch_beat = near_hit & fetcher;
  assign near_read_beat = near_hit & ~fetcher & ~write;
  assign near_write_ack = near_hit & ~fetcher & write;
  assign answer_early = (near_rsp_beat ? '0 : near_read_beat) | (near_rsp_last ? near_write_ack : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_rsp_beat <= 1'b0;
    end else if (near_rsp_valid) begin
      near_rsp_beat <= ~near_rsp_last;
    end
  end

  // far answers, which restart cleanly after a flush
  logic [ENTRIES-1:0] far_rsp_entry;
  logic [ENTRIES-1:0] far_hit;
  logic [ENTRIES-1:0] far_read_beat;
  logic               mesh_beat;
  logic               far_rsp_taken;
  logic               far_rsp_beat;
  logic               far_data_write;

  // port a goes to mesh write beats first, then far answers, then the swap
  // buffer, and port b to near answers alone
  assign mesh_beat = (request_first & request_write) | request_second;
  assign far_rsp_ready = ~mesh_beat | far_rsp_write;
  assign far_data_write = far_rsp_valid & ~far_rsp_write & ~mesh_beat;
  assign far_rsp_taken = far_rsp_valid & far_rsp_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      far_rsp_entry[e] = far_rsp_taken & (far_rsp_tag == ID_W'(e));
    end
  end

  assign far_hit = far_rsp_entry & to_far & is_outstanding & {ENTRIES{~link_flush}};
  assign far_read_beat = far_hit & ~write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_rsp_beat <= 1'b0;
    end else if (link_flush) begin
      far_rsp_beat <= 1'b0;
    end else if (far_rsp_taken) begin
      far_rsp_beat <= ~far_rsp_last;
    end
  end

  // swap buffer answers
  logic [ENTRIES-1:0] buffer_rsp_onehot;
  logic [ENTRIES-1:0] buffer_hit;
  logic [ENTRIES-1:0] buffer_read_beat;
  logic               buffer_rsp_taken;
  logic               buffer_rsp_beat;

  assign buffer_rsp_ready = (~mesh_beat & ~far_data_write) | buffer_rsp_write;
  assign buffer_rsp_taken = buffer_rsp_valid & buffer_rsp_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      buffer_rsp_onehot[e] = buffer_rsp_taken & (buffer_rsp_entry == ENTRY_W'(e));
    end
  end

  assign buffer_hit = buffer_rsp_onehot & to_buffer & is_outstanding;
  assign buffer_read_beat = buffer_hit & ~write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_rsp_beat <= 1'b0;
    end else if (buffer_rsp_taken) begin
      buffer_rsp_beat <= ~buffer_rsp_last;
    end
  end

  // line buffer
  logic [HALVES-1:0]  a_enable;
  logic [HALVES-1:0]  b_enable;
  logic [ENTRIES-1:0] take_a;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_line_enable
    logic mesh_first;
    logic entry_beat;

    assign entry_beat = request_entry == ENTRY_W'(e);
    assign mesh_first = request_first & request_write & entry_beat;
    assign a_enable[2*e] = mesh_first | (far_read_beat[e] & ~far_rsp_beat) | (buffer_read_beat[e] & ~buffer_rsp_beat);
    assign a_enable[2*e+1] = (request_second & entry_beat) | (far_read_beat[e] & far_rsp_beat)
                             | (buffer_read_beat[e] & buffer_rsp_beat);
    assign b_enable[2*e] = near_read_beat[e] & ~near_rsp_beat;
    assign b_enable[2*e+1] = near_read_beat[e] & near_rsp_beat;

    // only a near read takes port b
    assign take_a[e] = write[e] | mesh_first | ~to_near[e];
  end

  logic [255:0] a_data;

  always_comb begin
    if (mesh_beat) begin
      a_data = request_data;
    end else if (far_data_write) begin
      a_data = far_rsp_data;
    end else begin
      a_data = buffer_rsp_data;
    end
  end

  fmc_line_buffer #(
    .ENTRIES(ENTRIES)
  ) u_line_buffer (
    .clk            (clk),
    .test_enable    (test_enable),
    .take_a         (take_a),
    .a_enable       (a_enable),
    .a_data         (a_data),
    .b_enable       (b_enable),
    .b_data         (near_rsp_data),
    .response_select(port_select),
    .response_data  (response_data),
    .outbound_select(outbound_select),
    .outbound_data  (outbound_data)
  );

  // vector fetch answers and fills
  logic [ENTRIES-1:0][SET_W-1:0] entry_set;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_set[e] = addr[e][LINE_W-1:SET_LSB];
    end
  end

  fmc_fill_slots #(
    .ENTRIES(ENTRIES)
  ) u_fill_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_free      (fill_slot_free),
    .reserve        (near_fetch_load),
    .reserve_entry  (index_of(near_loaded)),
    .answer_valid   (near_fetch_beat != '0),
    .answer_entry   (near_rsp_id[ENTRY_W-1:0]),
    .answer_beat    (near_rsp_beat),
    .answer_last    (near_rsp_last),
    .answer_error   (near_rsp_error),
    .answer_data    (near_rsp_data),
    .word_index     (fetch_word_index),
    .entry_set      (entry_set),
    .fill_valid     (fill_valid),
    .fill_set       (fill_set),
    .fill_word      (fill_word),
    .fill_ready     (fill_ready),
    .fill_done      (fill_done),
    .fill_done_set  (fill_done_set),
    .fill_done_error(fill_done_error),
    .complete_valid (complete_valid),
    .complete_entry (complete_entry),
    .complete_error (complete_error)
  );

  // decided state
  phase_t                decided_phase;
  dest_t                 decided_dest;
  logic [FAR_LINE_W-1:0] decided_port_line;
  logic                  decided_error;
  logic [ENTRY_W-1:0]    decided_wait_entry;

  always_comb begin
    if (go_wait_line) begin
      decided_phase = PHASE_WAIT_LINE;
    end else if (go_error | (go_fill_over & complete_error)) begin
      decided_phase = PHASE_ANSWER;
    end else if (go_fill_over | go_park_wake) begin
      decided_phase = PHASE_REPLAY;
    end else if (go_wait_fill) begin
      decided_phase = PHASE_WAIT_FILL;
    end else if (go_park) begin
      decided_phase = PHASE_PARKED;
    end else if (go_wait_data) begin
      decided_phase = PHASE_WAIT_DATA;
    end else if (direct_taken) begin
      decided_phase = PHASE_OUTSTANDING;
    end else begin
      decided_phase = PHASE_ISSUE;
    end
  end

  always_comb begin
    if (go_fetch | go_near) begin
      decided_dest = DEST_NEAR;
    end else if (go_far) begin
      decided_dest = DEST_FAR;
    end else if (go_buffer) begin
      decided_dest = DEST_BUFFER;
    end else begin
      decided_dest = DEST_ERROR;
    end
  end

  // the table base has its low bits clear, so the sum is a concatenation
  always_comb begin
    if (go_fetch) begin
      decided_port_line = FAR_LINE_W'(TABLE_BASE_LINE + NEAR_LINE_W'(result_set >> 3));
    end else if (go_near) begin
      decided_port_line = FAR_LINE_W'(result_near_line);
    end else if (go_buffer) begin
      decided_port_line = FAR_LINE_W'({result_segment == swap_segment_b, result_addr[4:0]});
    end else begin
      decided_port_line = result_far_line;
    end
  end

  assign decided_error = go_error | (go_fill_over & complete_error);
  assign decided_wait_entry = go_wait_line ? index_of(predecessor) : index_of(fetch_owner);

  // entry updates
  logic [ENTRIES-1:0] line_wake;
  logic [ENTRIES-1:0] fill_wake;
  logic [ENTRIES-1:0] park_wake;
  logic [ENTRIES-1:0] data_wake;
  logic [ENTRIES-1:0] answer_start;
  logic [ENTRIES-1:0] answer_end;
  logic [ENTRIES-1:0] answer_fault;
  logic [ENTRIES-1:0] fetch_answered;
  logic [ENTRIES-1:0] flush_far;
  logic [ENTRIES-1:0] mesh_second;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_wake[e] = is_wait_line[e] & is_free[wait_entry[e]];
      fill_wake[e] = is_wait_fill[e] & complete_valid & (wait_entry[e] == complete_entry);
      park_wake[e] = is_parked[e] & swap_wake;
      data_wake[e] = is_wait_data[e] & data_ready[e];
      mesh_second[e] = request_second & (request_entry == ENTRY_W'(e));
    end
  end

  // a near answer may start from its first beat, the others once every beat is in
  assign answer_start = (near_read_beat & {ENTRIES{~near_rsp_beat}})
                        | (near_write_ack & {ENTRIES{near_rsp_last}})
                        | (far_hit & {ENTRIES{far_rsp_last}})
                        | (buffer_hit & {ENTRIES{buffer_rsp_last}});
  assign answer_end = ((near_read_beat | near_write_ack) & {ENTRIES{near_rsp_last}})
                      | (far_hit & {ENTRIES{far_rsp_last}})
                      | (buffer_hit & {ENTRIES{buffer_rsp_last}});
  assign answer_fault = ((near_read_beat | near_write_ack) & {ENTRIES{near_rsp_error}})
                        | (far_hit & {ENTRIES{far_rsp_error}});
  assign fetch_answered = near_fetch_beat & {ENTRIES{near_rsp_last}};
  assign flush_far = is_outstanding & to_far & {ENTRIES{link_flush}};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[e] <= PHASE_FREE;
      end else if (released[e]) begin
        phase[e] <= PHASE_FREE;
      end else if (allocate[e] | replay_take[e]) begin
        phase[e] <= PHASE_LOOKUP;
      end else if (result_onehot[e]) begin
        phase[e] <= decided_phase;
      end else if (line_wake[e] | park_wake[e] | data_wake[e] | (fill_wake[e] & ~complete_error)) begin
        phase[e] <= PHASE_REPLAY;
      end else if (fill_wake[e] | answer_start[e]) begin
        phase[e] <= PHASE_ANSWER;
      end else if (issue_loaded[e]) begin
        phase[e] <= PHASE_OUTSTANDING;
      end else if (flush_far[e]) begin
        phase[e] <= PHASE_ISSUE;
      end else if (fetch_answered[e]) begin
        phase[e] <= PHASE_WAIT_FILL;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[e] <= 1'b0;
      end else if (released[e]) begin
        tail[e] <= 1'b0;
      end else if (result_onehot[e] & first_pass) begin
        tail[e] <= 1'b1;
      end else if (go_wait_line & predecessor[e]) begin
        tail[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetcher[e] <= 1'b0;
        error[e] <= 1'b0;
        complete[e] <= 1'b0;
        data_ready[e] <= 1'b0;
        resend[e] <= 1'b0;
        dest[e] <= DEST_ERROR;
        write[e] <= 1'b0;
      end else begin
        if (allocate[e] | result_onehot[e]) begin
          resend[e] <= 1'b0;
        end else if (flush_far[e]) begin
          resend[e] <= 1'b1;
        end

        if (allocate[e]) begin
          fetcher[e] <= 1'b0;
        end else if (result_onehot[e] & go_fetch) begin
          fetcher[e] <= 1'b1;
        end else if (complete_onehot[e]) begin
          fetcher[e] <= 1'b0;
        end

        if (allocate[e]) begin
          error[e] <= 1'b0;
          complete[e] <= 1'b0;
        end else if ((result_onehot[e] & decided_error) | (fill_wake[e] & complete_error)) begin
          error[e] <= 1'b1;
          complete[e] <= 1'b1;
        end else begin
          error[e] <= error[e] | answer_fault[e];
          complete[e] <= complete[e] | answer_end[e];
        end

        if (allocate[e]) begin
          data_ready[e] <= 1'b0;
        end else if (mesh_second[e]) begin
          data_ready[e] <= 1'b1;
        end

        if (result_onehot[e]) begin
          dest[e] <= decided_dest;
        end

        if (request_first & (request_entry == ENTRY_W'(e))) begin
          write[e] <= request_write;
        end
      end
    end

    // fields
    always_ff @(posedge clk) begin
      if (request_first & (request_entry == ENTRY_W'(e))) begin
        addr[e] <= request_addr;
        id[e] <= request_id;
      end
    end

    always_ff @(posedge clk) begin
      if (result_onehot[e]) begin
        port_line[e] <= decided_port_line;
      end
    end

    always_ff @(posedge clk) begin
      if (result_onehot[e] & (go_wait_line | go_wait_fill)) begin
        wait_entry[e] <= decided_wait_entry;
      end else if (fetch_answered[e]) begin
        wait_entry[e] <= ENTRY_W'(e);
      end
    end
  end

  // lookups not yet decided: this cycle's and the one two cycles ago
  logic [1:0] lookup_before;
  logic [1:0] lookup_write_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_before <= '0;
    end else begin
      lookup_before <= {lookup_before[0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_write_before <= {lookup_write_before[0], lookup_write};
  end

  // Work owed at each port, in port cycles, with undecided lookups at their
  // worst case at both ports. Far requests sent again after a link flush are
  // left out, because the cycles that carry them are counted out of the hit
  // bound like the flush itself.
  logic              far_resend;

  assign far_resend = (far_entry & resend) != '0;

  logic [WORK_W-1:0] near_work;
  logic [WORK_W-1:0] far_work;
  logic [1:0]        near_lookup_work [2];
  logic [1:0]        far_lookup_work [2];

  always_comb begin
    near_lookup_work[0] = ~lookup_valid ? 2'd0 : (lookup_write ? 2'd2 : 2'd1);
    near_lookup_work[1] = ~lookup_before[1] ? 2'd0 : (lookup_write_before[1] ? 2'd2 : 2'd1);
    far_lookup_work[0] = ~lookup_valid ? 2'd0 : (lookup_write ? 2'd3 : 2'd1);
    far_lookup_work[1] = ~lookup_before[1] ? 2'd0 : (lookup_write_before[1] ? 2'd3 : 2'd1);
  end

  always_comb begin
    near_work = WORK_W'(near_skid_full) + WORK_W'(near_lookup_work[0]) + WORK_W'(near_lookup_work[1]);
    far_work = WORK_W'(far_tail) + WORK_W'(far_lookup_work[0]) + WORK_W'(far_lookup_work[1]);
    if (near_valid) begin
      near_work = near_work + ((near_write & ~near_beat) ? WORK_W'(2) : WORK_W'(1));
    end
    if (far_valid & ~far_resend) begin
      far_work = far_work + (~far_write ? WORK_W'(1) : (far_beat ? WORK_W'(2) : WORK_W'(3)));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_near[e]) begin
        near_work = near_work + (near_entry_write[e] ? WORK_W'(2) : WORK_W'(1));
      end
      if (issue_far[e] & ~resend[e]) begin
        far_work = far_work + (write[e] ? WORK_W'(3) : WORK_W'(1));
      end
    end
  end

  // Swap engine guard, one count a port of the cycles in which a waiting swap
  // request is refused. A refusal of three cycles leaves one read slot empty,
  // which gives the port the gap that a swap write needs under full-rate
  // traffic. From SWAP_WAIT_LIMIT cycles every read slot stays empty until a
  // grant. The count clears when the port has no swap request waiting, or the
  // link is down for the far port.
  logic [5:0] near_swap_wait;
  logic [5:0] far_swap_wait;
  logic       near_nudge;
  logic       far_nudge;
  logic       near_nudged;
  logic       far_nudged;
  logic       swap_nudge;
  logic       swap_starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_swap_wait <= '0;
      far_swap_wait <= '0;
    end else begin
      if (near_swap_granted | ~near_swap_waiting) begin
        near_swap_wait <= '0;
      end else if (near_swap_refused & (near_swap_wait != 6'(SWAP_WAIT_LIMIT))) begin
        near_swap_wait <= near_swap_wait + 6'd1;
      end
      if (far_swap_granted | ~far_swap_waiting | ~link_up) begin
        far_swap_wait <= '0;
      end else if (far_swap_refused & (far_swap_wait != 6'(SWAP_WAIT_LIMIT))) begin
        far_swap_wait <= far_swap_wait + 6'd1;
      end
    end
  end

  // The nudge may fall at a count of 2 or 3, whichever comes in a read-slot
  // cycle. Under full-rate writes refusals come only in read-slot cycles, so
  // both would, and a flag keeps it to one empty slot a wait.
  assign near_nudge = near_swap_refused & ((near_swap_wait == 6'd2) | (near_swap_wait == 6'd3)) & ~near_nudged;
  assign far_nudge = far_swap_refused & ((far_swap_wait == 6'd2) | (far_swap_wait == 6'd3)) & ~far_nudged;
  assign swap_nudge = near_nudge | far_nudge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_nudged <= 1'b0;
      far_nudged <= 1'b0;
    end else begin
      if (near_swap_granted | ~near_swap_waiting) begin
        near_nudged <= 1'b0;
      end else if (near_nudge & lookup_slot) begin
        near_nudged <= 1'b1;
      end
      if (far_swap_granted | ~far_swap_waiting | ~link_up) begin
        far_nudged <= 1'b0;
      end else if (far_nudge & lookup_slot) begin
        far_nudged <= 1'b1;
      end
    end
  end
  assign swap_starved = (near_swap_wait == 6'(SWAP_WAIT_LIMIT)) | (far_swap_wait == 6'(SWAP_WAIT_LIMIT));

  // An answer refused at port a for a mesh write beat shuts the read slots
  // until the far receive path is idle and no swap buffer answer waits. Only
  // the beats of a write already let in can then meet a far answer, three
  // cycles at most, which the lane FIFOs absorb.
  logic buffer_waiting;
  logic answer_refused;
  logic answer_hold;

  assign buffer_waiting = buffer_rsp_valid & ~buffer_rsp_write;
  assign answer_refused = mesh_beat & ((far_rsp_valid & ~far_rsp_write) | buffer_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_hold <= 1'b0;
    end else begin
      answer_hold <= answer_refused | (answer_hold & (far_receiving | buffer_waiting));
    end
  end

  // admission: a read slot opens only if a request accepted in it reaches its
  // port by E7 whatever the older work does
  // The slot decided right after a counter word clear is given out stays
  // empty, which leaves the clear a write slot within six cycles.
  assign slot_go = lookup_slot & (near_work <= WORK_W'(WORK_LIMIT)) & (far_work <= WORK_W'(WORK_LIMIT)) & ~swap_nudge
                   & ~swap_starved & ~(second_owed & ~request_first) & ~answer_refused & ~answer_hold
                   & ~count_clear_started;

  // Swap engine turns. A tracker request is offered at the earliest in the
  // cycle after its E4 decision or after it is chosen from the waiting ones.
  // The port of a result at E4 is judged from the tag pipeline's registers,
  // a miss counting as near for its vector fetch, and a lookup two cycles
  // ago reaches E4 in the next cycle.
  logic near_busy;
  logic far_busy;
  logic near_result;
  logic far_result;

  assign near_busy = near_valid | (issue_near != '0);
  assign far_busy = far_valid | (issue_far != '0);
  assign near_result = result_valid & (~result_hit | (result_slot == 3'd0));
  assign far_result = result_valid & result_hit & (result_slot != 3'd0);
  assign near_swap_read_free = ~near_busy;
  assign near_swap_write_free = ~near_busy & ~near_result;
  assign far_swap_read_free = ~far_busy;
  assign far_swap_write_free = ~far_busy & ~far_result & ~lookup_before[1];

  // status toward the swap engine and the egress
  assign entry_busy = ~is_free;
  // An entry behind an older request to its line has sent nothing, like a
  // parked one. Counting it busy let a swap wait for it while its
  // predecessor stayed parked for that swap.
  assign entry_waiting = is_parked | is_wait_line;
  assign buffer_busy = ((is_issue | is_outstanding) & to_buffer) != '0;

  // an error answer to a write waits for its second beat
  assign answer_ready = is_answer & (~write | data_ready);
  assign answer_complete = complete;
  assign answer_write = write;
  assign answer_error = error;
  assign answer_id = id;

  // checks
  property lookup_in_slot;
    @(posedge clk) disable iff (!rst_n)
    lookup_valid |-> (lookup_slot && !(request_first && replay_valid));
  endproperty

  assert property (lookup_in_slot)
    else $error("lookup outside a read slot");

  property result_of_lookup;
    @(posedge clk) disable iff (!rst_n)
    result_valid |-> ((result_onehot & is_lookup) != '0);
  endproperty

  assert property (result_of_lookup)
    else $error("tag result for an entry that is not looking up");

  property single_chain;
    @(posedge clk) disable iff (!rst_n)
    result_valid |-> ($onehot0(predecessor) && $onehot0(fetch_owner));
  endproperty

  assert property (single_chain)
    else $error("two entries claim one line or one set");

  for (genvar e = 0; e < ENTRIES; e++) begin : g_first_pass
    property first_pass_at_e4;
      @(posedge clk) disable iff (!rst_n)
      (result_onehot[e] & first_pass) |-> $past(allocate[e], 3);
    endproperty

    assert property (first_pass_at_e4)
      else $error("first-pass result of entry %0d not at E4", e);
  end

endmodule
