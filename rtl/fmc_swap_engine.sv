module fmc_swap_engine
  import fmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // link and apb resets in this domain; with rst_n they clear the swap's record
  input  logic                   link_rst_n,
  input  logic                   apb_rst_n,
  input  logic                   test_enable,

  // candidate from the counters
  input  logic                   candidate_valid,
  input  logic [SET_W-1:0]       candidate_set,
  input  logic [1:0]             candidate_way,
  input  logic [2:0]             candidate_near_segment,
  input  logic [2:0]             candidate_far_segment,
  input  logic [2:0]             candidate_far_slot,
  input  logic [23:0]            candidate_vector,
  output logic                   swap_idle,

  // tag cache pin and vector update
  output logic                   pin_valid,
  output logic [INDEX_W-1:0]     pin_index,
  output logic [1:0]             pin_way,
  output logic                   vector_write_valid,
  output logic [SET_W-1:0]       vector_write_set,
  output logic [1:0]             vector_write_way,
  output logic [23:0]            vector_write_vector,
  input  logic                   vector_write_done,

  // what the tracker does at E4 with a request to segment a or b of the swap set
  output logic                   swap_match_enable,
  output logic [SET_W-1:0]       swap_set,
  output logic [2:0]             swap_segment_a,
  output logic [2:0]             swap_segment_b,
  output logic                   swap_park_reads,
  output logic                   swap_park_writes,
  output logic                   swap_park_set,
  output logic                   swap_wake,

  // tracker entries: busy ones are recorded at the hold, waiting ones never block admission
  input  logic [TRACKER_ENTRIES-1:0] entry_busy,
  input  logic [TRACKER_ENTRIES-1:0] entry_waiting,
  input  logic                   buffer_busy,

  // redirected requests: reads one beat, writes two beats of data
  input  logic                   buffer_req_valid,
  output logic                   buffer_req_ready,
  input  logic                   buffer_req_write,
  input  logic [ENTRY_W-1:0]     buffer_req_entry,
  input  logic [5:0]             buffer_req_line,
  input  logic [255:0]           buffer_req_data,
  input  logic                   buffer_req_last,
  output logic                   buffer_rsp_valid,
  input  logic                   buffer_rsp_ready,
  output logic [ENTRY_W-1:0]     buffer_rsp_entry,
  output logic                   buffer_rsp_write,
  output logic [255:0]           buffer_rsp_data,
  output logic                   buffer_rsp_last,

  // near port, swap ids only
  output logic                   near_req_valid,
  input  logic                   near_req_ready,
  output logic                   near_req_write,
  output logic [NEAR_LINE_W-1:0] near_req_addr,
  output logic [ID_W-1:0]        near_req_id,
  output logic [255:0]           near_req_data,
  output logic [31:0]            near_req_mask,
  output logic                   near_req_last,
  input  logic                   near_rsp_valid,
  input  logic [ID_W-1:0]        near_rsp_id,
  input  logic [255:0]           near_rsp_data,
  input  logic                   near_rsp_last,
  input  logic                   near_rsp_error,

  // far port, swap tags only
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
  input  logic                   link_up,
  input  logic                   link_flush,

  // remap table initialization
  input  logic                   init_start,
  input  logic [SET_W-1:0]       init_first,
  input  logic [SET_W:0]         init_count,
  output logic                   init_busy,

  // status
  output logic                   swap_active,
  output logic                   swap_done,
  output logic                   swap_cancelled
);

  localparam int NEAR_CREDITS = 8;
  localparam int FAR_CREDITS = 8;
  localparam int INIT_CREDITS = 16;
  localparam int FIRST_PASS_JOBS = 64;
  localparam int SETTLE_CYCLES = 4;
  localparam int RELEASE_CYCLES = 4;
  localparam logic [23:0] IDENTITY_VECTOR = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    COPY_IN,
    WRITE_OUT,
    COMMIT,
    RELEASE,
    CANCEL
  } state_t;

  typedef enum logic [1:0] {
    JOB_READ,
    JOB_ROWS,
    JOB_WORD
  } job_t;

  // swap state
  state_t                 state;
  state_t                 state_next;
  logic [2:0]             far_slot;
  logic [24:0]            far_base;
  logic [TRACKER_ENTRIES-1:0] recorded;
  logic [31:0]            written_a;
  logic [31:0]            written_b;
  logic [31:0]            written_a_next;
  logic [31:0]            written_b_next;
  logic [31:0]            valid_a;
  logic [31:0]            valid_b;
  logic                   closing;
  logic                   closing_next;
  logic [6:0]             write_out_jobs;
  logic [2:0]             settle_count;
  logic                   settled;
  logic                   table_pending;
  logic                   table_inflight;
  logic                   vector_pending;
  logic [1:0]             release_count;
  logic [23:0]            vector_new;
  logic                   park_reads_next;
  logic                   park_writes_next;
  logic                   park_set_next;
  logic                   restarted;
  logic                   restarted_masks;
  logic                   record_clk;
  logic                   record_clear;

  // events
  logic                   candidate_take;
  logic                   admit;
  logic                   line_write_state;
  logic                   lines_quiet;
  logic                   buffer_idle;
  logic                   copy_in_error;
  logic                   copy_in_done;
  logic                   table_answer;
  logic                   init_response;
  logic                   enter_hold;
  logic                   enter_drop;
  logic                   enter_copy_in;
  logic                   enter_cancel;
  logic                   enter_write_out;
  logic                   enter_commit;
  logic                   enter_release;
  logic                   leave_release;
  logic                   leave_cancel;

  // swap buffer
  logic                   ram_read_enable;
  logic [6:0]             ram_read_row;
  logic [255:0]           ram_read_data;
  logic                   ram_write_enable;
  logic [6:0]             ram_write_row;
  logic [255:0]           ram_write_data;
  logic [2:0]             read_request;
  logic [2:0]             read_grant;
  logic [1:0]             read_last;

  // buffer channel
  logic                   response_clk;
  logic                   read_active;
  logic [ENTRY_W-1:0]     read_entry;
  logic [5:0]             read_line;
  logic                   read_beat;
  logic                   response_load;
  logic                   response_load_beat;
  logic                   write_open;
  logic                   write_port_free;
  logic                   response_free;
  logic                   buffer_write_ready;
  logic                   buffer_read_ready;
  logic                   buffer_read_take;
  logic                   response_issue;
  logic                   mesh_write;
  logic [31:0]            mesh_line_mask;
  logic                   mesh_to_near;
  logic [31:0]            near_mesh_mask;
  logic [31:0]            far_mesh_mask;

  // near answers
  logic                   near_read_open;
  logic [4:0]             near_answer_line;
  logic                   near_answer_read;
  logic                   near_answer_write;
  logic                   near_copy_beat;
  logic                   near_fill;
  logic                   near_line_answer;
  logic [31:0]            near_clear_mask;
  logic [31:0]            near_retry_mask;

  // far answers
  logic [4:0]             far_answer_line;
  logic                   far_copy_beat;
  logic                   far_fill;
  logic                   far_take;
  logic [31:0]            far_clear_mask;
  logic [31:0]            far_retry_mask;
  logic [31:0]            far_keep_mask;
  logic [31:0]            far_lost;
  logic [31:0]            far_written;

  // line bookkeeping, near side and far side
  logic                   cancel_load;
  logic                   near_load_lines;
  logic [31:0]            near_load_value;
  logic [31:0]            near_inflight;
  logic                   near_pick_valid;
  logic [4:0]             near_pick_line;
  logic                   near_quiet;
  logic                   far_load_lines;
  logic [31:0]            far_load_value;
  logic [31:0]            far_inflight;
  logic                   far_pick_valid;
  logic [4:0]             far_pick_line;
  logic                   far_quiet;

  // near sender
  logic                   near_pick_read;
  logic                   near_pick_rows;
  logic                   near_pick_table;
  logic                   near_pick_init;
  logic                   near_pick;
  logic                   near_pick_lines;
  logic                   near_job_busy;
  job_t                   near_job_kind;
  logic [4:0]             near_job_line;
  logic                   near_job_rows_b;
  logic [NEAR_LINE_W-1:0] near_job_addr;
  logic [ID_W-1:0]        near_job_id;
  logic [63:0]            near_job_word;
  logic [7:0]             near_job_enable;
  logic                   near_job_beat;
  logic                   near_job_issued;
  logic                   near_load;
  logic                   near_load_beat;
  logic                   near_data_clk;
  logic                   near_second_clk;
  logic                   near_shift;
  logic [255:0]           near_second_data;
  logic [31:0]            near_second_mask;
  logic                   near_issue_wanted;
  logic                   near_issue;
  logic [31:0]            near_word_mask;

  // far sender
  logic                   far_pick_read;
  logic                   far_pick_rows;
  logic                   far_pick;
  logic                   far_job_busy;
  logic                   far_job_rows;
  logic [4:0]             far_job_line;
  logic                   far_job_rows_b;
  logic                   far_job_beat;
  logic                   far_job_issued;
  logic                   far_job_sent;
  logic                   far_load;
  logic                   far_load_beat;
  logic                   far_data_clk;
  logic                   far_second_clk;
  logic                   far_shift;
  logic [255:0]           far_second_data;
  logic                   far_issue_wanted;
  logic                   far_issue;

  // table words
  logic                   init_line_valid;
  logic [SET_W-4:0]       init_line_index;
  logic [7:0]             init_word_enable;
  logic [SET_W-4:0]       word_line;
  logic [55:0]            word_data;
  logic [7:0]             word_enable;

  assign line_write_state = (state == WRITE_OUT) || (state == CANCEL);

  // near answers, two beats for a read and one for a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_read_open <= 1'b0;
    end else if (near_rsp_valid) begin
      near_read_open <= !near_rsp_last;
    end
  end

  assign near_answer_line = near_rsp_id[4:0];
  assign near_answer_read = near_rsp_valid && (!near_rsp_last || near_read_open);
  assign near_answer_write = near_rsp_valid && near_rsp_last && !near_read_open;
  assign near_copy_beat = near_answer_read && (state == COPY_IN);
  assign near_fill = near_copy_beat && !written_a[near_answer_line];
  assign near_line_answer = near_answer_write && line_write_state;
  // a line bit is shifted into place only when it is set, so an idle channel's
  // unreset line number never reaches the masks
  assign near_clear_mask = ((near_answer_read && near_rsp_last) || near_line_answer) ? (32'd1 << near_answer_line) : 32'd0;
  assign near_retry_mask = (near_line_answer && near_rsp_error) ? (32'd1 << near_answer_line) : 32'd0;

  // Far answers are never refused, because the lane FIFOs cannot wait. Copy-in
  // reads of b go out only once every line of a is in, so no far copy-in beat
  // meets a near one at the buffer's write port.
  assign far_answer_line = far_rsp_tag[4:0];
  assign far_copy_beat = far_rsp_valid && !far_rsp_write && (state == COPY_IN);
  assign far_rsp_ready = 1'b1;
  assign far_fill = far_copy_beat && !written_b[far_answer_line];
  assign far_take = far_rsp_valid && far_rsp_ready;
  assign far_clear_mask = (far_take && far_rsp_last) ? (32'd1 << far_answer_line) : 32'd0;
  assign far_retry_mask = (far_take && far_rsp_write && far_rsp_error && line_write_state) ? (32'd1 << far_answer_line) : 32'd0;

  // a flush loses every far request already taken, and the one still in the
  // sender goes out after it unless its first beat went before
  assign far_keep_mask = (far_job_busy && !far_job_sent && !(far_req_valid && far_req_ready)) ? (32'd1 << far_job_line) : 32'd0;
  assign far_lost = link_flush ? (far_inflight & ~far_keep_mask) : '0;
  assign far_written = (state == WRITE_OUT) ? written_a : written_b;

  // buffer channel
  assign write_port_free = !near_copy_beat && !far_copy_beat;
  assign response_free = !buffer_rsp_valid && !response_load && !read_active;
  assign buffer_write_ready = write_port_free && (!buffer_req_last || response_free);
  assign buffer_read_ready = !read_active && !response_load && !write_open;
  assign buffer_req_ready = buffer_req_write ? buffer_write_ready : buffer_read_ready;
  assign mesh_write = buffer_req_valid && buffer_req_write && buffer_write_ready;
  assign buffer_read_take = buffer_req_valid && !buffer_req_write && buffer_read_ready;
  assign response_issue = read_request[0] && read_grant[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      read_active <= 1'b0;
      read_beat <= 1'b0;
      response_load <= 1'b0;
      response_load_beat <= 1'b0;
    end else begin
      if (mesh_write) begin
        write_open <= !buffer_req_last;
      end
      if (buffer_read_take) begin
        read_active <= 1'b1;
        read_beat <= 1'b0;
      end else if (response_issue) begin
        read_active <= !read_beat;
        read_beat <= 1'b1;
      end
      response_load <= response_issue;
      response_load_beat <= read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read_take) begin
      read_entry <= buffer_req_entry;
      read_line <= buffer_req_line;
    end
  end

  // buffer answers, two data beats for a read and one beat for a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_rsp_valid <= 1'b0;
      buffer_rsp_entry <= '0;
      buffer_rsp_write <= 1'b0;
      buffer_rsp_last <= 1'b0;
    end else if (response_load) begin
      buffer_rsp_valid <= 1'b1;
      buffer_rsp_entry <= read_entry;
      buffer_rsp_write <= 1'b0;
      buffer_rsp_last <= response_load_beat;
    end else if (mesh_write && buffer_req_last) begin
      buffer_rsp_valid <= 1'b1;
      buffer_rsp_entry <= buffer_req_entry;
      buffer_rsp_write <= 1'b1;
      buffer_rsp_last <= 1'b1;
    end else if (buffer_rsp_ready) begin
      buffer_rsp_valid <= 1'b0;
    end
  end

  fmc_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    buffer_rsp_data <= ram_read_data;
  end

  // mesh writes by segment and by the port that carries the line now
  assign mesh_line_mask = (mesh_write) ? (32'd1 << buffer_req_line[4:0]) : 32'd0;
  assign mesh_to_near = buffer_req_line[5] == (state == WRITE_OUT);
  assign near_mesh_mask = mesh_to_near ? mesh_line_mask : '0;
  assign far_mesh_mask = mesh_to_near ? '0 : mesh_line_mask;
  assign written_a_next = written_a | (buffer_req_line[5] ? '0 : mesh_line_mask);
  assign written_b_next = written_b | (buffer_req_line[5] ? mesh_line_mask : '0);

  // buffer write port, copy-in beats ahead of mesh writes
  assign ram_write_enable = near_fill || far_fill || mesh_write;

  always_comb begin
    if (near_fill) begin
      ram_write_row = {1'b0, near_answer_line, near_rsp_last};
      ram_write_data = near_rsp_data;
    end else if (far_fill) begin
      ram_write_row = {1'b1, far_answer_line, far_rsp_last};
      ram_write_data = far_rsp_data;
    end else begin
      ram_write_row = {buffer_req_line, buffer_req_last};
      ram_write_data = buffer_req_data;
    end
  end

  // buffer read port, round robin over buffer answers, near sender and far sender
  assign read_request[0] = read_active && (!buffer_rsp_valid || buffer_rsp_ready) && !response_load;
  assign read_request[1] = near_issue_wanted && (near_job_kind == JOB_ROWS);
  assign read_request[2] = far_issue_wanted && far_job_rows;

  always_comb begin
    read_grant = '0;
    case (read_last)
      2'd0: begin
        if (read_request[1]) begin
          read_grant[1] = 1'b1;
        end else if (read_request[2]) begin
          read_grant[2] = 1'b1;
        end else if (read_request[0]) begin
          read_grant[0] = 1'b1;
        end
      end
      2'd1: begin
        if (read_request[2]) begin
          read_grant[2] = 1'b1;
        end else if (read_request[0]) begin
          read_grant[0] = 1'b1;
        end else if (read_request[1]) begin
          read_grant[1] = 1'b1;
        end
      end
      default: begin
        if (read_request[0]) begin
          read_grant[0] = 1'b1;
        end else if (read_request[1]) begin
          read_grant[1] = 1'b1;
        end else if (read_request[2]) begin
          read_grant[2] = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    if (read_grant[1]) begin
      ram_read_row = {near_job_rows_b, near_job_line, near_job_beat};
    end else if (read_grant[2]) begin
      ram_read_row = {far_job_rows_b, far_job_line, far_job_beat};
    end else begin
      ram_read_row = {read_line, read_beat};
    end
  end

  assign ram_read_enable = |read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 2'd0;
    end else if (read_grant[0]) begin
      read_last <= 2'd0;
    end else if (read_grant[1]) begin
      read_last <= 2'd1;
    end else if (read_grant[2]) begin
      read_last <= 2'd2;
    end
  end

  fmc_swap_buffer u_swap_buffer (
    .clk         (clk),
    .read_enable (ram_read_enable),
    .read_row    (ram_read_row),
    .read_data   (ram_read_data),
    .write_enable(ram_write_enable),
    .write_row   (ram_write_row),
    .write_data  (ram_write_data)
  );

  // Line bookkeeping, reads in copy-in and writes in write-out and cancel.
  // After a core reset in copy-in or cancel only the lines that the mesh
  // wrote and that are whole in the buffer go back, since a write cut
  // between its beats leaves a line that is neither old nor new. The masks
  // take a copy of the restart flag of their own, which keeps its load off
  // the state decode.
  assign cancel_load = enter_cancel || (restarted && (state == CANCEL));
  assign near_load_lines = enter_copy_in || enter_write_out || cancel_load;
  assign far_load_lines = near_load_lines;
  assign near_load_value = cancel_load ? (written_a_next & (valid_a | ~{32{restarted_masks}})) : '1;
  assign far_load_value = cancel_load ? (written_b_next & (valid_b | ~{32{restarted_masks}})) : '1;

  fmc_swap_lines #(
    .CREDITS(NEAR_CREDITS)
  ) u_near_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (record_clear),
    .load          (near_load_lines),
    .load_pending  (near_load_value),
    .pending_set   (line_write_state ? (near_mesh_mask | near_retry_mask) : '0),
    .pending_clear ((state == COPY_IN) ? near_mesh_mask : '0),
    .pick          (near_pick_lines),
    .inflight_clear(near_clear_mask),
    .inflight      (near_inflight),
    .pick_valid    (near_pick_valid),
    .pick_line     (near_pick_line),
    .quiet         (near_quiet)
  );

  fmc_swap_lines #(
    .CREDITS(FAR_CREDITS)
  ) u_far_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (record_clear),
    .load          (far_load_lines),
    .load_pending  (far_load_value),
    .pending_set   (line_write_state ? (far_mesh_mask | far_retry_mask | (far_lost & far_written)) : '0),
    .pending_clear ((state == COPY_IN) ? far_mesh_mask : '0),
    .pick          (far_pick),
    .inflight_clear(far_clear_mask | far_lost),
    .inflight      (far_inflight),
    .pick_valid    (far_pick_valid),
    .pick_line     (far_pick_line),
    .quiet         (far_quiet)
  );

  // table words, the commit's single word or eight identity words a line
  fmc_table_init #(
    .CREDITS(INIT_CREDITS)
  ) u_table_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (init_start),
    .first      (init_first),
    .count      (init_count),
    .enable     (state == IDLE),
    .line_taken (near_pick_init && !near_job_busy),
    .response   (init_response),
    .busy       (init_busy),
    .line_valid (init_line_valid),
    .line_index (init_line_index),
    .word_enable(init_word_enable)
  );

  assign word_line = (state == COMMIT) ? swap_set[SET_W-1:3] : init_line_index;
  assign word_data = {1'b1, word_line[SET_W-4:5], (state == COMMIT) ? vector_write_vector : IDENTITY_VECTOR, 17'd0};
  assign word_enable = (state == COMMIT) ? (8'd1 << swap_set[2:0]) : init_word_enable;
  assign init_response = near_answer_write && (state == IDLE);

  // near sender for copy-in reads of a, write-out of b, write-back of a and table words
  assign near_pick_read = (state == COPY_IN) && near_pick_valid;
  assign near_pick_rows = line_write_state && near_pick_valid;
  assign near_pick_table = (state == COMMIT) && table_pending;
  assign near_pick_init = init_line_valid;
  assign near_pick = !near_job_busy && (near_pick_read || near_pick_rows || near_pick_table || near_pick_init);
  assign near_pick_lines = !near_job_busy && (near_pick_read || near_pick_rows);

  // A write is offered only once both its beats are in registers, so that
  // the near port can take them in consecutive cycles. A job starts only
  // after the last beat of the one before has been taken.
  assign near_issue_wanted = near_job_busy && !near_job_issued && !near_load;
  assign near_issue = near_issue_wanted && ((near_job_kind != JOB_ROWS) || read_grant[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_job_busy <= 1'b0;
      near_job_kind <= JOB_READ;
      near_job_beat <= 1'b0;
      near_job_issued <= 1'b0;
      near_load <= 1'b0;
      near_load_beat <= 1'b0;
    end else begin
      if (near_pick) begin
        near_job_busy <= 1'b1;
        near_job_beat <= 1'b0;
        near_job_issued <= 1'b0;
        if (near_pick_read) begin
          near_job_kind <= JOB_READ;
        end else if (near_pick_rows) begin
          near_job_kind <= JOB_ROWS;
        end else begin
          near_job_kind <= JOB_WORD;
        end
      end else if (near_req_valid && near_req_ready && near_req_last) begin
        near_job_busy <= 1'b0;
      end else if (near_issue) begin
        near_job_beat <= 1'b1;
        near_job_issued <= (near_job_kind == JOB_READ) || near_job_beat;
      end
      near_load <= near_issue;
      near_load_beat <= near_job_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (near_pick) begin
      near_job_line <= near_pick_line;
      near_job_rows_b <= state == WRITE_OUT;
      near_job_word <= {fmc_secded::secded_check_byte(word_data), word_data};
      near_job_enable <= word_enable;
      if (near_pick_lines) begin
        near_job_addr <= {1'b0, swap_set, near_pick_line};
        near_job_id <= {ID_SWAP, near_pick_line};
      end else begin
        near_job_addr <= TABLE_BASE_LINE + NEAR_LINE_W'(word_line);
        near_job_id <= {ID_SWAP, word_line[4:0]};
      end
    end
  end

  // byte enables of the words that a table beat carries
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      near_word_mask[8*word +: 8] = {8{near_job_enable[4*near_load_beat + word]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_req_valid <= 1'b0;
      near_req_write <= 1'b0;
      near_req_addr <= '0;
      near_req_id <= '0;
      near_req_last <= 1'b0;
    end else if (near_load && ((near_job_kind == JOB_READ) || near_load_beat)) begin
      near_req_valid <= 1'b1;
      near_req_write <= near_job_kind != JOB_READ;
      near_req_addr <= near_job_addr;
      near_req_id <= near_job_id;
      near_req_last <= near_job_kind == JOB_READ;
    end else if (near_req_valid && near_req_ready) begin
      near_req_valid <= !near_req_last;
      near_req_last <= 1'b1;
    end
  end

  // first beat register, then the second beat moved up when the first is taken
  assign near_shift = near_req_valid && near_req_ready && !near_req_last;

  fmc_clock_gate u_near_data_gate (
    .clk        (clk),
    .enable     ((near_load && !near_load_beat) || near_shift),
    .test_enable(test_enable),
    .gated_clk  (near_data_clk)
  );

  always_ff @(posedge near_data_clk) begin
    if (near_shift) begin
      near_req_data <= near_second_data;
      near_req_mask <= near_second_mask;
    end else if (near_job_kind == JOB_ROWS) begin
      near_req_data <= ram_read_data;
      near_req_mask <= '1;
    end else if (near_job_kind == JOB_READ) begin
      near_req_data <= '0;
      near_req_mask <= '1;
    end else begin
      near_req_data <= {4{near_job_word}};
      near_req_mask <= near_word_mask;
    end
  end

  fmc_clock_gate u_near_second_gate (
    .clk        (clk),
    .enable     (near_load && near_load_beat),
    .test_enable(test_enable),
    .gated_clk  (near_second_clk)
  );

  always_ff @(posedge near_second_clk) begin
    if (near_job_kind == JOB_ROWS) begin
      near_second_data <= ram_read_data;
      near_second_mask <= '1;
    end else begin
      near_second_data <= {4{near_job_word}};
      near_second_mask <= near_word_mask;
    end
  end

  // far sender for copy-in reads of b, write-out of a and write-back of b
  assign far_pick_read = (state == COPY_IN) && far_pick_valid && link_up && near_quiet && !near_job_busy;
  assign far_pick_rows = line_write_state && far_pick_valid && link_up;
  assign far_pick = !far_job_busy && (far_pick_read || far_pick_rows);

  // as at the near port, a write message is offered with both beats in registers
  assign far_issue_wanted = far_job_busy && !far_job_issued && !far_load;
  assign far_issue = far_issue_wanted && (!far_job_rows || read_grant[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_job_busy <= 1'b0;
      far_job_rows <= 1'b0;
      far_job_beat <= 1'b0;
      far_job_issued <= 1'b0;
      far_job_sent <= 1'b0;
      far_load <= 1'b0;
      far_load_beat <= 1'b0;
    end else begin
      if (far_pick) begin
        far_job_busy <= 1'b1;
        far_job_rows <= far_pick_rows;
        far_job_beat <= 1'b0;
        far_job_issued <= 1'b0;
        far_job_sent <= 1'b0;
      end else begin
        if (far_req_valid && far_req_ready) begin
          far_job_busy <= !far_req_last;
          far_job_sent <= 1'b1;
        end
        if (far_issue) begin
          far_job_beat <= 1'b1;
          far_job_issued <= !far_job_rows || far_job_beat;
        end
      end
      far_load <= far_issue;
      far_load_beat <= far_job_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (far_pick) begin
      far_job_line <= far_pick_line;
      far_job_rows_b <= state == CANCEL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_req_valid <= 1'b0;
      far_req_write <= 1'b0;
      far_req_tag <= '0;
      far_req_line <= '0;
      far_req_last <= 1'b0;
    end else if (far_load && (!far_job_rows || far_load_beat)) begin
      far_req_valid <= 1'b1;
      far_req_write <= far_job_rows;
      far_req_tag <= {ID_SWAP, far_job_line};
      far_req_line <= {far_base, far_job_line};
      far_req_last <= !far_job_rows;
    end else if (far_req_valid && far_req_ready) begin
      far_req_valid <= !far_req_last;
      far_req_last <= 1'b1;
    end
  end

  assign far_shift = far_req_valid && far_req_ready && !far_req_last;

  fmc_clock_gate u_far_data_gate (
    .clk        (clk),
    .enable     ((far_load && far_job_rows && !far_load_beat) || far_shift),
    .test_enable(test_enable),
    .gated_clk  (far_data_clk)
  );

  always_ff @(posedge far_data_clk) begin
    if (far_shift) begin
      far_req_data <= far_second_data;
    end else begin
      far_req_data <= ram_read_data;
    end
  end

  fmc_clock_gate u_far_second_gate (
    .clk        (clk),
    .enable     (far_load && far_job_rows && far_load_beat),
    .test_enable(test_enable),
    .gated_clk  (far_second_clk)
  );

  always_ff @(posedge far_second_clk) begin
    far_second_data <= ram_read_data;
  end

  // state
  assign candidate_take = candidate_valid && swap_idle && !init_start;
  assign admit = (&(~recorded | entry_waiting | ~entry_busy)) && lines_quiet;
  assign lines_quiet = near_quiet && far_quiet && !near_job_busy && !far_job_busy;
  assign buffer_idle = !write_open && !read_active && !response_load && !buffer_rsp_valid;
  assign copy_in_error = (near_answer_read && near_rsp_error) || (far_rsp_valid && !far_rsp_write && far_rsp_error);
  assign copy_in_done = (&valid_a) && (&valid_b) && lines_quiet && !write_open;
  assign table_answer = near_answer_write && (state == COMMIT);
  assign settled = settle_count == 3'(SETTLE_CYCLES);

  assign enter_hold = (state == IDLE) && candidate_take;
  assign enter_drop = (state == HOLD) && restarted;
  assign enter_copy_in = (state == HOLD) && !restarted && admit;
  assign enter_cancel = (state == COPY_IN) && (copy_in_error || link_flush || restarted);
  assign enter_write_out = (state == COPY_IN) && !copy_in_error && !link_flush && !restarted && copy_in_done;
  assign enter_commit = (state == WRITE_OUT) && closing && settled && lines_quiet && buffer_idle && !buffer_busy;
  assign enter_release = (state == COMMIT) && vector_pending && vector_write_done;
  assign leave_release = (state == RELEASE) && (release_count == 2'(RELEASE_CYCLES - 1)) && !buffer_busy;
  assign leave_cancel = (state == CANCEL) && settled && lines_quiet && buffer_idle && !buffer_busy;

  always_comb begin
    if (enter_hold) begin
      state_next = HOLD;
    end else if (enter_copy_in) begin
      state_next = COPY_IN;
    end else if (enter_cancel) begin
      state_next = CANCEL;
    end else if (enter_write_out) begin
      state_next = WRITE_OUT;
    end else if (enter_commit) begin
      state_next = COMMIT;
    end else if (enter_release) begin
      state_next = RELEASE;
    end else if (enter_drop || leave_release || leave_cancel) begin
      state_next = IDLE;
    end else begin
      state_next = state;
    end
  end

  // Requests to a and b park again after the first pass of write-out, so
  // that a hot line cannot keep the write-out open. After a core reset every
  // request to the set parks until the swap ends, because the tag cache has
  // lost the set and a fill could bring back its old vector.
  assign closing_next = (state == WRITE_OUT) && !enter_commit && (closing || restarted || (write_out_jobs >= 7'(FIRST_PASS_JOBS)));
  assign park_set_next = (state_next != IDLE) && (swap_park_set || restarted);

  always_comb begin
    park_reads_next = 1'b0;
    park_writes_next = 1'b0;
    case (state_next)
      HOLD, COMMIT, RELEASE, CANCEL: begin
        park_reads_next = 1'b1;
        park_writes_next = 1'b1;
      end
      COPY_IN: begin
        park_reads_next = 1'b1;
      end
      WRITE_OUT: begin
        park_reads_next = closing_next;
        park_writes_next = closing_next;
      end
      default: begin
      end
    endcase
    if (park_set_next) begin
      park_reads_next = 1'b1;
      park_writes_next = 1'b1;
    end
  end

  // high in the first cycle after every core reset
  always_ff @(posedge clk) begin
    restarted <= !rst_n;
    restarted_masks <= !rst_n;
  end

  // The swap's record is cleared only after an edge at which the core, link
  // and apb resets were all low, as at power-up, so that a core reset during
  // a link retraining keeps the swap. The three resets assert on core edges
  // and the clear is taken from this one flop, so no record flop is cleared
  // an edge apart from another. The record's clock stops while the core
  // reset is low and no clear is due, which holds it without a mux on every flop.
  always_ff @(posedge clk) begin
    record_clear <= !rst_n && !link_rst_n && !apb_rst_n;
  end

  fmc_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (rst_n || record_clear),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_clear) begin
      state <= IDLE;
      swap_match_enable <= 1'b0;
      swap_park_reads <= 1'b0;
      swap_park_writes <= 1'b0;
      swap_park_set <= 1'b0;
      closing <= 1'b0;
    end else begin
      state <= state_next;
      swap_match_enable <= state_next != IDLE;
      swap_park_reads <= park_reads_next;
      swap_park_writes <= park_writes_next;
      swap_park_set <= park_set_next;
      closing <= closing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_wake <= 1'b0;
      swap_done <= 1'b0;
      swap_cancelled <= 1'b0;
    end else begin
      swap_wake <= (swap_match_enable != (state_next != IDLE)) || (swap_park_reads != park_reads_next) || (swap_park_writes != park_writes_next);
      swap_done <= leave_release;
      swap_cancelled <= leave_cancel;
    end
  end

  assign swap_active = swap_match_enable;
  assign pin_valid = swap_match_enable;
  assign pin_index = swap_set[INDEX_W-1:0];
  assign swap_idle = (state == IDLE) && !init_busy;

  // candidate
  always_ff @(posedge record_clk) begin
    if (record_clear) begin
      swap_set <= '0;
      pin_way <= '0;
      swap_segment_a <= '0;
      swap_segment_b <= '0;
      far_slot <= '0;
      vector_write_vector <= '0;
    end else if (candidate_take) begin
      swap_set <= candidate_set;
      pin_way <= candidate_way;
      swap_segment_a <= candidate_near_segment;
      swap_segment_b <= candidate_far_segment;
      far_slot <= candidate_far_slot;
      vector_write_vector <= vector_new;
    end
  end

  // a takes b's far slot, b takes the near slot
  always_comb begin
    vector_new = candidate_vector;
    vector_new[3*candidate_near_segment +: 3] = candidate_far_slot;
    vector_new[3*candidate_far_segment +: 3] = 3'd0;
  end

  // valid falls with done, so that the tag pipeline never takes the write twice
  assign vector_write_valid = vector_pending && !vector_write_done;
  assign vector_write_set = swap_set;
  assign vector_write_way = pin_way;

  // far line of b's slot, 7 * set + slot - 1 lines of 32
  always_ff @(posedge clk) begin
    if (state == HOLD) begin
      far_base <= (25'(swap_set) << 3) - 25'(swap_set) + 25'(far_slot) - 25'd1;
    end
  end

  // entries older than the hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recorded <= '0;
    end else if (candidate_take) begin
      recorded <= entry_busy;
    end else begin
      recorded <= recorded & entry_busy;
    end
  end

  // written and valid flags per line
  always_ff @(posedge record_clk) begin
    if (record_clear) begin
      written_a <= '0;
      written_b <= '0;
      valid_a <= '0;
      valid_b <= '0;
    end else if (enter_copy_in) begin
      written_a <= '0;
      written_b <= '0;
      valid_a <= '0;
      valid_b <= '0;
    end else if (enter_write_out) begin
      written_a <= '1;
      written_b <= '1;
    end else begin
      written_a <= written_a_next;
      written_b <= written_b_next;
      valid_a <= valid_a | (buffer_req_last && !buffer_req_line[5] ? mesh_line_mask : '0) | ((near_fill && near_rsp_last) ? (32'd1 << near_answer_line) : 32'd0);
      valid_b <= valid_b | (buffer_req_last && buffer_req_line[5] ? mesh_line_mask : '0) | ((far_fill && far_rsp_last) ? (32'd1 << far_answer_line) : 32'd0);
    end
  end

  // write-out passes and settling after the last park
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out_jobs <= '0;
      settle_count <= '0;
    end else begin
      if (enter_write_out) begin
        write_out_jobs <= '0;
      end else if (write_out_jobs < 7'(FIRST_PASS_JOBS)) begin
        write_out_jobs <= write_out_jobs + 7'(near_pick_rows && !near_job_busy) + 7'(far_pick_rows && !far_job_busy);
      end
      if ((closing_next && !closing) || enter_cancel) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // The table word goes before the tag cache, and an error answer sends it
  // again, so the tag cache takes the new vector only once the table holds it.
  // A core reset loses the answer of a table write in flight, which is then
  // sent again, and a tag cache write still owed waits for the walk to end.
  always_ff @(posedge record_clk) begin
    if (record_clear) begin
      table_pending <= 1'b0;
      table_inflight <= 1'b0;
      vector_pending <= 1'b0;
    end else begin
      if (enter_commit || (table_answer && near_rsp_error) || (restarted && table_inflight)) begin
        table_pending <= 1'b1;
      end else if (near_pick_table && !near_job_busy) begin
        table_pending <= 1'b0;
      end
      if (near_pick_table && !near_job_busy) begin
        table_inflight <= 1'b1;
      end else if (table_answer || restarted) begin
        table_inflight <= 1'b0;
      end
      if (table_answer && !near_rsp_error) begin
        vector_pending <= 1'b1;
      end else if (vector_write_done) begin
        vector_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (state != RELEASE) begin
      release_count <= '0;
    end else if (release_count != 2'(RELEASE_CYCLES - 1)) begin
      release_count <= release_count + 2'd1;
    end
  end

  // checks
  write_out_after_copy_in: assert property (@(posedge clk) disable iff (!rst_n)
    (state == WRITE_OUT) |-> ((&valid_a) && (&valid_b)));

  commit_after_write_out: assert property (@(posedge clk) disable iff (!rst_n)
    ((near_pick_table && !near_job_busy) || vector_write_valid) |-> (lines_quiet && (state == COMMIT)));

  idle_without_requests: assert property (@(posedge clk) disable iff (!rst_n)
    (state == IDLE) |-> (near_quiet && far_quiet && !far_job_busy && (init_busy || !near_job_busy)));

  buffer_read_in_write_out: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_req_valid && !buffer_req_write) |-> (state == WRITE_OUT));

  buffer_write_while_redirected: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_req_valid && buffer_req_write) |-> ((state == COPY_IN) || (state == WRITE_OUT) || (state == CANCEL)));

  buffer_write_beats_together: assert property (@(posedge clk) disable iff (!rst_n)
    (write_open && buffer_req_valid) |-> (buffer_req_write && buffer_req_last));

  near_answer_expected: assert property (@(posedge clk) disable iff (!rst_n)
    near_rsp_valid |-> ((near_rsp_id[ID_W-1] == ID_SWAP) && (near_inflight[near_rsp_id[4:0]] || table_inflight || (state == IDLE))));

  far_answer_expected: assert property (@(posedge clk) disable iff (!rst_n)
    (far_rsp_valid && far_rsp_ready) |-> ((far_rsp_tag[ID_W-1] == ID_SWAP) && far_inflight[far_rsp_tag[4:0]]));

  copy_in_beats_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(near_copy_beat && far_copy_beat));

  one_buffer_read: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(read_grant));

  near_request_held: assert property (@(posedge clk) disable iff (!rst_n)
    (near_req_valid && !near_req_ready) |=> (near_req_valid && $stable({near_req_write, near_req_addr, near_req_id, near_req_data, near_req_mask, near_req_last})));

  far_request_held: assert property (@(posedge clk) disable iff (!rst_n)
    (far_req_valid && !far_req_ready) |=> (far_req_valid && $stable({far_req_write, far_req_tag, far_req_line, far_req_data, far_req_last})));

  buffer_answer_held: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_rsp_valid && !buffer_rsp_ready) |=> (buffer_rsp_valid && $stable({buffer_rsp_entry, buffer_rsp_write, buffer_rsp_data, buffer_rsp_last})));

  pin_held: assert property (@(posedge clk) disable iff (!rst_n)
    (pin_valid && $past(pin_valid)) |-> ($stable(pin_index) && $stable(pin_way)));

  wake_on_unpark: assert property (@(posedge clk) disable iff (!rst_n)
    ($fell(swap_park_reads) || $fell(swap_park_writes) || $fell(swap_match_enable)) |-> swap_wake);

  restart_past_hold: assert property (@(posedge clk) disable iff (!rst_n)
    restarted |-> ((state_next != HOLD) && (state_next != COPY_IN)));

  kept_swap_parks_set: assert property (@(posedge clk) disable iff (!rst_n)
    swap_park_set |-> (swap_match_enable && swap_park_reads && swap_park_writes));

  // Every write-out line is acknowledged after its last mesh write before the
  // table write goes, whatever core resets came in between. The flags live in
  // the action blocks, so that synthesis never sees them, and no reset clears
  // them, because HBM and far memory keep what was acknowledged. They take
  // the record's clock, so that they see exactly the edges that it sees.
  typedef struct packed {
    logic        start;
    logic [31:0] near_acked;
    logic [31:0] far_acked;
    logic [31:0] near_written;
    logic [31:0] far_written;
  } write_out_inputs_t;

  let write_out_inputs = write_out_inputs_t'({
    enter_write_out,
    (near_line_answer && !near_rsp_error && (state == WRITE_OUT)) ? ((32'd1 << near_answer_line) & ~u_near_lines.pending) : 32'd0,
    (far_take && far_rsp_write && !far_rsp_error && (state == WRITE_OUT)) ? ((32'd1 << far_answer_line) & ~u_far_lines.pending) : 32'd0,
    (state == WRITE_OUT) ? near_mesh_mask : 32'd0,
    (state == WRITE_OUT) ? far_mesh_mask : 32'd0});

  function automatic logic [63:0] write_out_next(input logic [63:0] acked, input write_out_inputs_t in);
    if (in.start) begin
      return '0;
    end
    return (acked | {in.far_acked, in.near_acked}) & ~{in.far_written, in.near_written};
  endfunction

  logic [63:0] write_out_acked;

  write_out_acknowledged: assert property (@(posedge record_clk)
    (rst_n !== 1'b1) || !(near_pick_table && !near_job_busy) || (&write_out_acked))
      write_out_acked = write_out_next(write_out_acked, $sampled(write_out_inputs));
    else begin
      write_out_acked = write_out_next(write_out_acked, $sampled(write_out_inputs));
      $error("remap table write sent with write-out lines not acknowledged, near %h far %h",
             ~write_out_acked[31:0], ~write_out_acked[63:32]);
    end

endmodule
