  // Near hits to two cached sets at the full rate while a swap writes out, with near_req_ready low in
  // about 40% of cycles and a near round trip of 1 to 4 cycles. A swap near write may be granted only
  // where both its beats are taken before a tracker beat can be offered, so every near hit must still
  // reach the near port within 7 cycles less back-pressure.
  task automatic swap_writes_under_back_pressure(bit [21:0] first_set, int swaps_wanted, int segment, bit [21:0] hit_set,
                                                 int write_percent);
    bit [21:0] swap_sets[$];
    int accesses, table_writes, hits, worst, read_round_trip, write_round_trip, jitter;
    bit [31:0] swaps;
    read_round_trip = u_near.read_round_trip;
    write_round_trip = u_near.write_round_trip;
    jitter = u_near.jitter;
    u_apb.read(REG_SWAPS_DONE, swaps);
    for (int n = 0; n < swaps_wanted; n++) swap_sets.push_back(first_set + 22'(n * 257));
    for (int s = 0; s < 2; s++) void'(read(line_address(hit_set + 22'(s), 0, 31)));
    drain();
    worst = 0;
    hits = 0;
    foreach (swap_sets[n]) begin
      u_near.read_round_trip = 1;
      u_near.write_round_trip = 1;
      u_near.jitter = 3;
      heat(swap_sets[n], segment, 20, 80, accesses, 1'b1);
      wait_write_out(swap_sets[n], segment);
      table_writes = model.table_word_writes;
      u_near.ready_percent = 60;
      model.latency_window(1'b1);
      for (int k = 0; model.table_word_writes == table_writes && k < 20000; k++) begin
        if (u_mesh.queue.size() < 2) begin
          bit [29:0] address;
          address = line_address(hit_set + 22'($urandom_range(1)), 0, $urandom_range(31));
          if ($urandom_range(99) < write_percent) void'(write(address));
          else void'(read(address));
        end
        @(posedge core_clk);
      end
      u_near.ready_percent = 100;
      drain();
      model.latency_window(1'b0);
      hits += model.latency_count;
      if (model.latency_max > worst) worst = model.latency_max;
      if (model.table_word_writes == table_writes) fail($sformatf("swap of set %h not committed beside near back-pressure", swap_sets[n]));
      check_vector(swap_sets[n], swapped_vector(fmc_remap_code::identity_vector(), 0, segment));
    end
    u_near.read_round_trip = read_round_trip;
    u_near.write_round_trip = write_round_trip;
    u_near.jitter = jitter;
    note($sformatf("%0d near hits beside %0d swap write-outs with near back-pressure, the longest %0d cycles less back-pressure",
                   hits, swap_sets.size(), worst));
    if (hits < 100 * swap_sets.size()) fail($sformatf("only %0d near hits measured beside the swap write-outs", hits));
    if (worst > 7)
      fail($sformatf("a near hit beside a swap write-out took %0d cycles less near back-pressure, over the bound of 7", worst));
    poll(REG_SWAPS_DONE, '1, swaps + swap_sets.size(), 4000, "swaps beside near back-pressure");
    model.check_memories(swap_sets);
  endtask
