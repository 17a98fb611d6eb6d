`timescale 1ns/1ps

// The corner runs, bound into the bench top beside the corner probe. Tasks
// and agents of the top are called by name, its variables through
// tb_boaster_fmc.
module corner_runs (
  input logic core_clk
);
  import fmc_tb_pkg::*;

  // far hits while every clock of the PHY is held for a few periods at a time, so that the transmit
  // FIFO's room flags show no room while hits wait and as slots are decided (the far corner of the
  // admission rule); the hit-bound assertions judge each hit, and the probe times every far hit
  localparam bit [21:0] FAR_ROOM_SETS = 22'h00F300;
  localparam int FAR_ROOM_SET_COUNT = 16;
  int far_room_line = 0;

  function automatic bit [29:0] far_room_address(bit near);
    int segment;
    segment = near ? 0 : 1 + (far_room_line / (32 * FAR_ROOM_SET_COUNT)) % 7;
    far_room_address = line_address(FAR_ROOM_SETS + 22'(far_room_line % FAR_ROOM_SET_COUNT), segment,
                                     (far_room_line / FAR_ROOM_SET_COUNT) % 32);
    far_room_line++;
  endfunction

  // Far work one over the limit. With the PHY held, two far writes leave six entries in the transmit
  // FIFO, so the far write behind them waits for room for three. Four far reads and a far read hit
  // follow at the full rate, and the hit's slot is decided with far work 7 (the write and two reads
  // owed, two reads undecided) and the flags short in c-2 and c-1. Reads make up the rest of the work,
  // because a second write offered while the first one's last entries are written finds the flags
  // short, and those cycles are counted out of the bound although the port moves.
  // The write's data entry finds room in the cycle after its header only when the read pointer is seen
  // to move in two cycles running, which depends on the PHY's phase against the core clock. One try is
  // made at each seventeenth of the PHY period, counted from its rising edges at 0.5 ns past each ns,
  // which the holds keep.
  localparam int FAR_LIMIT_PHASES = 17;
  localparam int FAR_LIMIT_HOLD = 48;
  localparam int FAR_LIMIT_REACHED = 4;

  function automatic int far_phase();
    real offset;
    offset = $realtime - 0.5;
    offset = offset - $floor(offset);
    return $rtoi(offset * FAR_LIMIT_PHASES);
  endfunction

  task automatic far_limit_try(int phase);
    fmc_request requests[$];
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (far_phase() != phase && waited < 200);
    if (waited >= 200) fail($sformatf("no core edge at phase %0d of the PHY clock in 200 cycles", phase));

    // FIFO filled while the PHY is held
    u_phy.hold_clocks(FAR_LIMIT_HOLD);
    requests.push_back(write(far_room_address(1'b0)));
    requests.push_back(write(far_room_address(1'b0)));
    wait_accepted(requests[1]);
    cycles(12);

    // the write, the reads and the hit in consecutive read slots
    requests.push_back(write(far_room_address(1'b0)));
    repeat (5) requests.push_back(read(far_room_address(1'b0)));
    foreach (requests[i]) wait_done(requests[i]);
    drain();
    cycles(40);
  endtask

  task automatic far_room_phase(string name, int count, int near_percent, int write_percent, int hold_max, int gap_max);
    int holds, held_periods;
    bit stream_done;
    holds = 0;
    held_periods = 0;
    stream_done = 1'b0;
    fork
      // far requests on lines of their own, some near hits among them
      begin
        for (int k = 0; k < count; k++) begin
          bit [29:0] address;
          while (u_mesh.queue.size() >= 2) @(posedge core_clk);
          address = far_room_address($urandom_range(99) < near_percent);
          if ($urandom_range(99) < write_percent) void'(write(address));
          else void'(read(address));
          @(posedge core_clk);
        end
        stream_done = 1'b1;
      end

      // the PHY's clocks held for one to hold_max periods, up to gap_max core cycles apart
      begin
        while (!stream_done) begin
          int periods;
          cycles($urandom_range(gap_max));
          periods = $urandom_range(hold_max, 1);
          u_phy.hold_clocks(periods);
          holds++;
          held_periods += periods;
          #(periods * 1.0 + 1.0);
        end
      end
    join
    drain();
    note($sformatf("%s: PHY clocks held %0d times for %0d periods in all", name, holds, held_periods));
  endtask

  task automatic far_limit_tries();
    int reached;
    reached = 0;
    for (int phase = 0; phase < FAR_LIMIT_PHASES; phase++) begin
      int earlier;
      earlier = u_probe.over_limit_late;
      far_limit_try(phase);
      if (u_probe.over_limit_late > earlier) reached++;
    end
    note($sformatf("far work one over the limit: %0d of %0d tries with a far hit that a limit of 7 lets in late",
                   reached, FAR_LIMIT_PHASES));
    if (reached < FAR_LIMIT_REACHED)
      fail($sformatf("only %0d tries reached far work one over the limit with a far hit that would be late, %0d needed",
                     reached, FAR_LIMIT_REACHED));
  endtask

  task automatic run_far_room();
    bit [21:0] none[$];
    u_apb.write(tb_boaster_fmc.REG_CTRL, 0);
    u_far.latency_min = 2;
    u_far.latency_max = 12;
    warm_sets(FAR_ROOM_SETS, FAR_ROOM_SET_COUNT, 1);
    u_probe.far_clear();
    u_probe.far_count_on = 1'b1;
    far_limit_tries();
    far_room_phase("mixed far hits", 3000, 20, 50, 8, 40);
    far_room_phase("far hits, mostly writes", 3000, 0, 70, 3, 30);
    u_probe.far_count_on = 1'b0;
    u_probe.far_report("far hits with the PHY clocks held");
    if (u_probe.far_hits_short_both == 0) fail("no far hit was admitted with the room flags short in both cycles before E0");
    if (u_probe.far_hits_short_both_at_limit == 0)
      fail("no far hit was admitted with the room flags short before E0 and far work 5 or 6 at the decision");
    if (u_probe.flags_short_far_waiting == 0) fail("the room flags were never short with a far hit waiting");
    if (u_probe.far_hits_late != 0) fail($sformatf("%0d far hits reached the transmit FIFO after E7 plus back-pressure",
                                                   u_probe.far_hits_late));
    model.check_memories(none);
  endtask

  // a swap cancelled while requests wait behind parked reads, by a link reset and then by a far error
  // answer in copy-in; the parked reads replay once the cancel ends and the requests behind them follow
  task automatic run_cancel_waiter();
    bit [21:0] sets[2];
    bit [21:0] checked[$];
    fmc_request chain[$];
    int accesses, acks, waiters;

    sets = '{22'h00F4C5, 22'h00F5D6};
    u_apb.write(tb_boaster_fmc.REG_EPOCH_CYCLES, 0);
    u_far.latency_min = 150;
    u_far.latency_max = 200;
    tb_boaster_fmc.background_on = 1'b1;
    warm_sets(tb_boaster_fmc.BACKGROUND_SETS, tb_boaster_fmc.BACKGROUND_COUNT);
    for (int round = 0; round < 2; round++) begin
      u_apb.write(tb_boaster_fmc.REG_CTRL, 1);
      heat(sets[round], 3, 20, 80, accesses, 1'b1);
      u_far.hold_answers = 1'b1;
      u_apb.write(tb_boaster_fmc.REG_CTRL, 0);

      // reads of A and B park in copy-in; a write and a read of the first line, and a write of the
      // second, wait behind them for their lines
      chain.delete();
      chain.push_back(read(line_address(sets[round], 0, 7)));
      chain.push_back(write(line_address(sets[round], 0, 7)));
      chain.push_back(read(line_address(sets[round], 0, 7)));
      chain.push_back(read(line_address(sets[round], 3, 9)));
      chain.push_back(write(line_address(sets[round], 3, 9)));
      wait_accepted(chain[chain.size() - 1]);
      cycles(20);
      waiters = u_probe.cancels_with_waiter;
      if (round == 0) begin
        acks = u_far.acks_sent;
        link_reset(6);
        u_far.hold_answers = 1'b0;
        wait_link_ack(acks);
      end else begin
        u_far.arm_error(1'b0, far_slot_line(sets[round], 3, 0), far_slot_line(sets[round], 3, 31));
        u_far.hold_answers = 1'b0;
      end
      poll(tb_boaster_fmc.REG_SWAPS_CANCELLED, '1, round + 1, 6000, round == 0 ? "swap cancelled by a link reset with waiters" :
                                                                 "swap cancelled by a far error answer with waiters");
      poll(tb_boaster_fmc.REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel");
      if (u_probe.cancels_with_waiter == waiters) fail("no request waited behind a parked one when the swap was cancelled");
      foreach (chain[i]) wait_done(chain[i]);
      check_vector(sets[round], fmc_remap_code::identity_vector());
      cycles(50);
      drain();
      model.swap_sets.delete(sets[round]);
      void'(read(line_address(sets[round], 0, 7)));
      void'(read(line_address(sets[round], 3, 9)));
      drain();
      checked.push_back(sets[round]);
    end
    tb_boaster_fmc.background_on = 1'b0;
    u_apb.check(tb_boaster_fmc.REG_SWAPS_DONE, 0);
    note($sformatf("%0d swaps cancelled, %0d of them with a request behind a parked one", u_probe.cancels,
                   u_probe.cancels_with_waiter));
    model.check_memories(checked);
  endtask

  // read slots of a swap beside full-rate near-hit reads and beside writes, every fourth request of the
  // stream to the swapped set until copy-in, against the cost that the specification derives: one slot
  // shut by the guard for each swap near write beside reads (32 lines and the table word) and for each
  // swap near request beside writes (65), once per wait, and at most 65 slots in all
  task automatic run_swap_cost();
    u_apb.write(tb_boaster_fmc.REG_EPOCH_CYCLES, 0);
    u_far.latency_min = 10;
    u_far.latency_max = 30;
    warm_sets(tb_boaster_fmc.WORKLOAD_SETS, tb_boaster_fmc.WORKLOAD_COUNT);
    for (int k = 0; k < 2; k++) begin
      string name;
      int guard_limit, shut, lost;
      name = k == 0 ? "swap beside full-rate reads" : "swap beside full-rate writes";
      guard_limit = k == 0 ? 33 : 65;
      swap_beside_traffic(k == 0 ? 22'h00F6E7 : 22'h00F7F8, k == 0 ? 4 : 6, k == 0 ? 0 : 100, name, 1'b1);
      shut = u_probe.slots_nudged() + u_probe.slots_nudged_again();
      lost = u_probe.slots_lost();
      note($sformatf("%s: %0d read slots shut by the swap guard, %0d of them a second time within one wait, %0d lost in all",
                     name, shut, u_probe.slots_nudged_again(), lost));
      if (u_probe.slots_nudged_again() != 0)
        fail($sformatf("%s: the swap guard shut %0d read slots a second time within one wait", name,
                       u_probe.slots_nudged_again()));
      if (shut > guard_limit)
        fail($sformatf("%s: the swap guard shut %0d read slots, where the specification derives at most %0d", name, shut,
                       guard_limit));
      if (lost > 65) fail($sformatf("%s: %0d read slots lost, where the specification derives at most 65", name, lost));
    end
  endtask

  // read slots from copy-in to the table write, by what took or shut each; +slot_trace prints every cycle
  task automatic slot_account_start(bit [21:0] set);
    u_probe.slot_clear();
    u_probe.watch_set = set;
    u_probe.slot_count_on = 1'b1;
    u_probe.trace_on = $test$plusargs("slot_trace");
  endtask

  task automatic slot_account_stop(string name);
    if (!u_probe.slot_count_on) return;
    u_probe.slot_count_on = 1'b0;
    u_probe.trace_on = 1'b0;
    u_probe.slot_report(name);
  endtask

  // every tag hit of the run by the strict count
  task automatic strict_check();
    u_probe.strict_report();
    if (u_probe.strict_late() != 0)
      fail($sformatf("%0d tag hits over the bound of 7 by the strict count", u_probe.strict_late()));
    if (u_probe.hits_owed() != 0) fail($sformatf("%0d tag hits still owed by the strict count", u_probe.hits_owed()));
  endtask

  class corner_addition extends fmc_bench_addition;
    function bit has_run(string name);
      return name inside {"far_room", "cancel_waiter", "swap_cost"};
    endfunction

    task run(string name);
      case (name)
        "far_room": run_far_room();
        "cancel_waiter": run_cancel_waiter();
        "swap_cost": run_swap_cost();
      endcase
    endtask

    task swap_window_open(bit [21:0] set);
      slot_account_start(set);
    endtask

    task swap_window_close(string name);
      slot_account_stop(name);
    endtask

    task run_end();
      strict_check();
    endtask
  endclass

  initial begin
    corner_addition addition;
    addition = new();
    bench_addition = addition;
  end

endmodule
