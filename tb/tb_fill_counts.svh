  // Four sets of one index count 20 accesses each on a far segment, under a threshold that names
  // nothing. A fifth set of the index then takes a way from one of them, and its own counts start
  // from zero, so at a threshold of 10 its tenth access to that segment names the swap.
  task automatic counts_after_refill(bit [21:0] first_set, int segment);
    bit [21:0] new_set;
    bit [31:0] swaps;
    int near_reads[4];
    int near_before, named;
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_apb.write(REG_SWAP_THRESHOLD, 127);
    u_apb.write(REG_CTRL, 1);
    u_apb.read(REG_SWAPS_DONE, swaps);

    // four ways counting 20 on the segment
    for (int w = 0; w < 4; w++) begin
      bit [21:0] set;
      set = first_set + 22'(w * 256);
      near_reads[w] = u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31));
      for (int k = 0; k < 20; k++) void'(read(line_address(set, segment, k)));
      drain();
    end
    cycles(100);
    for (int w = 0; w < 4; w++) begin
      bit [21:0] set;
      set = first_set + 22'(w * 256);
      if (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) != near_reads[w])
        fail($sformatf("set %h swapped at a threshold of 127 after 20 accesses", set));
    end
    u_apb.check(REG_SWAPS_DONE, swaps);

    // the fifth set, one access at a time
    u_apb.write(REG_SWAP_THRESHOLD, 10);
    new_set = first_set + 22'(4 * 256);
    model.swap_sets[new_set] = 1'b1;
    near_before = u_near.count_reads(near_slot_line(new_set, 0), near_slot_line(new_set, 31));
    named = 0;
    for (int k = 1; k <= 20 && named == 0; k++) begin
      fmc_request request;
      request = read(line_address(new_set, segment, k));
      wait_accepted(request);
      for (int c = 0; c < 200; c++) begin
        @(posedge core_clk);
        if (u_near.count_reads(near_slot_line(new_set, 0), near_slot_line(new_set, 31)) != near_before) begin
          named = k;
          break;
        end
      end
    end
    note($sformatf("set %h, filled into a way of index %h after four sets counted 20 each: swap copy-in began after access %0d",
                   new_set, new_set[7:0], named));
    if (named != 10)
      fail($sformatf("set %h filled over a way with counts: swap named after %0d accesses to segment %0d, expected 10 (threshold 10, counts from 0)",
                     new_set, named, segment));
    if (named > 0) begin
      poll(REG_SWAPS_DONE, '1, swaps + 1, 8000, "swap of the set filled over a way with counts");
      drain();
      check_vector(new_set, swapped_vector(fmc_remap_code::identity_vector(), 0, segment));
    end
    u_apb.write(REG_SWAP_THRESHOLD, 32'h10);
  endtask
