module fmc_counters
  import fmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // read slot, the same index as the tag SRAMs
  input  logic               lookup_slot,
  input  logic               read_enable,
  input  logic [INDEX_W-1:0] read_index,

  // the read in flight, registered at E1
  input  logic               stage1_valid,
  input  logic [INDEX_W-1:0] stage1_index,

  // initialization walk
  input  logic               init_write,
  input  logic [INDEX_W-1:0] init_index,

  // tag word write that gives a way to another set, in its write slot
  input  logic               clear_valid,
  input  logic [INDEX_W-1:0] clear_index,
  input  logic [1:0]         clear_way,
  output logic               clear_pending,
  output logic               clear_started,

  // the compare, between E2 and E3
  input  logic               stage2_valid,
  input  logic [WAYS-1:0]    select_way,

  // tag hit, registered at E3
  input  logic               update_valid,
  input  logic [INDEX_W-1:0] update_index,
  input  logic [1:0]         update_way,
  input  logic [2:0]         update_segment,
  input  logic [2:0]         update_near_segment,
  input  logic               update_far,

  // candidate choice
  input  logic               swap_enable,
  input  logic [6:0]         swap_threshold,
  input  logic [23:0]        epoch_cycles,
  input  logic               swap_idle,
  output logic               candidate_valid
);

  // current epoch
  logic [23:0] epoch_count;
  logic [7:0]  epoch;
  logic        epoch_last;

  assign epoch_last = (epoch_cycles != '0) && (epoch_count + 24'd1 >= epoch_cycles);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      epoch <= '0;
    end else if (epoch_last) begin
      epoch_count <= '0;
      epoch <= epoch + 8'd1;
    end else if (epoch_cycles != '0) begin
      epoch_count <= epoch_count + 24'd1;
    end
  end

  // counter word of a way given to another set
  // The tag write slot can carry a write-back to another word, so the clear
  // waits for a write slot without one, and lookups that read the word
  // meanwhile take it as cleared. A write-back to the word itself ends the
  // wait, because its lookup read the word as cleared. A hit that read the
  // word before the tag write belongs to the old set and writes nothing back.
  // The read slot decided right after the tag write stays empty, so the
  // third write slot after it carries no write-back and the clear is bounded.
  logic [INDEX_W-1:0] clear_index_q;
  logic [1:0]         clear_way_q;
  logic               stale_stage2;
  logic               stale_result;
  logic               update_stale;
  logic               update_write;
  logic               update_same;
  logic               clear_write;
  logic               clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_stage2 <= 1'b0;
      stale_result <= 1'b0;
    end else begin
      stale_stage2 <= clear_valid && stage1_valid && (stage1_index == clear_index);
      stale_result <= stale_stage2;
    end
  end

  assign update_stale = stale_result && (update_way == clear_way_q);
  assign update_write = update_valid && !update_stale;
  assign update_same = (update_index == clear_index_q) && (update_way == clear_way_q);
  assign clear_write = clear_pending && !lookup_slot && !init_write && !update_write;
  assign clear_done = clear_write || (clear_pending && update_write && update_same);

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b0;
    else if (clear_valid)
      clear_pending <= 1'b1;
    else if (clear_done)
      clear_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_started <= 1'b0;
    else
      clear_started <= clear_valid;
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_index_q <= clear_index;
      clear_way_q <= clear_way;
    end
  end

  // counter SRAMs
  logic [WAYS-1:0]    update_this_way;
  logic [WAYS-1:0]    ram_enable;
  logic [WAYS-1:0]    ram_write;
  logic [INDEX_W-1:0] ram_address;
  logic [63:0]        ram_write_word;
  logic [63:0]        updated_word;
  logic [63:0]        read_word [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      update_this_way[w] = update_write && (update_way == 2'(w));
      ram_write[w] = init_write | update_this_way[w] | (clear_write && (clear_way_q == 2'(w)));
      ram_enable[w] = read_enable | ram_write[w];
    end
  end

  // the write slot carries the walk, a clear or a write-back, never two
  always_comb begin
    if (lookup_slot)
      ram_address = read_index;
    else if (init_write)
      ram_address = init_index;
    else if (clear_write)
      ram_address = clear_index_q;
    else
      ram_address = update_index;
  end

  always_comb begin
    if (init_write)
      ram_write_word = '0;
    else if (clear_write)
      ram_write_word = {epoch, 56'd0};
    else
      ram_write_word = updated_word;
  end

  fmc_tag_ram u_count_ram0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address),
    .write_data(ram_write_word),
    .read_data (read_word[0])
  );

  fmc_tag_ram u_count_ram1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address),
    .write_data(ram_write_word),
    .read_data (read_word[1])
  );

  fmc_tag_ram u_count_ram2 (
    .clk       (clk),
    .enable    (ram_enable[2]),
    .write     (ram_write[2]),
    .address   (ram_address),
    .write_data(ram_write_word),
    .read_data (read_word[2])
  );

  fmc_tag_ram u_count_ram3 (
    .clk       (clk),
    .enable    (ram_enable[3]),
    .write     (ram_write[3]),
    .address   (ram_address),
    .write_data(ram_write_word),
    .read_data (read_word[3])
  );

  // The previous lookup writes its word back one edge after this read, so a
  // write-back to the same word is forwarded into these registers.
  logic            words_clk;
  logic [63:0]     word_q [WAYS];
  logic [WAYS-1:0] forward;
  logic [WAYS-1:0] word_cleared;

  fmc_clock_gate u_words_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(test_enable),
    .gated_clk  (words_clk)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward[w] = update_this_way[w] && (update_index == stage1_index);
    end
  end

  always_ff @(posedge words_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (forward[w])
        word_q[w] <= updated_word;
      else
        word_q[w] <= read_word[w];
      word_cleared[w] <= !forward[w] && clear_pending && (clear_way_q == 2'(w)) && (clear_index_q == stage1_index);
    end
  end

  // The hit way's counts are registered at E3 with the epoch that decided their
  // ageing, and that epoch is the one written back.
  logic                  select_clk;
  logic [WAYS-1:0]       way_aged;
  logic [55:0]           selected_counts;
  logic                  selected_aged;
  logic                  selected_cleared;
  logic [55:0]           counts_q;
  logic                  aged_q;
  logic                  cleared_q;
  logic [7:0]            epoch_q;

  always_comb begin
    selected_counts = '0;
    selected_aged = 1'b0;
    selected_cleared = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_aged[w] = word_q[w][63:56] != epoch;
      selected_counts = selected_counts | ({56{select_way[w]}} & word_q[w][55:0]);
      selected_aged = selected_aged | (select_way[w] & way_aged[w]);
      selected_cleared = selected_cleared | (select_way[w] & word_cleared[w]);
    end
  end

  fmc_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(test_enable),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    counts_q <= selected_counts;
    aged_q <= selected_aged;
    cleared_q <= selected_cleared;
    epoch_q <= epoch;
  end

  // ageing and increment
  logic [7:0][6:0] aged_count;
  logic [6:0]      count_far;
  logic [6:0]      count_far_next;
  logic [6:0]      count_near;
  logic            candidate;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (cleared_q)
        aged_count[s] = '0;
      else if (aged_q)
        aged_count[s] = {1'b0, counts_q[7*s+1 +: 6]};
      else
        aged_count[s] = counts_q[7*s +: 7];
    end
  end

  assign count_far = aged_count[update_segment];
  assign count_far_next = (&count_far) ? count_far : count_far + 7'd1;
  assign count_near = aged_count[update_near_segment];

  always_comb begin
    updated_word[63:56] = epoch_q;
    for (int s = 0; s < 8; s++) begin
      if (update_segment == 3'(s))
        updated_word[7*s +: 7] = count_far_next;
      else
        updated_word[7*s +: 7] = aged_count[s];
    end
  end

  // candidate, one cycle after E3
  // A hit whose way is given to another set after its lookup read the tag
  // word names nothing, whether the tag write fell in the slot after the read
  // or falls in the slot of the write-back. The pin would otherwise hold the
  // new set's way for the old set.
  logic update_given_away;

  assign update_given_away = update_stale
                           | (clear_valid && (clear_index == update_index) && (clear_way == update_way));
  assign candidate = update_valid & ~update_given_away & update_far & swap_enable & swap_idle
                   & ({1'b0, count_far_next} >= {1'b0, count_near} + {1'b0, swap_threshold});

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= candidate;
  end

  // write-backs use write slots only
  assert property (@(posedge clk) disable iff (!rst_n) update_valid |-> !lookup_slot && !init_write);
  assert property (@(posedge clk) disable iff (!rst_n) read_enable |-> lookup_slot);

  // one clear at a time, given out in a write slot after the walk
  assert property (@(posedge clk) disable iff (!rst_n) clear_valid |-> !clear_pending && !lookup_slot && !init_write);

  // a stale hit is judged while its clear still waits
  assert property (@(posedge clk) disable iff (!rst_n) stale_result |-> clear_pending && !lookup_slot);

  // the clear is written by the third write slot after its tag write
  assert property (@(posedge clk) disable iff (!rst_n) $past(clear_valid, 7) |-> !clear_pending)
    else $error("counter word clear still pending six cycles after its tag write");

endmodule
