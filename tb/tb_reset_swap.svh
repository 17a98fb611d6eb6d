  // swaps of segment 0 (A) with a far segment (B) cut by a core reset

  typedef enum int {CUT_COPY_IN, CUT_WRITE_OUT, CUT_TABLE_OFFERED, CUT_TABLE_TAKEN, CUT_TABLE_ANSWERED} swap_cut_t;

  localparam int SWAP_STEP_LIMIT = 10000;

  // write-out writes are the only writes to either slot, since the mesh sends only reads there
  function automatic int write_out_taken(bit [21:0] set, int segment);
    return u_near.count_writes(near_slot_line(set, 0), near_slot_line(set, 31)) +
           u_far.count_writes(far_slot_line(set, segment, 0), far_slot_line(set, segment, 31));
  endfunction

  // lines of A and B whose slot under the table's vector holds other data than the image, each
  // named with the line whose data the slot holds
  function automatic int lost_lines(bit [21:0] set, int segment, output string which);
    int lost;
    lost = 0;
    which = "";
    for (int s = 0; s < 2; s++) begin
      int slot_segment;
      slot_segment = s == 0 ? 0 : segment;
      for (int l = 0; l < 32; l++) begin
        bit [29:0] line;
        bit far;
        bit [29:0] physical;
        bit [511:0] held;
        line = line_address(set, slot_segment, l);
        if (model.unknown.exists(line)) continue;
        fmc_address_map::place(line, model.vector(set), far, physical);
        held = far ? far_memory.read(physical) : near_memory.read(physical);
        if (held != model.current(line)) begin
          string source;
          source = "other data";
          for (int other = 0; other < 64; other++)
            if (held == model.current(line_address(set, other < 32 ? 0 : segment, other % 32)))
              source = $sformatf("%0d.%0d", other < 32 ? 0 : segment, other % 32);
          if (lost > 0) which = {which, ","};
          lost++;
          which = {which, $sformatf(" %0d.%0d has %s", slot_segment, l, source)};
        end
      end
    end
    return lost;
  endfunction

  // reads of B one at a time until the engine reads the near slot, so that few are parked
  task automatic name_swap(bit [21:0] set, int segment);
    int reads_before, accesses;
    fmc_request request;
    reads_before = u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31));
    accesses = 0;
    while (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) == reads_before) begin
      if (accesses == 64) begin
        fail($sformatf("no swap started on set %h after %0d reads of segment %0d", set, accesses, segment));
        return;
      end
      request = read(line_address(set, segment, accesses % 32));
      accesses++;
      for (int c = 0; c < 4 || !request.done; c++) begin
        if (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) != reads_before) break;
        @(posedge core_clk);
      end
    end
  endtask

  // One swap of set with its reset at the given point. Both segments are written first, so the
  // image holds their data from before the swap, and then only read. Every line must read that
  // data after the reset through whichever vector the table holds once the engine is idle.
  task automatic cut_swap(bit [21:0] set, int segment, swap_cut_t cut, int count = 0);
    fmc_request written[$];
    fmc_request reads[$];
    int writes_before, table_before, taken, acks, waited, lost, latency_min, latency_max;
    bit reached;
    bit [31:0] swaps_done;
    bit [23:0] vector;
    string what, which;

    for (int l = 0; l < 32; l++) void'(write(line_address(set, 0, l)));
    for (int l = 0; l < 32; l++) void'(write(line_address(set, segment, l)));
    drain();
    writes_before = write_out_taken(set, segment);
    table_before = model.table_word_writes;
    model.swap_sets[set] = 1'b1;

    // far answers slow enough to be held once copy-in has begun
    latency_min = u_far.latency_min;
    latency_max = u_far.latency_max;
    if (cut == CUT_COPY_IN) begin
      u_far.latency_min = 60;
      u_far.latency_max = 80;
    end
    name_swap(set, segment);

    waited = 0;
    reached = 1'b1;
    case (cut)
      CUT_COPY_IN: begin
        // Only far read answers are held, so that a far write which the block may send before it
        // answers the mesh write is still answered.
        u_far.hold_read_answers = 1'b1;
        written.push_back(write(line_address(set, 0, 5)));
        written.push_back(write(line_address(set, segment, 6)));
        foreach (written[i]) wait_done(written[i], 2000);
        u_apb.check(REG_STATUS, 32'h4, 32'h4);
        what = $sformatf("core reset in copy-in of set %h, segment %0d, after writes of lines 0.5 and %0d.6 were answered",
                         set, segment, segment);
      end
      CUT_WRITE_OUT: begin
        do begin
          @(negedge core_clk or negedge link_clk);
          waited++;
        end while (write_out_taken(set, segment) - writes_before < count && waited < 2 * SWAP_STEP_LIMIT);
        reached = write_out_taken(set, segment) - writes_before >= count;
        taken = write_out_taken(set, segment) - writes_before;
        what = $sformatf("core reset after write-out write %0d of set %h, segment %0d (%0d taken)", count, set, segment,
                         taken);
      end
      CUT_TABLE_OFFERED: begin
        // the reset falls before the edge that would take the beat
        do begin
          @(negedge core_clk);
          waited++;
          reached = near_req_valid === 1'b1 && near_req_write === 1'b1 && near_req_mask !== '1;
        end while (!reached && waited < SWAP_STEP_LIMIT);
        what = $sformatf("core reset with the remap table write of set %h, segment %0d, offered and not taken", set,
                         segment);
      end
      CUT_TABLE_TAKEN, CUT_TABLE_ANSWERED: begin
        do begin
          @(negedge core_clk);
          waited++;
        end while (model.table_word_writes == table_before && waited < SWAP_STEP_LIMIT);
        reached = model.table_word_writes != table_before;
        if (reached && cut == CUT_TABLE_ANSWERED) begin
          while (u_near.writes_unanswered(fmc_address_map::table_line(set), fmc_address_map::table_line(set)) != 0) @(negedge core_clk);
          cycles(2);
          @(negedge core_clk);
        end
        what = $sformatf("core reset once the remap table write of set %h, segment %0d, was taken", set, segment);
        if (cut == CUT_TABLE_ANSWERED)
          what = $sformatf("core reset two cycles after the answer to the remap table write of set %h, segment %0d", set,
                           segment);
      end
      default: ;
    endcase
    if (!reached) begin
      fail($sformatf("%s: the swap never reached that point", what));
      return;
    end

    acks = u_far.acks_sent;
    core_reset(10);
    u_far.hold_read_answers = 1'b0;
    u_far.latency_min = latency_min;
    u_far.latency_max = latency_max;
    wait_core_ready();
    wait_link_ack(acks);
    poll(REG_STATUS, 32'h2, 32'h2, 4000, "link up after the core reset");

    // every line of both segments, then the memories once the engine is idle
    foreach (written[i]) reads.push_back(read(written[i].address));
    for (int l = 0; l < 32; l++) begin
      reads.push_back(read(line_address(set, 0, l)));
      reads.push_back(read(line_address(set, segment, l)));
    end
    foreach (reads[i]) wait_done(reads[i]);
    poll(REG_STATUS, 32'h4, 0, SWAP_STEP_LIMIT, "swap engine idle after the core reset");
    drain();
    u_apb.read(REG_SWAPS_DONE, swaps_done);
    vector = model.vector(set);
    lost = lost_lines(set, segment, which);
    note($sformatf("%s: vector %h, SWAPS_DONE %0d, %0d of 64 lines lost", what,
                   vector, swaps_done, lost));
    if (vector != fmc_remap_code::identity_vector() && vector != swapped_vector(fmc_remap_code::identity_vector(), 0, segment))
      fail($sformatf("%s: the remap table holds vector %h, neither the old nor the swapped one", what, vector));
    if (lost > 0)
      fail($sformatf("%s: %0d of 64 lines hold other data at the slots that the remap table names (segment.line:%s)",
                     what, lost, which));
    model.swap_sets.delete(set);
  endtask

  // Eight swaps cut in write-out after write n, n stepped by about five over 1 to 40 with a
  // random offset per seed, then one each in copy-in, with the remap table write offered, once
  // it is taken and two cycles after its answer.
  task automatic swaps_cut_by_core_reset();
    bit [21:0] sets[$];
    u_apb.write(REG_CTRL, 1);
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_apb.write(REG_SWAP_THRESHOLD, 8);
    for (int k = 0; k < 12; k++) sets.push_back(22'h00C0A0 + 22'(9 * k));
    for (int k = 0; k < 8; k++) cut_swap(sets[k], 1 + k % 7, CUT_WRITE_OUT, 1 + 5 * k + $urandom_range(4));
    cut_swap(sets[8], 2, CUT_COPY_IN);
    cut_swap(sets[9], 5, CUT_TABLE_OFFERED);
    cut_swap(sets[10], 3, CUT_TABLE_TAKEN);
    cut_swap(sets[11], 6, CUT_TABLE_ANSWERED);
    model.check_memories(sets);
  endtask
