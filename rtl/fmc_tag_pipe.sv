module fmc_tag_pipe
  import fmc_pkg::*;
  import fmc_secded::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // slot phase: high in the cycles where a lookup may be presented
  output logic                   lookup_slot,

  // lookup, presented in a read-slot cycle, straight after E0
  input  logic                   lookup_valid,
  input  logic [LINE_W-1:0]      lookup_addr,
  input  logic [ENTRY_W-1:0]     lookup_entry,
  input  logic                   lookup_write,
  input  logic                   lookup_replay,

  // result, registered at E3
  output logic                   result_valid,
  output logic [LINE_W-1:0]      result_addr,
  output logic [ENTRY_W-1:0]     result_entry,
  output logic                   result_write,
  output logic                   result_replay,
  output logic                   result_hit,
  output logic                   result_unmapped,
  output logic [1:0]             result_way,
  output logic [2:0]             result_slot,
  output logic [NEAR_LINE_W-1:0] result_near_line,
  output logic [FAR_LINE_W-1:0]  result_far_line,

  // fill from a vector fetch
  input  logic                   fill_valid,
  input  logic [SET_W-1:0]       fill_set,
  input  logic [63:0]            fill_word,
  output logic                   fill_ready,
  output logic                   fill_done,
  output logic [SET_W-1:0]       fill_done_set,
  output logic                   fill_done_error,

  // swap engine: pin and vector update
  input  logic                   pin_valid,
  input  logic [INDEX_W-1:0]     pin_index,
  input  logic [1:0]             pin_way,
  input  logic                   vector_write_valid,
  input  logic [SET_W-1:0]       vector_write_set,
  input  logic [1:0]             vector_write_way,
  input  logic [23:0]            vector_write_vector,
  output logic                   vector_write_done,

  // swap candidate from the access counters, one cycle after E3
  input  logic                   swap_enable,
  input  logic [6:0]             swap_threshold,
  input  logic [23:0]            epoch_cycles,
  input  logic                   swap_idle,
  output logic                   candidate_valid,
  output logic [SET_W-1:0]       candidate_set,
  output logic [1:0]             candidate_way,
  output logic [2:0]             candidate_near_segment,
  output logic [2:0]             candidate_far_segment,
  output logic [2:0]             candidate_far_slot,
  output logic [23:0]            candidate_vector,

  // a counter word clear given out in the last write slot
  output logic                   clear_started,

  // status
  output logic                   init_done,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable
);

  // slot phase, a write slot first after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_slot <= 1'b0;
    else
      lookup_slot <= ~lookup_slot;
  end

  // initialization walk, one index of all eight SRAMs per write slot
  logic               init_write;
  logic [INDEX_W-1:0] init_index;

  assign init_write = ~init_done & ~lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_index <= init_index + 8'd1;
      init_done <= &init_index;
    end
  end

  // tag word writes
  // A fill or a vector update reads the set's four ways in one write slot and writes
  // one of them in the next. Done pulses once every lookup that read the old words
  // has returned its result, so any result after the pulse reflects the write.
  logic       lookup_read;
  logic       slot_free;
  logic       fill_accept;
  logic       vector_accept;
  logic       word_accept;
  logic [3:0] word_stage;
  logic       word_write;
  logic       write_is_vector_q;
  logic       fill_error_q;
  logic       count_clear_pending;

  assign lookup_read = lookup_slot & lookup_valid;

  // a word write waits until the counter word of the one before is cleared
  assign slot_free = ~lookup_slot & init_done & (word_stage == '0) & ~count_clear_pending;
  assign vector_accept = slot_free & vector_write_valid;
  assign fill_ready = slot_free & ~vector_write_valid;
  assign fill_accept = fill_valid & fill_ready;
  assign word_accept = vector_accept | fill_accept;
  assign word_write = word_stage[1] & ~fill_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stage <= '0;
      fill_done <= 1'b0;
      vector_write_done <= 1'b0;
    end else begin
      word_stage <= {word_stage[2:0], word_accept};
      fill_done <= word_stage[3] & ~write_is_vector_q;
      vector_write_done <= word_stage[3] & write_is_vector_q;
    end
  end

  // request capture and fill word check
  logic                   accept_clk;
  secded_result_t         fill_decoded;
  logic [SET_W-1:0]       write_set_q;
  logic [23:0]            write_vector_q;
  logic [1:0]             write_way_q;
  logic                   fill_corrected_q;

  assign fill_decoded = secded_decode(fill_word);

  fmc_clock_gate u_accept_gate (
    .clk        (clk),
    .enable     (word_accept),
    .test_enable(test_enable),
    .gated_clk  (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    write_is_vector_q <= vector_write_valid;
    write_way_q <= vector_write_way;
    if (vector_write_valid) begin
      write_set_q <= vector_write_set;
      write_vector_q <= vector_write_vector;
      fill_error_q <= 1'b0;
      fill_corrected_q <= 1'b0;
    end else begin
      write_set_q <= fill_set;
      write_vector_q <= fill_decoded.data[WORD_VECTOR_LSB +: 24];
      fill_error_q <= fill_decoded.uncorrectable
                    | ~fill_decoded.data[WORD_VALID]
                    | (fill_decoded.data[WORD_TAG_LSB +: GROUP_TAG_W] != fill_set[SET_W-1:INDEX_W]);
      fill_corrected_q <= fill_decoded.corrected;
    end
  end

  assign fill_done_set = write_set_q;
  assign fill_done_error = fill_error_q;

  // way registers at E2, loaded for a lookup or for the read before a write
  logic                   words_clk;
  logic                   stage1_valid;
  secded_result_t         decoded [WAYS];
  logic [63:0]            read_word [WAYS];
  logic [WAYS-1:0]        way_valid_q;
  logic [GROUP_TAG_W-1:0] way_tag_q [WAYS];
  logic [23:0]            way_vector_q [WAYS];
  logic                   read_corrected;
  logic                   read_uncorrectable;

  always_comb begin
    read_corrected = 1'b0;
    read_uncorrectable = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      decoded[w] = secded_decode(read_word[w]);
      read_corrected = read_corrected | decoded[w].corrected;
      read_uncorrectable = read_uncorrectable | decoded[w].uncorrectable;
    end
  end

  fmc_clock_gate u_words_gate (
    .clk        (clk),
    .enable     (stage1_valid | word_stage[0]),
    .test_enable(test_enable),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid_q[w] <= decoded[w].data[WORD_VALID] & ~decoded[w].uncorrectable;
      way_tag_q[w] <= decoded[w].data[WORD_TAG_LSB +: GROUP_TAG_W];
      way_vector_q[w] <= decoded[w].data[WORD_VECTOR_LSB +: 24];
    end
  end

  // check byte events
  // Lookup words are decoded in write-slot cycles and the fill word's outcome is
  // reported in the following read-slot cycle, so the two never share a pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= (stage1_valid & read_corrected) | (word_stage[0] & fill_corrected_q & ~fill_error_q);
      ecc_uncorrectable <= (stage1_valid & read_uncorrectable) | (word_stage[0] & fill_error_q);
    end
  end

  // way choice
  // The way that holds the tag always wins, so no index ever holds a tag twice. A
  // vector update otherwise takes its given way, and a fill an invalid way or the next
  // unpinned one in turn.
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] pinned;
  logic [1:0]      victim_pointer;
  logic [1:0]      victim;
  logic [1:0]      write_way;
  logic            by_turn;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = way_valid_q[w] && (way_tag_q[w] == write_set_q[SET_W-1:INDEX_W]);
      pinned[w] = pin_valid && (pin_index == write_set_q[INDEX_W-1:0]) && (pin_way == 2'(w));
      free[w] = ~way_valid_q[w] & ~pinned[w];
    end
  end

  assign victim = pinned[victim_pointer] ? victim_pointer + 2'd1 : victim_pointer;
  assign by_turn = (match == '0) && !write_is_vector_q && (free == '0);

  always_comb begin
    write_way = victim;
    if (match != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (match[w])
          write_way = 2'(w);
      end
    end else if (write_is_vector_q) begin
      write_way = write_way_q;
    end else if (free != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (free[w])
          write_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_pointer <= '0;
    else if (word_write && by_turn)
      victim_pointer <= write_way + 2'd1;
  end

  // tag SRAMs
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] tag_address;
  logic [WAYS-1:0]    tag_enable;
  logic [WAYS-1:0]    tag_write;
  logic [55:0]        write_data;
  logic [63:0]        write_word;

  always_comb begin
    if (init_write)
      write_index = init_index;
    else if (word_stage[1])
      write_index = write_set_q[INDEX_W-1:0];
    else if (vector_write_valid)
      write_index = vector_write_set[INDEX_W-1:0];
    else
      write_index = fill_set[INDEX_W-1:0];
  end

  assign tag_address = lookup_slot ? lookup_addr[15:8] : write_index;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_write[w] = init_write | (word_write && (write_way == 2'(w)));
      tag_enable[w] = lookup_read | word_accept | tag_write[w];
    end
  end

  // The check byte is taken in the cycle between the read and the write, which keeps
  // its XOR tree off the write slot. The walk writes all-zero words, whose check
  // byte is zero as well.
  logic [7:0] write_check_q;

  always_comb begin
    write_data = '0;
    write_data[WORD_VALID] = 1'b1;
    write_data[WORD_TAG_LSB +: GROUP_TAG_W] = write_set_q[SET_W-1:INDEX_W];
    write_data[WORD_VECTOR_LSB +: 24] = write_vector_q;
  end

  always_ff @(posedge clk) begin
    if (word_stage[0])
      write_check_q <= secded_check_byte(write_data);
  end

  assign write_word = word_stage[1] ? {write_check_q, write_data} : '0;

  fmc_tag_ram u_tag_ram0 (
    .clk       (clk),
    .enable    (tag_enable[0]),
    .write     (tag_write[0]),
    .address   (tag_address),
    .write_data(write_word),
    .read_data (read_word[0])
  );

  fmc_tag_ram u_tag_ram1 (
    .clk       (clk),
    .enable    (tag_enable[1]),
    .write     (tag_write[1]),
    .address   (tag_address),
    .write_data(write_word),
    .read_data (read_word[1])
  );

  fmc_tag_ram u_tag_ram2 (
    .clk       (clk),
    .enable    (tag_enable[2]),
    .write     (tag_write[2]),
    .address   (tag_address),
    .write_data(write_word),
    .read_data (read_word[2])
  );

  fmc_tag_ram u_tag_ram3 (
    .clk       (clk),
    .enable    (tag_enable[3]),
    .write     (tag_write[3]),
    .address   (tag_address),
    .write_data(write_word),
    .read_data (read_word[3])
  );

  // lookup at E1
  logic                  lookup_clk;
  logic [LINE_W-1:0]     stage1_addr;
  logic [ENTRY_W-1:0]    stage1_entry;
  logic                  stage1_write;
  logic                  stage1_replay;

  fmc_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_read),
    .test_enable(test_enable),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= lookup_read;
  end

  always_ff @(posedge lookup_clk) begin
    stage1_addr <= lookup_addr;
    stage1_entry <= lookup_entry;
    stage1_write <= lookup_write;
    stage1_replay <= lookup_replay;
  end

  // lookup at E2
  // The far line (7 * set + slot - 1) * 32 + line needs the slot, which is known only
  // after the compare. Its base 7 * set - 1 is taken here, with the upper part also
  // incremented, so that E2 to E3 adds the slot to three bits and selects the rest.
  logic                  stage2_clk;
  logic                  stage2_valid;
  logic [LINE_W-1:0]     stage2_addr;
  logic [ENTRY_W-1:0]    stage2_entry;
  logic                  stage2_write;
  logic                  stage2_replay;
  logic [SET_W-1:0]      stage1_set;
  logic [24:0]           far_base;
  logic [2:0]            stage2_base_low;
  logic [21:0]           stage2_base_high;
  logic [21:0]           stage2_base_high_next;

  assign stage1_set = stage1_addr[29:8];
  assign far_base = {stage1_set, 3'b000} - {3'b000, stage1_set} - 25'd1;

  fmc_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(test_enable),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_addr <= stage1_addr;
    stage2_entry <= stage1_entry;
    stage2_write <= stage1_write;
    stage2_replay <= stage1_replay;
    stage2_base_low <= far_base[2:0];
    stage2_base_high <= far_base[24:3];
    stage2_base_high_next <= far_base[24:3] + 22'd1;
  end

  // four-way compare and slot
  // Every way's slot is picked while the tags compare, and the hit, one-hot by the
  // fill rule, then selects among them.
  logic [WAYS-1:0]  way_hit;
  logic [2:0]       way_slot [WAYS];
  logic             unmapped;
  logic [1:0]       hit_way;
  logic [23:0]      hit_vector;
  logic [2:0]       hit_slot;
  logic [2:0]       near_segment;
  logic [3:0]       far_low;
  logic [21:0]      far_high;

  assign unmapped = &stage2_addr[29:22];

  always_comb begin
    hit_vector = '0;
    hit_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = way_valid_q[w] && (way_tag_q[w] == stage2_addr[29:16]);
      way_slot[w] = way_vector_q[w][3*stage2_addr[7:5] +: 3];
      hit_vector = hit_vector | ({24{way_hit[w]}} & way_vector_q[w]);
      hit_slot = hit_slot | ({3{way_hit[w]}} & way_slot[w]);
    end
  end

  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  always_comb begin
    near_segment = '0;
    for (int s = 7; s >= 0; s--) begin
      if (hit_vector[3*s +: 3] == 3'd0)
        near_segment = 3'(s);
    end
  end

  assign far_low = {1'b0, stage2_base_low} + {1'b0, hit_slot};
  assign far_high = far_low[3] ? stage2_base_high_next : stage2_base_high;

  // result at E3
  logic        result_clk;
  logic [23:0] result_vector;
  logic [2:0]  result_near_segment;

  fmc_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= stage2_valid;
  end

  always_ff @(posedge result_clk) begin
    result_addr <= stage2_addr;
    result_entry <= stage2_entry;
    result_write <= stage2_write;
    result_replay <= stage2_replay;
    result_hit <= (way_hit != '0) & ~unmapped;
    result_way <= hit_way;
    result_slot <= hit_slot;
    result_far_line <= {far_high, far_low[2:0], stage2_addr[4:0]};
    result_vector <= hit_vector;
    result_near_segment <= near_segment;
  end

  assign result_unmapped = &result_addr[29:22];
  assign result_near_line = {1'b0, result_addr[29:8], result_addr[4:0]};

  // access counters
  fmc_counters u_counters (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .lookup_slot        (lookup_slot),
    .read_enable        (lookup_read),
    .read_index         (lookup_addr[15:8]),
    .stage1_valid       (stage1_valid),
    .stage1_index       (stage1_addr[15:8]),
    .init_write         (init_write),
    .init_index         (init_index),
    .clear_valid        (word_write && (match == '0)),
    .clear_index        (write_set_q[INDEX_W-1:0]),
    .clear_way          (write_way),
    .clear_pending      (count_clear_pending),
    .clear_started      (clear_started),
    .stage2_valid       (stage2_valid),
    .select_way         (way_hit),
    .update_valid       (result_valid & result_hit),
    .update_index       (result_addr[15:8]),
    .update_way         (result_way),
    .update_segment     (result_addr[7:5]),
    .update_near_segment(result_near_segment),
    .update_far         (result_slot != 3'd0),
    .swap_enable        (swap_enable),
    .swap_threshold     (swap_threshold),
    .epoch_cycles       (epoch_cycles),
    .swap_idle          (swap_idle),
    .candidate_valid    (candidate_valid)
  );

  // candidate fields, held by the result registers for the cycle of the pulse
  assign candidate_set = result_addr[29:8];
  assign candidate_way = result_way;
  assign candidate_near_segment = result_near_segment;
  assign candidate_far_segment = result_addr[7:5];
  assign candidate_far_slot = result_slot;
  assign candidate_vector = result_vector;

  // interface rules
  assert property (@(posedge clk) disable iff (!rst_n) lookup_valid |-> lookup_slot && init_done);
  assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid && !fill_ready |=> fill_valid && $stable(fill_set) && $stable(fill_word));
  assert property (@(posedge clk) disable iff (!rst_n)
    vector_write_valid && !vector_write_done |=> vector_write_done || (vector_write_valid
      && $stable(vector_write_set) && $stable(vector_write_way) && $stable(vector_write_vector)));

  // no index holds one tag in two valid ways
  assert property (@(posedge clk) disable iff (!rst_n) stage2_valid |-> $onehot0(way_hit));
  assert property (@(posedge clk) disable iff (!rst_n) word_stage[1] |-> $onehot0(match));
  assert property (@(posedge clk) disable iff (!rst_n)
    word_write |-> (match & ~(4'b0001 << write_way)) == '0);

  // a vector update finds its set in no way but the one it names
  assert property (@(posedge clk) disable iff (!rst_n)
    word_stage[1] && write_is_vector_q |-> (match & ~(4'b0001 << write_way_q)) == '0);

  // a fill never takes the pinned way from another set
  assert property (@(posedge clk) disable iff (!rst_n)
    word_write && !write_is_vector_q |-> !pinned[write_way] || match[write_way]);

  // the swap's vector goes into the way that was pinned for it, which still
  // holds the set unless its word was lost to a check byte error or a reset
  assert property (@(posedge clk) disable iff (!rst_n)
    word_write && write_is_vector_q && way_valid_q[write_way_q] |-> match[write_way_q])
    else $error("swap vector for set %h, but its pinned way %0d holds another set", write_set_q, write_way_q);

endmodule
