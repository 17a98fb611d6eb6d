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
      update_this_way[w] = update_valid && (update_way == 2'(w));
      ram_write[w] = init_write | update_this_way[w];
      ram_enable[w] = read_enable | ram_write[w];
    end
  end

  // the write slot carries either the walk or a write-back, never both
  assign ram_address = lookup_slot ? read_index : (init_write ? init_index : update_index);
  assign ram_write_word = init_write ? '0 : updated_word;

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
  logic        words_clk;
  logic [63:0] word_q [WAYS];

  fmc_clock_gate u_words_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(test_enable),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (update_this_way[w] && (update_index == stage1_index))
        word_q[w] <= updated_word;
      else
        word_q[w] <= read_word[w];
    end
  end

  // The hit way's counts are registered at E3 with the epoch that decided their
  // ageing, and that epoch is the one written back.
  logic                  select_clk;
  logic [WAYS-1:0]       way_aged;
  logic [55:0]           selected_counts;
  logic                  selected_aged;
  logic [55:0]           counts_q;
  logic                  aged_q;
  logic [7:0]            epoch_q;

  always_comb begin
    selected_counts = '0;
    selected_aged = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_aged[w] = word_q[w][63:56] != epoch;
      selected_counts = selected_counts | ({56{select_way[w]}} & word_q[w][55:0]);
      selected_aged = selected_aged | (select_way[w] & way_aged[w]);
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
      if (aged_q)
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
  assign candidate = update_valid & update_far & swap_enable & swap_idle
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

endmodule
