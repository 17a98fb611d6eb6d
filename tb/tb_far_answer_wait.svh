  // Held answers of both memories are released so that the HBM controller answers the swap engine's
  // copy-in reads back to back while far answers stream in at the link rate. The lane FIFOs can absorb
  // only a short stall of the far answers, and a lane entry dropped there shows at the ports as a link
  // flush that nothing caused, or as wrong read data.
  task automatic settle_held_answers(output int near_held, output int far_held);
    int stable, waited;
    stable = 0;
    waited = 0;
    near_held = -1;
    far_held = -1;
    while (stable < 60 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      if (u_near.answers_waiting(1'b1) == near_held && u_far.answers_waiting() == far_held) stable++;
      else stable = 0;
      near_held = u_near.answers_waiting(1'b1);
      far_held = u_far.answers_waiting();
    end
  endtask

  task automatic far_answers_beside_near_burst(bit [21:0] set, int segment, bit [21:0] hit_sets, int delays[$]);
    fmc_request hits[$];
    bit [31:0] swaps;
    int accesses, near_held, far_held, waited;
    longint near_started, far_started;
    u_apb.read(REG_SWAPS_DONE, swaps);
    u_far.flush_fails = 1'b1;

    // copy-in answers are not due before the hold
    u_far.latency_min = 60;
    u_far.latency_max = 60;
    heat(set, segment, 20, 80, accesses, 1'b1);
    u_near.hold_answers = 1'b1;
    u_far.hold_answers = 1'b1;

    foreach (delays[r]) begin
      for (int k = 0; k < TRACKER_ENTRIES; k++)
        hits.push_back(read(line_address(hit_sets + 22'(k), 1 + (k + r) % 7, (3 * r + k) % 32)));
      settle_held_answers(near_held, far_held);
      note($sformatf("near burst round %0d: %0d copy-in answers held at the near side, %0d answers at the far side, near answers %0d cycles after the first far answer",
                     r, near_held, far_held, delays[r]));
      if (near_held < 7) fail($sformatf("near burst round %0d: only %0d copy-in reads of set %h held, where the case needs 7",
                                        r, near_held, set));
      if (far_held < TRACKER_ENTRIES) fail($sformatf("near burst round %0d: only %0d far answers held", r, far_held));

      // far answers back to back, then the copy-in answers back to back behind the first of them
      far_started = u_far.answers_started;
      u_far.hold_answers = 1'b0;
      waited = 0;
      while (u_far.answers_started == far_started && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(delays[r]);
      near_started = u_near.answers_started;
      u_near.hold_answers = 1'b0;
      waited = 0;
      while ((u_near.answers_started < near_started + near_held || u_far.answers_started < far_started + far_held) &&
             waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      u_near.hold_answers = 1'b1;
      u_far.hold_answers = 1'b1;
      foreach (hits[i]) wait_done(hits[i], 2000);
    end

    u_near.hold_answers = 1'b0;
    u_far.hold_answers = 1'b0;
    u_far.latency_min = 5;
    u_far.latency_max = 5;
    poll(REG_SWAPS_DONE, '1, swaps + 1, 8000, "swap beside far answers and a near burst");
    drain();
    u_far.flush_fails = 1'b0;
    check_vector(set, swapped_vector(fmc_remap_code::identity_vector(), 0, segment));
  endtask

  // A far read among near-hit reads at the full rate must be answered in a bounded time. Alone on an
  // idle block it takes base cycles. Among the reads its hit may arrive two cycles later (E7 against E5),
  // each of the three lane entries of its answer may wait four cycles for the response register (Far
  // port implementation, FIFO depths), and the egress may serve the two beats of every other entry
  // first (Boaster-FMC specification, Line buffer read ports). Every near read must be answered within
  // four entry lifetimes, as in the workload.
  task automatic far_read_among_near_reads(bit [21:0] first_set, int count);
    fmc_request reads[$];
    fmc_request alone, far_read;
    int base, bound, far_wait, near_wait, near_bound;
    longint first, last;
    u_near.read_round_trip = STATED_ROUND_TRIP;
    u_near.write_round_trip = STATED_ROUND_TRIP;
    u_near.jitter = 0;
    u_near.ready_percent = 100;
    u_mesh.response_ready_percent = 100;
    u_far.latency_min = 20;
    u_far.latency_max = 20;
    for (int s = 0; s < 4; s++) void'(read(line_address(first_set + 22'(s), 0, 31)));
    drain();

    alone = read(line_address(first_set, 5, 0));
    wait_done(alone);
    drain();
    base = int'(alone.done_cycle - alone.first_beat_cycle);
    bound = base + 2 + 3 * 4 + 2 * TRACKER_ENTRIES;

    u_far.flush_fails = 1'b1;
    for (int k = 0; k < count; k++) begin
      if (k == 40) far_read = read(line_address(first_set + 22'(1), 5, 1));
      reads.push_back(read(line_address(first_set + 22'(k % 4), 0, (k / 4) % 32)));
    end
    drain();
    u_far.flush_fails = 1'b0;

    first = reads[0].first_beat_cycle;
    last = reads[count - 1].first_beat_cycle;
    near_bound = 4 * (12 + STATED_ROUND_TRIP);
    near_wait = 0;
    foreach (reads[i]) if (reads[i].done_cycle - reads[i].first_beat_cycle > near_wait)
      near_wait = int'(reads[i].done_cycle - reads[i].first_beat_cycle);
    if (!far_read.done) begin
      fail($sformatf("far read of line %h among near-hit reads never answered", far_read.address));
      return;
    end
    far_wait = int'(far_read.done_cycle - far_read.first_beat_cycle);
    note($sformatf("far read among %0d near-hit reads (%0d per 1000 cycles): answered after %0d cycles, alone %0d, bound %0d; near reads at most %0d",
                   count, int'(longint'(count - 1) * 1000 / (last - first)), far_wait, base, bound, near_wait));
    if (far_wait > bound)
      fail($sformatf("far read of line %h among near-hit reads answered %0d cycles after its first beat, over the bound of %0d",
                     far_read.address, far_wait, bound));
    if (near_wait > near_bound)
      fail($sformatf("a near-hit read beside a far read waited %0d cycles for its answer, over %0d", near_wait, near_bound));
  endtask
