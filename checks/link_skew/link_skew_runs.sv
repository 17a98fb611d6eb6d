`timescale 1ns/1ps

// Link resets while far answers stream in on all four lanes. In each, one lane
// FIFO's read pointer takes the reset one core edge before its write pointer
// synchronizer and the other lanes. Simulation resets every flop on one edge,
// so just after that edge the late flops get the values that they would have
// taken without the reset, and the next edge resets them. The reference model
// checks every mesh read's data.
module link_skew_runs (
  input logic core_clk
);
  import fmc_tb_pkg::*;

  localparam bit [21:0] SKEW_SETS = 22'h00C300;
  localparam int SKEW_SET_COUNT = 12;
  localparam int SKEW_ROUNDS = 48;
  localparam int SKEW_READS = 8;

  `define LINK_SKEW_LANE(k) tb_boaster_fmc.dut.u_far_port.u_rx_lane``k
  `define LINK_SKEW_FIFO(k) `LINK_SKEW_LANE(k).u_fifo

  // a lane FIFO's core side just before a core edge
  typedef struct {
    bit         reset_low;
    logic [3:0] read_binary;
    logic [3:0] write_gray;
    logic [3:0] stage1;
    logic [3:0] stage2;
    logic       pop;
    logic [3:0] level;
  } lane_view_t;

  `define LINK_SKEW_VIEW(k) '{!`LINK_SKEW_FIFO(k).read_rst_n, `LINK_SKEW_FIFO(k).read_binary, \
    `LINK_SKEW_FIFO(k).write_gray, `LINK_SKEW_FIFO(k).u_write_gray_sync.stage1, \
    `LINK_SKEW_FIFO(k).u_write_gray_sync.stage2, `LINK_SKEW_FIFO(k).read_enable, `LINK_SKEW_FIFO(k).read_level}

  function automatic lane_view_t lane_view(int lane);
    case (lane)
      0: return `LINK_SKEW_VIEW(0);
      1: return `LINK_SKEW_VIEW(1);
      2: return `LINK_SKEW_VIEW(2);
      default: return `LINK_SKEW_VIEW(3);
    endcase
  endfunction

  function automatic logic [3:0] to_gray(logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Force takes static values only, so each step goes through these.
  logic [3:0] step_stage1;
  logic [3:0] step_stage2;
  logic [3:0] step_binary;
  logic [3:0] step_gray;

  // the synchronizer's step, which the reset took one edge early
  `define LINK_SKEW_SYNC_STEP(k) begin \
    force `LINK_SKEW_FIFO(k).u_write_gray_sync.stage1 = step_stage1; \
    force `LINK_SKEW_FIFO(k).u_write_gray_sync.stage2 = step_stage2; \
    release `LINK_SKEW_FIFO(k).u_write_gray_sync.stage1; \
    release `LINK_SKEW_FIFO(k).u_write_gray_sync.stage2; \
  end

  // the read pointer's step as well, for a lane that takes the reset late
  `define LINK_SKEW_POINTER_STEP(k) begin \
    force `LINK_SKEW_FIFO(k).read_binary = step_binary; \
    force `LINK_SKEW_FIFO(k).read_gray = step_gray; \
    release `LINK_SKEW_FIFO(k).read_binary; \
    release `LINK_SKEW_FIFO(k).read_gray; \
  end

  task automatic sync_step(int lane, lane_view_t view);
    step_stage1 = view.write_gray;
    step_stage2 = view.stage1;
    case (lane)
      0: `LINK_SKEW_SYNC_STEP(0)
      1: `LINK_SKEW_SYNC_STEP(1)
      2: `LINK_SKEW_SYNC_STEP(2)
      default: `LINK_SKEW_SYNC_STEP(3)
    endcase
  endtask

  task automatic pointer_step(int lane, lane_view_t view);
    step_binary = view.read_binary + 4'(view.pop);
    step_gray = to_gray(step_binary);
    case (lane)
      0: `LINK_SKEW_POINTER_STEP(0)
      1: `LINK_SKEW_POINTER_STEP(1)
      2: `LINK_SKEW_POINTER_STEP(2)
      default: `LINK_SKEW_POINTER_STEP(3)
    endcase
  endtask

  // Flops that sample a reset falling with the pins can resolve high once more
  // when the pin falls close to a core edge. Each one that fell on the first
  // edge is put back, and it falls on the next. A flop that the pin clears
  // directly is left as it is.
  `define LINK_SKEW_LATE(flop) begin \
    if (was_high[index] && flop == 1'b0) begin \
      force flop = 1'b1; \
      release flop; \
      late_flops++; \
    end \
    index++; \
  end

  bit was_high[6];
  int late_flops = 0;

  function automatic void sample_samplers();
    was_high[0] = tb_boaster_fmc.dut.u_far_port.u_core_link_reset_sync.stage2_n;
    was_high[1] = tb_boaster_fmc.dut.u_far_port.u_tx_up_sync.stage1;
    was_high[2] = `LINK_SKEW_LANE(0).u_lane_up_sync.stage1;
    was_high[3] = `LINK_SKEW_LANE(1).u_lane_up_sync.stage1;
    was_high[4] = `LINK_SKEW_LANE(2).u_lane_up_sync.stage1;
    was_high[5] = `LINK_SKEW_LANE(3).u_lane_up_sync.stage1;
  endfunction

  // mode 1: the link reset synchronizer alone; mode 2: every core sampler
  task automatic samplers_late(int mode);
    int index;
    index = 0;
    `LINK_SKEW_LATE(tb_boaster_fmc.dut.u_far_port.u_core_link_reset_sync.stage2_n)
    if (mode == 2) begin
      `LINK_SKEW_LATE(tb_boaster_fmc.dut.u_far_port.u_tx_up_sync.stage1)
      `LINK_SKEW_LATE(`LINK_SKEW_LANE(0).u_lane_up_sync.stage1)
      `LINK_SKEW_LATE(`LINK_SKEW_LANE(1).u_lane_up_sync.stage1)
      `LINK_SKEW_LATE(`LINK_SKEW_LANE(2).u_lane_up_sync.stage1)
      `LINK_SKEW_LATE(`LINK_SKEW_LANE(3).u_lane_up_sync.stage1)
    end
  endtask

  int skews = 0;
  int stale_views = 0;
  int stale_takes = 0;
  int late_rounds = 0;
  int impossible_takes = 0;

  // A lane FIFO never holds more than its depth, so a larger level seen by
  // the decoder comes from pointers that are partly reset.
  always @(posedge core_clk) begin
    if (tb_boaster_fmc.dut.u_far_port.u_far_rx.take) begin
      for (int j = 0; j < 4; j++) begin
        if (lane_view(j).level > 4'd8) begin
          impossible_takes++;
          note($sformatf("the decoder took an entry of lane %0d at level %0d", j, lane_view(j).level));
        end
      end
    end
  end

  // On the first core edge at which the lane's read side is in reset, its
  // synchronizer and every other lane that took the reset on that edge are
  // moved one step on as if they had not. The next edge resets them.
  task automatic skew_at_reset(int lane, int round, int mode);
    lane_view_t edge_view[4];
    lane_view_t after;
    int waited;
    bit stale;

    @(negedge tb_boaster_fmc.d2d_rst_n);
    waited = 0;
    forever begin
      @(posedge core_clk);
      for (int j = 0; j < 4; j++) edge_view[j] = lane_view(j);
      waited++;
      if (edge_view[lane].reset_low || waited >= 50) break;
      if (mode != 0 && waited == 1) begin
        sample_samplers();
        #0.001;
        samplers_late(mode);
        late_rounds++;
      end
    end
    if (!edge_view[lane].reset_low) begin
      fail($sformatf("link reset round %0d: lane %0d's FIFO read side took no reset within 50 core cycles", round, lane));
      return;
    end

    #0.001;
    sync_step(lane, edge_view[lane]);
    for (int j = 0; j < 4; j++) begin
      if (j != lane && edge_view[j].reset_low) begin
        sync_step(j, edge_view[j]);
        pointer_step(j, edge_view[j]);
      end
    end
    skews++;

    // one cycle with the lane's pointer reset under a synchronizer that is not
    #0.001;
    after = lane_view(lane);
    stale = after.level != '0 && edge_view[lane].read_binary[2:0] != '0;
    if (stale) stale_views++;
    @(posedge core_clk);
    if (stale && tb_boaster_fmc.dut.u_far_port.u_far_rx.take) begin
      stale_takes++;
      note($sformatf("link reset round %0d: the decoder took entry 0 of lane %0d at level %0d, its head was entry %0d",
                     round, lane, after.level, edge_view[lane].read_binary[2:0]));
    end
  endtask

  task automatic run_link_reset_skew();
    bit [29:0] lines[$];
    bit [21:0] none[$];
    u_apb.write(tb_boaster_fmc.REG_CTRL, 0);
    u_far.latency_min = 20;
    u_far.latency_max = 40;
    for (int s = 0; s < SKEW_SET_COUNT; s++)
      for (int k = 0; k < 16; k++) lines.push_back(line_address(SKEW_SETS + 22'(s), 1 + (s + k) % 7, 2 * k));
    warm_sets(SKEW_SETS, SKEW_SET_COUNT, 1);

    for (int round = 0; round < SKEW_ROUNDS; round++) begin
      bit picked[bit [29:0]];
      int waited, acks, lane;
      lane = round % 4;

      // reads on lines of their own, a few writes among them
      for (int k = 0; k < SKEW_READS; k++) begin
        bit [29:0] address;
        do address = lines[$urandom_range(lines.size() - 1)];
        while (picked.exists(address));
        picked[address] = 1'b1;
        if (k % 4 == 3) void'(write(address));
        else void'(read(address));
      end

      // answers on the lanes, the reset at a random flit of them
      waited = 0;
      while (!(u_far.answers_waiting() > 0 && tb_boaster_fmc.far_out_valid) && waited < 8000) begin
        @(posedge tb_boaster_fmc.link_clk);
        waited++;
      end
      if (waited >= 8000) begin
        fail($sformatf("link reset round %0d: no far answer on the lanes", round));
        continue;
      end
      repeat ($urandom_range(11)) @(posedge tb_boaster_fmc.link_clk);

      acks = u_far.acks_sent;
      fork
        skew_at_reset(lane, round, (round / 4) % 3);
        link_reset(4 + round % 5, 0.05 + 0.1 * (round % 7));
      join
      wait_link_ack(acks);
      drain();
    end

    note($sformatf({"%0d link resets with a lane's read pointer reset first (%0d of them with core synchronizers ",
                    "resolving late, %0d such flops): %0d showed a level over a stale entry, ",
                    "and the decoder took %0d such entries"},
                   skews, late_rounds, late_flops, stale_views, stale_takes));
    if (skews != SKEW_ROUNDS) fail($sformatf("the skew was forced at %0d of %0d link resets", skews, SKEW_ROUNDS));
    if (stale_views < SKEW_ROUNDS / 4)
      fail($sformatf("only %0d of %0d link resets showed a level over a stale entry, so the skew was not tested",
                     stale_views, SKEW_ROUNDS));
    if (impossible_takes != 0)
      fail($sformatf("the decoder took %0d entries of a lane FIFO whose level was over its depth", impossible_takes));
    if (stale_takes != 0)
      fail($sformatf("the decoder took an entry from a partly reset lane FIFO at %0d link resets", stale_takes));
    model.check_memories(none);
  endtask

  class link_skew_addition extends fmc_bench_addition;
    function bit has_run(string name);
      return name == "link_reset_skew";
    endfunction

    task run(string name);
      run_link_reset_skew();
    endtask

    task swap_window_open(bit [21:0] set);
    endtask

    task swap_window_close(string name);
    endtask

    task run_end();
    endtask
  endclass

  initial begin
    link_skew_addition addition;
    addition = new();
    bench_addition = addition;
  end

  `undef LINK_SKEW_LATE
  `undef LINK_SKEW_SYNC_STEP
  `undef LINK_SKEW_POINTER_STEP
  `undef LINK_SKEW_VIEW
  `undef LINK_SKEW_FIFO
  `undef LINK_SKEW_LANE

endmodule
