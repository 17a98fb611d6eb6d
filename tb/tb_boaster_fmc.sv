`timescale 1ns/1ps

module tb_boaster_fmc;
  import fmc_tb_pkg::*;
  import fmc_pkg::TRACKER_ENTRIES;
  import fmc_pkg::OP_WRITE_REQ;
  import fmc_pkg::FLUSH_WORD;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_SWAP_THRESHOLD = 12'h008;
  localparam bit [11:0] REG_EPOCH_CYCLES = 12'h00C;
  localparam bit [11:0] REG_INIT_FIRST = 12'h010;
  localparam bit [11:0] REG_INIT_COUNT = 12'h014;
  localparam bit [11:0] REG_INIT_START = 12'h018;
  localparam bit [11:0] REG_STATUS = 12'h01C;
  localparam bit [11:0] REG_SWAPS_DONE = 12'h020;
  localparam bit [11:0] REG_SWAPS_CANCELLED = 12'h024;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h028;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h02C;
  localparam bit [11:0] REG_REVISION = 12'h030;
  localparam bit [31:0] ID_VALUE = 32'hB0A5_F3C1;

  localparam int STATED_ROUND_TRIP = 2 * TRACKER_ENTRIES - 12;

  // longest swap beside a tracker that leaves no cycle free, plus the memory round trips
  localparam int SWAP_DURATION_LIMIT = 10000;

  // sets used by the tests; index is set[7:0], table line is set >> 3
  localparam bit [21:0] BACKGROUND_SETS = 22'h001000;
  localparam int BACKGROUND_COUNT = 32;
  localparam bit [21:0] WORKLOAD_SETS = 22'h002040;
  localparam int WORKLOAD_COUNT = 64;

  real period_ns = 1.1765;
  bit background_on = 1'b0;
  int background_write_percent = 50;
  string test = "workload";
  int time_limit_us = 100;
  int metal_revision = -1;

  // expected release, from the design description's plusargs
  int release_major = -1;
  int release_minor = -1;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  // the resets fall at time 0, so flops with an asynchronous clear see the edge
  logic core_rst_n;
  logic apb_presetn;
  logic d2d_rst_n;

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    d2d_rst_n = 1'b0;
  end

  // block ports
  logic [15:0]  scan_out;
  logic         mesh_req_valid;
  logic         mesh_req_ready;
  logic         mesh_req_write;
  logic [29:0]  mesh_req_addr;
  logic [7:0]   mesh_req_id;
  logic [255:0] mesh_req_data;
  logic         mesh_req_last;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_ready;
  logic         mesh_rsp_write;
  logic [7:0]   mesh_rsp_id;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_last;
  logic         mesh_rsp_error;
  logic         near_req_valid;
  logic         near_req_ready;
  logic         near_req_write;
  logic [27:0]  near_req_addr;
  logic [5:0]   near_req_id;
  logic [255:0] near_req_data;
  logic [31:0]  near_req_mask;
  logic         near_req_last;
  logic         near_rsp_valid;
  logic         near_rsp_ready;
  logic [5:0]   near_rsp_id;
  logic [255:0] near_rsp_data;
  logic         near_rsp_last;
  logic         near_rsp_error;
  logic         d2d_tx_clk;
  logic [31:0]  d2d_tx0_data, d2d_tx1_data, d2d_tx2_data, d2d_tx3_data;
  logic         d2d_tx0_valid, d2d_tx1_valid, d2d_tx2_valid, d2d_tx3_valid;
  logic         d2d_tx0_fwd_clk, d2d_tx1_fwd_clk, d2d_tx2_fwd_clk, d2d_tx3_fwd_clk;
  logic         d2d_rx0_clk, d2d_rx1_clk, d2d_rx2_clk, d2d_rx3_clk;
  logic [31:0]  d2d_rx0_data, d2d_rx1_data, d2d_rx2_data, d2d_rx3_data;
  logic         d2d_rx0_valid, d2d_rx1_valid, d2d_rx2_valid, d2d_rx3_valid;
  logic         ft_in_valid = 1'b0;
  logic [511:0] ft_in_data = '0;
  logic         ft_out_valid;
  logic [511:0] ft_out_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // far side of the PHY
  logic         link_clk;
  logic [3:0]   far_in_valid;
  logic [127:0] far_in_flit;
  logic         far_out_valid;
  logic [127:0] far_out_flit;

  boaster_fmc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .d2d_tx_clk      (d2d_tx_clk),
    .d2d_rx0_clk     (d2d_rx0_clk),
    .d2d_rx1_clk     (d2d_rx1_clk),
    .d2d_rx2_clk     (d2d_rx2_clk),
    .d2d_rx3_clk     (d2d_rx3_clk),
    .d2d_rst_n       (d2d_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_write  (mesh_req_write),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_id     (mesh_req_id),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_last   (mesh_req_last),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_ready  (mesh_rsp_ready),
    .mesh_rsp_write  (mesh_rsp_write),
    .mesh_rsp_id     (mesh_rsp_id),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_last   (mesh_rsp_last),
    .mesh_rsp_error  (mesh_rsp_error),
    .near_req_valid  (near_req_valid),
    .near_req_ready  (near_req_ready),
    .near_req_write  (near_req_write),
    .near_req_addr   (near_req_addr),
    .near_req_id     (near_req_id),
    .near_req_data   (near_req_data),
    .near_req_mask   (near_req_mask),
    .near_req_last   (near_req_last),
    .near_rsp_valid  (near_rsp_valid),
    .near_rsp_ready  (near_rsp_ready),
    .near_rsp_id     (near_rsp_id),
    .near_rsp_data   (near_rsp_data),
    .near_rsp_last   (near_rsp_last),
    .near_rsp_error  (near_rsp_error),
    .d2d_tx0_data    (d2d_tx0_data),
    .d2d_tx1_data    (d2d_tx1_data),
    .d2d_tx2_data    (d2d_tx2_data),
    .d2d_tx3_data    (d2d_tx3_data),
    .d2d_tx0_valid   (d2d_tx0_valid),
    .d2d_tx1_valid   (d2d_tx1_valid),
    .d2d_tx2_valid   (d2d_tx2_valid),
    .d2d_tx3_valid   (d2d_tx3_valid),
    .d2d_tx0_fwd_clk (d2d_tx0_fwd_clk),
    .d2d_tx1_fwd_clk (d2d_tx1_fwd_clk),
    .d2d_tx2_fwd_clk (d2d_tx2_fwd_clk),
    .d2d_tx3_fwd_clk (d2d_tx3_fwd_clk),
    .d2d_rx0_data    (d2d_rx0_data),
    .d2d_rx1_data    (d2d_rx1_data),
    .d2d_rx2_data    (d2d_rx2_data),
    .d2d_rx3_data    (d2d_rx3_data),
    .d2d_rx0_valid   (d2d_rx0_valid),
    .d2d_rx1_valid   (d2d_rx1_valid),
    .d2d_rx2_valid   (d2d_rx2_valid),
    .d2d_rx3_valid   (d2d_rx3_valid),
    .ft_in_valid     (ft_in_valid),
    .ft_in_data      (ft_in_data),
    .ft_out_valid    (ft_out_valid),
    .ft_out_data     (ft_out_data),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // lane skews of a few hundred ps, in no order
  d2d_phy #(
    .PERIOD_NS     (1.0),
    .LANE0_SKEW_NS (0.0),
    .LANE1_SKEW_NS (0.17),
    .LANE2_SKEW_NS (0.34),
    .LANE3_SKEW_NS (0.085)
  ) u_phy (
    .d2d_tx_clk      (d2d_tx_clk),
    .d2d_tx0_data    (d2d_tx0_data),
    .d2d_tx1_data    (d2d_tx1_data),
    .d2d_tx2_data    (d2d_tx2_data),
    .d2d_tx3_data    (d2d_tx3_data),
    .d2d_tx0_valid   (d2d_tx0_valid),
    .d2d_tx1_valid   (d2d_tx1_valid),
    .d2d_tx2_valid   (d2d_tx2_valid),
    .d2d_tx3_valid   (d2d_tx3_valid),
    .d2d_tx0_fwd_clk (d2d_tx0_fwd_clk),
    .d2d_tx1_fwd_clk (d2d_tx1_fwd_clk),
    .d2d_tx2_fwd_clk (d2d_tx2_fwd_clk),
    .d2d_tx3_fwd_clk (d2d_tx3_fwd_clk),
    .d2d_rx0_clk     (d2d_rx0_clk),
    .d2d_rx1_clk     (d2d_rx1_clk),
    .d2d_rx2_clk     (d2d_rx2_clk),
    .d2d_rx3_clk     (d2d_rx3_clk),
    .d2d_rx0_data    (d2d_rx0_data),
    .d2d_rx1_data    (d2d_rx1_data),
    .d2d_rx2_data    (d2d_rx2_data),
    .d2d_rx3_data    (d2d_rx3_data),
    .d2d_rx0_valid   (d2d_rx0_valid),
    .d2d_rx1_valid   (d2d_rx1_valid),
    .d2d_rx2_valid   (d2d_rx2_valid),
    .d2d_rx3_valid   (d2d_rx3_valid),
    .link_clk        (link_clk),
    .far_in_valid    (far_in_valid),
    .far_in_flit     (far_in_flit),
    .far_out_valid   (far_out_valid),
    .far_out_flit    (far_out_flit)
  );

  tb_mesh_agent u_mesh (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_write (mesh_req_write),
    .mesh_req_addr  (mesh_req_addr),
    .mesh_req_id    (mesh_req_id),
    .mesh_req_data  (mesh_req_data),
    .mesh_req_last  (mesh_req_last),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_write (mesh_rsp_write),
    .mesh_rsp_id    (mesh_rsp_id),
    .mesh_rsp_data  (mesh_rsp_data),
    .mesh_rsp_last  (mesh_rsp_last),
    .mesh_rsp_error (mesh_rsp_error)
  );

  tb_near_memory u_near (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .near_req_valid (near_req_valid),
    .near_req_ready (near_req_ready),
    .near_req_write (near_req_write),
    .near_req_addr  (near_req_addr),
    .near_req_id    (near_req_id),
    .near_req_data  (near_req_data),
    .near_req_mask  (near_req_mask),
    .near_req_last  (near_req_last),
    .near_rsp_valid (near_rsp_valid),
    .near_rsp_ready (near_rsp_ready),
    .near_rsp_id    (near_rsp_id),
    .near_rsp_data  (near_rsp_data),
    .near_rsp_last  (near_rsp_last),
    .near_rsp_error (near_rsp_error)
  );

  tb_far_memory u_far (
    .link_clk      (link_clk),
    .far_in_valid  (far_in_valid),
    .far_in_flit   (far_in_flit),
    .far_out_valid (far_out_valid),
    .far_out_flit  (far_out_flit)
  );

  tb_apb_master u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  tb_lane_edges #(
    .PERIOD_NS (1.0)
  ) u_lane_edges (
    .fwd_clk   ({d2d_tx3_fwd_clk, d2d_tx2_fwd_clk, d2d_tx1_fwd_clk, d2d_tx0_fwd_clk}),
    .lane_bits ({d2d_tx3_valid, d2d_tx3_data, d2d_tx2_valid, d2d_tx2_data,
                 d2d_tx1_valid, d2d_tx1_data, d2d_tx0_valid, d2d_tx0_data})
  );

  tb_control_check u_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .link_clk       (link_clk),
    .d2d_rst_n      (d2d_rst_n),
    .mesh_req_ready (mesh_req_ready),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_last  (mesh_rsp_last),
    .mesh_rsp_error (mesh_rsp_error),
    .near_req_valid (near_req_valid),
    .near_req_last  (near_req_last),
    .near_rsp_ready (near_rsp_ready),
    .ft_out_valid   (ft_out_valid),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .d2d_tx_valid   ({d2d_tx3_valid, d2d_tx2_valid, d2d_tx1_valid, d2d_tx0_valid})
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  real apb_half_ns = 5.0;
  initial forever #(apb_half_ns) apb_pclk = ~apb_pclk;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // feed-through: two core cycles, cleared by the core reset
  logic [512:0] ft_sent [2];
  int ft_settle = 0;

  initial foreach (ft_sent[i]) ft_sent[i] = '0;

  // The core domain leaves reset on the second edge after the pin rises, so the
  // output stays clear up to the fourth edge, or the third when the pin rose on an edge.
  real ft_release_time = -1.0;
  real ft_edge_time = -1.0;
  bit ft_release_on_edge = 1'b0;
  int ft_edges_after_release = 0;

  always @(posedge core_rst_n) begin
    ft_release_time = $realtime;
    ft_release_on_edge = ft_edge_time == $realtime;
    if (ft_release_on_edge) ft_edges_after_release = 0;
  end

  always @(posedge core_clk) begin
    ft_edge_time = $realtime;
    if (!core_rst_n) begin
      ft_settle = 0;
      ft_edges_after_release = 0;
      if (u_mesh.reset_cycles > 3 && {ft_out_valid, ft_out_data} !== '0) fail("feed-through not cleared by the core reset");
    end else if (u_mesh.reset_seen) begin
      if ($realtime == ft_release_time) ft_release_on_edge = 1'b1;
      else if (ft_edges_after_release < 8) ft_edges_after_release++;
      if (ft_edges_after_release >= 2 && ft_edges_after_release <= (ft_release_on_edge ? 3 : 4)
          && {ft_out_valid, ft_out_data} !== '0)
        fail($sformatf("feed-through output not clear %0d edges after the core reset pin rose", ft_edges_after_release));
      if (ft_settle < 4) ft_settle++;
      else if ({ft_out_valid, ft_out_data} !== ft_sent[1]) fail("feed-through output is not its input of two cycles before");
    end
    ft_sent[1] = ft_sent[0];
    ft_sent[0] = {ft_in_valid, ft_in_data};

    // valid held high through the reset and the edges after it, so a register that kept it shows
    ft_in_valid <= $urandom_range(1) | !core_rst_n | (ft_edges_after_release < 4);
    for (int w = 0; w < 16; w++) ft_in_data[32*w +: 32] <= $urandom();
  end

  // no transmit lane carries a flit while the link is in reset
  int link_reset_cycles = 0;

  always @(posedge link_clk) begin
    if (!d2d_rst_n) begin
      link_reset_cycles++;
      if (link_reset_cycles > 2 && {d2d_tx3_valid, d2d_tx2_valid, d2d_tx1_valid, d2d_tx0_valid} !== 4'b0000)
        fail("a transmit lane is valid during the link reset");
    end else begin
      link_reset_cycles = 0;
    end
  end

  // request headers at the transmit pins, with the d2d_tx_clk edge that launched them
  real tx_edge_time = 0.0;
  int tx_flits_left = 0;

  // with tx_log_on, every message at the pins: launch time, transmit FIFO entries, whether the
  // lanes were idle in the cycle before, far line and tag
  typedef struct {
    real time_ns;
    int entries;
    bit after_idle;
    bit [29:0] line;
    bit [5:0] tag;
  } tx_message_t;

  bit tx_log_on = 1'b0;
  tx_message_t tx_log[$];
  real tx_last_flit_time = -1.0e9;
  real tx_edge_before = 0.0;

  // the last five transmit edges, newest first
  real tx_edges[5] = '{default: -1.0e9};

  always @(posedge d2d_tx_clk) begin
    tx_edge_before = tx_edge_time;
    tx_edge_time = $realtime;
    for (int k = 4; k > 0; k--) tx_edges[k] = tx_edges[k - 1];
    tx_edges[0] = $realtime;
  end

  always @(negedge d2d_tx_clk) begin
    bit [127:0] flit;
    bit after_idle;
    flit = {d2d_tx3_data, d2d_tx2_data, d2d_tx1_data, d2d_tx0_data};
    after_idle = tx_last_flit_time < tx_edge_before;
    if ({d2d_tx3_valid, d2d_tx2_valid, d2d_tx1_valid, d2d_tx0_valid} !== 4'b1111) begin
      tx_flits_left = 0;
    end else if (tx_flits_left > 0) begin
      tx_flits_left--;
    end else if (flit == {4{FLUSH_WORD}}) begin
      tx_flits_left = 1;
      if (tx_log_on) tx_log.push_back('{tx_edge_time, 1, after_idle, '0, '0});
    end else begin
      u_far.header_pin_time[flit] = tx_edge_time;
      u_far.header_pin_floor[flit] = tx_edges[4];
      u_far.header_prev_flit[flit] = tx_last_flit_time;
      tx_flits_left = flit[3:0] == OP_WRITE_REQ ? 5 : 1;
      if (tx_log_on) tx_log.push_back('{tx_edge_time, flit[3:0] == OP_WRITE_REQ ? 3 : 1, after_idle, flit[61:32], flit[10:5]});
    end
    if ({d2d_tx3_valid, d2d_tx2_valid, d2d_tx1_valid, d2d_tx0_valid} === 4'b1111) tx_last_flit_time = tx_edge_time;
  end

  // a link reset starts or ends: the far bound is not judged across it
  always @(d2d_rst_n) if (model != null) model.judge.link_event($realtime);

  // near reads as they are taken
  bit near_log_on = 1'b0;
  bit [5:0] near_log_id[$];
  bit [27:0] near_log_line[$];

  always @(posedge core_clk) begin
    if (near_log_on && core_rst_n && near_req_valid === 1'b1 && near_req_ready === 1'b1 && near_req_write === 1'b0) begin
      near_log_id.push_back(near_req_id);
      near_log_line.push_back(near_req_addr);
    end
  end

  // progress: a request outstanding with no response for this long is lost
  longint last_completed = 0;
  int quiet_cycles = 0;

  always @(posedge core_clk) begin
    if (model != null && core_rst_n) begin
      if (model.completed != last_completed || model.outstanding_count() == 0) quiet_cycles = 0;
      else quiet_cycles++;
      last_completed = model.completed;
      if (quiet_cycles == 12000) fail($sformatf("no mesh response for 12000 cycles with %0d requests outstanding",
                                                model.outstanding_count()));
    end
  end

  // run-time limit
  initial begin
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0d us", time_limit_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // helpers

  function automatic bit [29:0] line_address(bit [21:0] set, int segment, int line);
    return fmc_address_map::line_address(set, 3'(segment), 5'(line));
  endfunction

  function automatic bit [27:0] near_slot_line(bit [21:0] set, int line);
    return fmc_address_map::near_line(set, 5'(line));
  endfunction

  function automatic bit [29:0] far_slot_line(bit [21:0] set, int slot, int line);
    return fmc_address_map::far_line(set, 3'(slot), 5'(line));
  endfunction

  function automatic bit [511:0] random_data();
    bit [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom();
    return data;
  endfunction

  function automatic fmc_request read(bit [29:0] address);
    return u_mesh.issue(1'b0, address);
  endfunction

  function automatic fmc_request write(bit [29:0] address, bit [511:0] data = random_data());
    return u_mesh.issue(1'b1, address, data);
  endfunction

  function automatic bit [23:0] swapped_vector(bit [23:0] vector, int near_segment, int far_segment);
    bit [2:0] slot;
    slot = vector[3*near_segment +: 3];
    vector[3*near_segment +: 3] = vector[3*far_segment +: 3];
    vector[3*far_segment +: 3] = slot;
    return vector;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(fmc_request request, int limit = 20000);
    int waited;
    waited = 0;
    while (!request.done && !request.dropped) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s of line %h not answered in %0d cycles", request.write ? "write" : "read", request.address, limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(fmc_request request, int limit = 20000);
    int waited;
    waited = 0;
    while (!request.accepted) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request to line %h not accepted in %0d cycles", request.address, limit));
        return;
      end
    end
  endtask

  task automatic wait_first_beat(fmc_request request, int limit = 4000);
    int waited;
    waited = 0;
    while (!request.first_taken) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("first beat of the %s of line %h not taken in %0d cycles", request.write ? "write" : "read",
                       request.address, limit));
        return;
      end
    end
  endtask

  // background traffic pauses while the bench waits for every request to finish
  task automatic drain(int limit = 30000);
    int waited;
    bit background;
    background = background_on;
    background_on = 1'b0;
    waited = 0;
    while (u_mesh.pending() > 0 || model.outstanding_count() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests not answered and %0d not taken after %0d cycles", model.outstanding_count(),
                       u_mesh.pending(), limit));
        break;
      end
    end
    background_on = background;
  endtask

  task automatic poll(bit [11:0] address, bit [31:0] mask, bit [31:0] value, int limit_cycles, string what);
    bit [31:0] seen;
    int waited;
    waited = 0;
    forever begin
      u_apb.read(address, seen);
      if ((seen & mask) == (value & mask)) return;
      cycles(20);
      waited += 20;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: register %h reads %h after %0d cycles", what, address, seen, limit_cycles));
        return;
      end
    end
  endtask

  // background traffic: near hits to their own sets

  initial begin
    forever begin
      @(posedge core_clk);
      if (background_on && u_mesh.queue.size() < 2 && core_rst_n) begin
        bit [29:0] address;
        address = line_address(BACKGROUND_SETS + 22'($urandom_range(BACKGROUND_COUNT - 1)), 0, $urandom_range(31));
        if ($urandom_range(99) < background_write_percent) void'(write(address));
        else void'(read(address));
      end
    end
  end

  task automatic warm_sets(bit [21:0] first, int count, int segment = 0);
    for (int s = 0; s < count; s++) void'(read(line_address(first + 22'(s), segment, 31)));
    drain();
  endtask

  // resets
  task automatic core_reset(int hold_cycles);
    core_rst_n = 1'b0;
    model.core_reset();
    u_far.stale = 1'b1;
    u_far.reset_cycle = u_far.link_cycle;
    note("core reset asserted");
    repeat (hold_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    note("core reset released");
  endtask

  task automatic wait_core_ready(int limit = 6000);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (u_mesh.waiting_for_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("mesh_req_ready did not rise within %0d cycles of the core reset", limit));
        return;
      end
    end
  endtask

  task automatic link_reset(int hold_cycles, real release_ns = 0.05);
    if (d2d_rst_n) begin
      d2d_rst_n = 1'b0;
      model.link_reset();
      u_far.reset_cycle = u_far.link_cycle;
      note("link reset asserted");
    end
    repeat (hold_cycles) @(posedge link_clk);
    // released between lane clock edges, so the lanes leave reset in different cycles
    @(posedge d2d_rx1_clk);
    #(release_ns);
    d2d_rst_n = 1'b1;
    note("link reset released");
  endtask

  task automatic wait_flushes(int count, string what, int limit = 4000);
    int waited;
    waited = 0;
    while (u_far.flushes < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no flush seen at the far side within %0d cycles of %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_link_ack(int acks_before, int limit = 4000);
    int waited;
    waited = 0;
    while (u_far.acks_sent <= acks_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no link flush acknowledged within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic start();
    int acks;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    d2d_rst_n = 1'b0;
    cycles(16);
    u_far.monitor_on = 1'b1;
    acks = u_far.acks_sent;
    apb_presetn = 1'b1;
    d2d_rst_n = 1'b1;
    cycles(4);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_link_ack(acks);
    u_apb.check(REG_ID, ID_VALUE);
    note("block ready");
  endtask

  // hot accesses to one far segment until the swap engine reads the near slot; reads of a segment
  // under swap stay parked until copy-in ends, so a bench that holds copy-in answers heats with writes
  task automatic heat(bit [21:0] set, int segment, int spacing, int limit, output int accesses, input bit writes_only = 1'b0);
    int reads_before;
    reads_before = u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31));
    model.swap_sets[set] = 1'b1;
    accesses = 0;
    while (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) == reads_before) begin
      fmc_request request;
      if (accesses == limit) begin
        fail($sformatf("no swap started on set %h after %0d accesses to segment %0d", set, limit, segment));
        return;
      end
      if (accesses % 2 == 1 || writes_only) request = write(line_address(set, segment, accesses % 32));
      else request = read(line_address(set, segment, accesses % 32));
      accesses++;
      for (int c = 0; c < spacing; c++) begin
        @(posedge core_clk);
        if (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) != reads_before) break;
      end
    end
    note($sformatf("swap copy-in of set %h began after %0d accesses", set, accesses));
  endtask

  task automatic wait_write_out(bit [21:0] set, int far_slot, int limit = 8000);
    int near_before, far_before, waited;
    near_before = u_near.count_writes(near_slot_line(set, 0), near_slot_line(set, 31));
    far_before = u_far.count_writes(far_slot_line(set, far_slot, 0), far_slot_line(set, far_slot, 31));
    waited = 0;
    while (u_near.count_writes(near_slot_line(set, 0), near_slot_line(set, 31)) == near_before &&
           u_far.count_writes(far_slot_line(set, far_slot, 0), far_slot_line(set, far_slot, 31)) == far_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no swap write-out on set %h within %0d cycles", set, limit));
        return;
      end
    end
    note($sformatf("swap write-out of set %h began", set));
  endtask

  // the vector is written only once every write-out line has been answered
  task automatic wait_table_write(bit [21:0] set, int far_slot, int writes_before, int limit = 10000);
    int waited;
    waited = 0;
    while (model.table_word_writes == writes_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no remap table write for set %h within %0d cycles", set, limit));
        return;
      end
    end
    if (model.last_table_set != set) fail($sformatf("remap table written for set %h, expected %h", model.last_table_set, set));
    if (u_near.writes_unanswered(near_slot_line(set, 0), near_slot_line(set, 31)) != 0 ||
        u_far.writes_unanswered(far_slot_line(set, far_slot, 0), far_slot_line(set, far_slot, 31)) != 0)
      fail($sformatf("vector of set %h written before its write-out was answered", set));
  endtask

  task automatic check_vector(bit [21:0] set, bit [23:0] expected);
    if (model.vector(set) != expected)
      fail($sformatf("set %h has vector %h in the remap table, expected %h", set, model.vector(set), expected));
  endtask

  // misses to distinct lines of one cold set wait for a single fill and then replay together; each
  // replay is a near read carrying its entry number, in round-robin order after the entry replayed last.
  // With hit_after set, two near hits to hit_set follow that miss and are held unanswered with the fill,
  // so the entries that wait are not all next to each other.
  task automatic replay_round(bit [21:0] set, int count, inout int last, input bit [21:0] hit_set = '0,
                              input int hit_after = -1);
    fmc_request requests[$];
    int order[$];
    int waiting[$];
    longint fetches;
    fetches = u_near.table_reads;
    u_near.hold_answers = 1'b1;
    for (int k = 0; k < count; k++) begin
      requests.push_back(read(line_address(set, 0, 3 * k)));
      if (k == hit_after) begin
        void'(read(line_address(hit_set, 0, 1)));
        void'(read(line_address(hit_set, 0, 2)));
      end
    end
    wait_accepted(requests[count - 1]);
    cycles(16);
    if (u_near.table_reads != fetches + 1)
      fail($sformatf("%0d vector fetches for %0d misses to set %h", u_near.table_reads - fetches, count, set));
    near_log_id.delete();
    near_log_line.delete();
    near_log_on = 1'b1;
    u_near.hold_answers = 1'b0;
    drain();
    near_log_on = 1'b0;
    foreach (near_log_id[i])
      if (near_log_line[i] >= near_slot_line(set, 0) && near_log_line[i] <= near_slot_line(set, 31)) order.push_back(near_log_id[i]);
    note($sformatf("replays of set %h went to entries %p", set, order));
    if (order.size() != count) begin
      fail($sformatf("%0d near reads of set %h after its fill, for %0d misses", order.size(), set, count));
      return;
    end
    waiting = order;
    foreach (order[i]) begin
      int from, expected;
      from = i > 0 ? order[i - 1] : last;
      expected = -1;
      if (from >= 0) begin
        foreach (waiting[w]) if (waiting[w] > from && (expected < 0 || waiting[w] < expected)) expected = waiting[w];
        if (expected < 0) foreach (waiting[w]) if (expected < 0 || waiting[w] < expected) expected = waiting[w];
      end
      if (expected >= 0 && order[i] != expected)
        fail($sformatf("replay %0d of set %h went to entry %0d, where round-robin order after entry %0d gives %0d",
                       i, set, order[i], from, expected));
      for (int w = 0; w < waiting.size(); w++)
        if (waiting[w] == order[i]) begin
          waiting.delete(w);
          break;
        end
    end
    last = order[count - 1];
  endtask

  // sustained traffic to warm near segments; returns requests per 1000 cycles
  int workload_line = 0;

  task automatic near_phase(string name, int count, int write_percent, bit [21:0] first_set, int sets,
                            output int rate);
    fmc_request requests[$];
    longint first, last;
    int skip;
    for (int k = 0; k < count; k++) begin
      bit [29:0] address;
      address = line_address(first_set + 22'(workload_line % sets), 0, (workload_line / sets) % 32);
      workload_line++;
      if ($urandom_range(99) < write_percent) requests.push_back(write(address));
      else requests.push_back(read(address));
    end
    wait_accepted(requests[count - 1]);
    skip = count / 10;
    first = requests[skip].first_beat_cycle;
    last = requests[count - 1 - skip].first_beat_cycle;
    rate = int'((longint'(count - 1 - 2 * skip) * 1000 + (last - first) / 2) / (last - first));
    note($sformatf("%s: %0d requests per 1000 cycles", name, rate));
  endtask

  // near hits at the full rate beside a swap of a cold set; the swap must end while the traffic runs,
  // within the duration that the specification derives. The stream turns to writes of the far segment
  // from its fourth request until copy-in begins, or with every_fourth sends every fourth request
  // there. The slots it costs are printed, and a bench addition is told of copy-in and the table write.
  task automatic swap_beside_traffic(bit [21:0] set, int segment, int write_percent, string name,
                                     bit every_fourth = 1'b0);
    fmc_request requests[$];
    int table_writes, near_reads_before, accesses, taken;
    longint copy_in_cycle, commit_cycle;
    bit [29:0] address;
    u_near.read_round_trip = STATED_ROUND_TRIP;
    u_near.write_round_trip = STATED_ROUND_TRIP;
    void'(read(line_address(set, 0, 0)));
    drain();
    table_writes = model.table_word_writes;
    near_reads_before = u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31));
    model.swap_sets[set] = 1'b1;
    model.latency_window(1'b1);
    copy_in_cycle = 0;
    accesses = 0;
    for (int k = 0; model.table_word_writes == table_writes; k++) begin
      if (copy_in_cycle == 0 && u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) != near_reads_before) begin
        copy_in_cycle = core_cycle;
        if (bench_addition != null) bench_addition.swap_window_open(set);
      end
      if (copy_in_cycle != 0 && core_cycle - copy_in_cycle > SWAP_DURATION_LIMIT) break;
      if (copy_in_cycle == 0 && k > 4000) break;
      if (u_mesh.queue.size() < 2) begin
        if (copy_in_cycle == 0 && accesses < 100 && (requests.size() + (every_fourth ? accesses : 0)) % 4 == 3) begin
          void'(write(line_address(set, segment, accesses % 32)));
          accesses++;
        end else begin
          address = line_address(WORKLOAD_SETS + 22'(workload_line % WORKLOAD_COUNT), 0, (workload_line / WORKLOAD_COUNT) % 32);
          workload_line++;
          if ($urandom_range(99) < write_percent) requests.push_back(write(address));
          else requests.push_back(read(address));
        end
      end
      @(posedge core_clk);
    end
    commit_cycle = core_cycle;
    if (bench_addition != null) bench_addition.swap_window_close(name);
    if (copy_in_cycle == 0) begin
      fail($sformatf("%s: no swap started on set %h after %0d accesses", name, set, accesses));
      return;
    end
    if (model.table_word_writes == table_writes)
      fail($sformatf("%s: swap of set %h not committed within %0d cycles of full-rate traffic", name, set,
                     SWAP_DURATION_LIMIT));
    drain();
    model.latency_window(1'b0);
    check_vector(set, swapped_vector(fmc_remap_code::identity_vector(), 0, segment));

    // requests taken from copy-in to the table write, against one every two cycles
    taken = 0;
    foreach (requests[i]) if (requests[i].first_beat_cycle >= copy_in_cycle && requests[i].first_beat_cycle < commit_cycle) taken++;
    note($sformatf("%s: swap named after %0d accesses, committed %0d cycles after copy-in began, %0d requests taken beside it (%0d slots lost), hits at most %0d cycles",
                   name, accesses, commit_cycle - copy_in_cycle, taken, (commit_cycle - copy_in_cycle) / 2 - taken,
                   model.latency_max));
    if (model.latency_max > 7) fail($sformatf("%s: a near hit took %0d cycles, over the bound of 7", name, model.latency_max));
  endtask

  // requests to the given lines at the full rate, 30% of the writes with their second beat 1 to 20 cycles late
  task automatic late_beat_phase(string name, bit [29:0] lines[$], int count);
    int late_before;
    late_before = u_mesh.late_seconds;
    u_mesh.late_second_percent = 30;
    u_mesh.late_second_max = 20;
    model.latency_window(1'b1);
    for (int k = 0; k < count; k++) begin
      bit [29:0] address;
      address = lines[$urandom_range(lines.size() - 1)];
      if (k % 2 == 0) void'(write(address));
      else void'(read(address));
    end
    drain();
    model.latency_window(1'b0);
    u_mesh.late_second_percent = 0;
    u_mesh.late_second_max = 0;
    note($sformatf("%s: %0d writes with a late second beat, near hits at most %0d cycles less held second beats over %0d",
                   name, u_mesh.late_seconds - late_before, model.latency_max, model.latency_count));
    if (u_mesh.late_seconds - late_before < count / 10)
      fail($sformatf("%s: only %0d writes had a late second beat", name, u_mesh.late_seconds - late_before));
    if (model.latency_max > 7)
      fail($sformatf("%s: a near hit took %0d cycles less held second beats, over the bound of 7", name, model.latency_max));
  endtask

  // the runs

  task automatic run_workload();
    int mixed, writes, reads, late_total;
    longint fetches;
    fmc_request late[$];
    u_near.read_round_trip = STATED_ROUND_TRIP;
    u_near.write_round_trip = STATED_ROUND_TRIP;
    warm_sets(WORKLOAD_SETS, WORKLOAD_COUNT);
    fetches = u_near.table_reads;
    model.latency_window(1'b1);
    model.wait_max = 0;
    near_phase("mixed near hits", 1200, 50, WORKLOAD_SETS, WORKLOAD_COUNT, mixed);
    near_phase("near hit writes", 500, 100, WORKLOAD_SETS, WORKLOAD_COUNT, writes);
    near_phase("near hit reads", 500, 0, WORKLOAD_SETS, WORKLOAD_COUNT, reads);
    drain();
    model.latency_window(1'b0);
    if (model.latency_count == 0) fail("no near hit latency was measured");
    if (u_near.table_reads != fetches)
      fail($sformatf("%0d vector fetches after the warm-up, where every request should hit", u_near.table_reads - fetches));
    $display("FIGURE near_hit_requests_per_kcycle %0d", mixed);
    $display("FIGURE near_hit_write_requests_per_kcycle %0d", writes);
    $display("FIGURE near_hit_read_requests_per_kcycle %0d", reads);
    note($sformatf("near round trip %0d cycles, mean hit latency %0.2f cycles over %0d hits", STATED_ROUND_TRIP,
                   real'(model.latency_sum) / model.latency_count, model.latency_count));

    note($sformatf("longest wait for a response %0d cycles", model.wait_max));

    // the stated rate and hit bound, and one latency for every hit
    if (mixed < 500 || writes < 500 || reads < 500) fail("near hits run below one request every two cycles");
    if (model.latency_max > 7) fail($sformatf("a near hit took %0d cycles, over the bound of 7", model.latency_max));
    if (model.latency_min != model.latency_max)
      fail($sformatf("near hit latency varies from %0d to %0d cycles", model.latency_min, model.latency_max));

    // an entry lives about 12 cycles plus the round trip; four times that bounds any wait here
    if (model.wait_max > 4 * (12 + STATED_ROUND_TRIP))
      fail($sformatf("a near hit waited %0d cycles for its response", model.wait_max));
    u_apb.check(REG_SWAPS_DONE, 0);
    u_apb.check(REG_ECC_CORRECTED, 0);

    // near hits at the full rate while near_req_ready drops for up to 40 cycles, answers out of order
    u_near.jitter = 12;
    u_near.stall_percent = 3;
    u_near.stall_max = 40;
    model.latency_window(1'b1);
    near_phase("near hits with near back-pressure", 2400, 50, WORKLOAD_SETS, WORKLOAD_COUNT, mixed);
    drain();
    model.latency_window(1'b0);
    note($sformatf("%0d near hits under back-pressure, the longest %0d cycles less back-pressure", model.latency_count,
                   model.latency_max));
    if (model.latency_count < 1000) fail($sformatf("only %0d near hits measured under back-pressure", model.latency_count));
    if (model.latency_max > 7)
      fail($sformatf("a near hit under back-pressure took %0d cycles less back-pressure, over the bound of 7",
                     model.latency_max));
    u_near.stall_max = 0;
    u_near.jitter = 0;

    // writes whose second beat comes one to six cycles late, among full-rate hits
    late_total = 0;
    u_mesh.late_second_percent = 30;
    u_mesh.late_second_max = 6;
    model.latency_window(1'b1);
    for (int k = 0; k < 600; k++) begin
      bit [29:0] address;
      address = line_address(WORKLOAD_SETS + 22'(workload_line % WORKLOAD_COUNT), 0, (workload_line / WORKLOAD_COUNT) % 32);
      workload_line++;
      late.push_back(k % 2 == 0 ? write(address) : read(address));
    end
    drain();
    model.latency_window(1'b0);
    u_mesh.late_second_percent = 0;
    foreach (late[i]) begin
      if (late[i].late_second) late_total++;
      if (late[i].latency > 7)
        note($sformatf("write of line %h: first beat in cycle %0d, second beat in %0d (%0d cycles held back), %0d cycles to the near port less held and back-pressure cycles",
                       late[i].address, late[i].first_beat_cycle, late[i].second_beat_cycle, late[i].second_held,
                       late[i].latency));
    end
    note($sformatf("%0d writes with a late second beat, every hit at most %0d cycles less held second beats", late_total,
                   model.latency_max));
    if (late_total < 50) fail($sformatf("only %0d writes had a late second beat", late_total));
    if (model.latency_max > 7)
      fail($sformatf("a near hit beside late second beats took %0d cycles less held second beats, over the bound of 7",
                     model.latency_max));
    if (u_near.table_reads != fetches)
      fail($sformatf("%0d vector fetches after the warm-up, where every request should hit", u_near.table_reads - fetches));
  endtask

  task automatic run_far();
    bit [29:0] lines[$];
    bit [21:0] none[$];
    real core_period, link_period, read_floor, read_bound, edge_time;
    u_apb.write(REG_CTRL, 0);
    u_far.latency_min = 10;
    u_far.latency_max = 150;
    u_far.error_percent = 3;
    u_far.stray_percent = 5;
    u_near.error_percent = 3;
    u_near.jitter = 30;
    u_near.ready_percent = 70;
    u_mesh.response_ready_percent = 80;
    for (int s = 0; s < 16; s++)
      for (int k = 0; k < 24; k++)
        lines.push_back(line_address(22'h003100 + 22'(s), (k % 8 == 0) ? 0 : 1 + $urandom_range(6), $urandom_range(31)));
    for (int k = 0; k < 900; k++) begin
      bit [29:0] address;
      address = lines[$urandom_range(lines.size() - 1)];
      if ($urandom_range(1)) void'(write(address));
      else void'(read(address));
      if (k % 100 == 99) cycles($urandom_range(200));
    end
    drain();
    u_far.error_percent = 0;
    u_near.error_percent = 0;
    foreach (lines[i]) if (i % 3 == 0) void'(read(lines[i]));
    drain();

    // far hits one at a time, on an idle link
    u_mesh.response_ready_percent = 100;
    model.latency_window(1'b1);
    for (int k = 0; k < 40; k++) begin
      fmc_request request;
      request = (k % 2 == 0) ? read(lines[2 * k + 1]) : write(lines[2 * k + 1]);
      wait_done(request);
      cycles($urandom_range(20, 5));
    end
    model.latency_window(1'b0);
    $display("FIGURE far_hit_latency_ns %0.3f", model.far_latency_max);
    note($sformatf("far hits from first beat to header at the far side: %0.3f to %0.3f ns over %0d", model.far_latency_min,
                   model.far_latency_max, model.far_latency_count));

    // the far read hit at the pins: five core cycles to the transmit FIFO, up to one transmit cycle of
    // phase, two synchronizer stages, the framer register and the lane flops
    @(posedge core_clk) edge_time = $realtime;
    @(posedge core_clk) core_period = $realtime - edge_time;
    @(posedge d2d_tx_clk) edge_time = $realtime;
    @(posedge d2d_tx_clk) link_period = $realtime - edge_time;
    read_floor = 5.0 * core_period + 3.0 * link_period;
    read_bound = 5.0 * core_period + 4.0 * link_period;
    $display("FIGURE far_hit_read_pin_ns %0.3f", model.pin_read_max);
    $display("FIGURE far_hit_write_pin_ns %0.3f", model.pin_write_max);
    note($sformatf("far read hits from first beat to header at the pins: %0.3f to %0.3f ns over %0d, bound %0.3f to %0.3f ns",
                   model.pin_read_min, model.pin_read_max, model.pin_read_count, read_floor, read_bound));
    note($sformatf("far write hits from first beat to header at the pins: %0.3f to %0.3f ns over %0d", model.pin_write_min,
                   model.pin_write_max, model.pin_write_count));
    if (model.pin_read_count == 0) fail("no far read hit was timed at the transmit pins");
    // compared in whole picoseconds, since a transmit edge can fall exactly on E5
    if (model.pin_read_count > 0 && $rtoi(model.pin_read_max * 1000.0 + 0.5) > $rtoi(read_bound * 1000.0 + 0.5))
      fail($sformatf("a far read hit left the transmit pins %0.3f ns after its first beat, later than the bound of %0.3f ns",
                     model.pin_read_max, read_bound));
    if (model.pin_read_count > 0 && $rtoi(model.pin_read_min * 1000.0 + 0.5) < $rtoi(read_floor * 1000.0 + 0.5))
      fail($sformatf("a far read hit left the transmit pins %0.3f ns after its first beat, before the earliest %0.3f ns",
                     model.pin_read_min, read_floor));
    note($sformatf("%0d far messages received, %0d lone flits sent, %0d mesh errors", u_far.messages, u_far.strays,
                   model.error_responses));
    if (model.error_responses == 0) fail("no far error response reached the mesh");

    // near and far hits at the full rate with late second beats
    late_beat_phase("near and far hits with late second beats", lines, 600);
    model.check_memories(none);
  endtask

  task automatic run_miss();
    bit [21:0] one_set, first_set, same_index;
    fmc_request requests[$];
    longint near_before, far_before;

    // misses to one set, back to back
    one_set = 22'h004417;
    void'(read(line_address(one_set, 0, 0)));
    void'(read(line_address(one_set, 1, 3)));
    void'(write(line_address(one_set, 2, 4)));
    void'(read(line_address(one_set, 5, 7)));
    void'(write(line_address(one_set, 0, 9)));
    void'(read(line_address(one_set, 0, 9)));
    drain();
    if (model.fetch_count(one_set) != 1) fail($sformatf("set %h fetched %0d times", one_set, model.fetch_count(one_set)));

    // one line, in order, on a cold set
    one_set = 22'h004521;
    for (int k = 0; k < 3; k++) begin
      void'(write(line_address(one_set, 3, 6)));
      void'(read(line_address(one_set, 3, 6)));
    end
    drain();
    if (model.fetch_count(one_set) != 1) fail($sformatf("set %h fetched %0d times", one_set, model.fetch_count(one_set)));

    // a second miss to a set at every distance from the first, up to past its fill
    for (int gap = 0; gap <= 24; gap++) begin
      void'(read(line_address(22'h004800 + 22'(8 * gap), 1, 0)));
      cycles(gap);
      void'(read(line_address(22'h004800 + 22'(8 * gap), 2, 1)));
      cycles(30 - gap);
    end
    drain();
    for (int gap = 0; gap <= 24; gap++)
      if (model.fetch_count(22'h004800 + 22'(8 * gap)) != 1)
        fail($sformatf("set %h fetched %0d times with a second miss %0d cycles after the first", 22'h004800 + 22'(8 * gap),
                       model.fetch_count(22'h004800 + 22'(8 * gap)), gap));

    // a younger request to a line while an older one waits for the line
    for (int k = 0; k < 3; k++) begin
      void'(write(line_address(one_set, 3, 6)));
      void'(read(line_address(one_set, 3, 6)));
      void'(write(line_address(one_set, 0, 6)));
    end
    drain();

    // misses to different sets, each its own table line
    first_set = 22'h005600;
    for (int s = 0; s < 24; s++) void'(read(line_address(first_set + 22'(8 * s), s % 8, s)));
    drain();
    for (int s = 0; s < 24; s++)
      if (model.fetch_count(first_set + 22'(8 * s)) != 1)
        fail($sformatf("set %h fetched %0d times", first_set + 22'(8 * s), model.fetch_count(first_set + 22'(8 * s))));

    // four sets on a fresh index fit its four ways; a fifth is filled once
    same_index = 22'h0067D4;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) void'(read(line_address(same_index + 22'(s * 256), s, round)));
      drain();
    end
    for (int s = 0; s < 4; s++)
      if (model.fetch_count(same_index + 22'(s * 256)) != 1)
        fail($sformatf("set %h fetched %0d times with four ways for four sets", same_index + 22'(s * 256),
                       model.fetch_count(same_index + 22'(s * 256))));
    void'(read(line_address(same_index + 22'(4 * 256), 0, 0)));
    drain();
    void'(read(line_address(same_index + 22'(4 * 256), 1, 1)));
    drain();
    if (model.fetch_count(same_index + 22'(4 * 256)) != 1) fail("a fifth set on one index was not kept after its fill");

    // six sets on one index: replacement, then every set again
    same_index = 22'h0066C3;
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 6; s++) begin
        void'(write(line_address(same_index + 22'(s * 256), s % 8, round)));
        void'(read(line_address(same_index + 22'(s * 256), (s + 1) % 8, round)));
        cycles(30);
      end
    drain();
    for (int s = 0; s < 6; s++) void'(read(line_address(same_index + 22'(s * 256), s % 8, 0)));
    drain();

    // the unmapped range: errors, and nothing at either port
    near_before = u_near.requests;
    far_before = u_far.messages;
    for (int k = 0; k < 6; k++) begin
      bit [29:0] address;
      address = {8'hFF, 22'($urandom())};
      if (k % 2 == 1) void'(write(address));
      else void'(read(address));
    end
    drain();
    if (u_near.requests != near_before || u_far.messages != far_before)
      fail("a request into the unmapped range reached a port");

    // unmapped requests between mapped hits
    for (int k = 0; k < 8; k++) begin
      void'(read(line_address(first_set + 22'(8 * k), k % 8, 2)));
      void'(write({8'hFF, 22'($urandom())}));
    end
    drain();

    // replays of every entry, of three, then of every entry again; the short round moves the entry
    // that the second full round starts from
    begin
      int last;
      last = -1;
      replay_round(22'h007A00, TRACKER_ENTRIES, last);
      replay_round(22'h007A08, 3, last);
      replay_round(22'h007A10, TRACKER_ENTRIES, last);
      replay_round(22'h007A18, 3, last, 22'h007A00, 1);
    end
    note($sformatf("%0d vector fetches", u_near.table_reads));
  endtask

  // requests to a set after its swap committed use the vector that the commit wrote into the tag cache,
  // so they fetch nothing and its check byte raises no event
  task automatic hits_after_commit(bit [21:0] set, int segment);
    bit [31:0] corrected, uncorrectable;
    int fetches;
    u_apb.read(REG_ECC_CORRECTED, corrected);
    u_apb.read(REG_ECC_UNCORRECTABLE, uncorrectable);
    fetches = model.fetch_count(set);
    for (int l = 0; l < 4; l++) begin
      void'(read(line_address(set, segment, 16 + l)));
      void'(read(line_address(set, 0, 16 + l)));
    end
    drain();
    if (model.fetch_count(set) != fetches)
      fail($sformatf("set %h fetched %0d times after its swap committed", set, model.fetch_count(set) - fetches));
    u_apb.check(REG_ECC_CORRECTED, corrected);
    u_apb.check(REG_ECC_UNCORRECTABLE, uncorrectable);
  endtask

  // Writes go to the swap buffer during copy-in, each with its second beat 8 cycles late. Before each
  // write one more read of the near segment parks until copy-in ends, and far answers are held so
  // that copy-in lasts, so the writes find the tracker fuller each time.
  task automatic late_beats_into_buffer(bit [21:0] set, int segment);
    fmc_request reads[$];
    fmc_request writes[$];
    bit [31:0] swaps;
    int accesses;
    u_apb.read(REG_SWAPS_DONE, swaps);
    void'(read(line_address(set, 0, 0)));
    drain();
    heat(set, segment, 30, 40, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    u_mesh.late_second_fixed = 8;
    for (int k = 0; k < TRACKER_ENTRIES - 1; k++) begin
      reads.push_back(read(line_address(set, 0, 10 + k)));
      writes.push_back(write(line_address(set, segment, 20 + k)));
      wait_done(writes[k], 400);
    end
    u_mesh.late_second_fixed = 0;
    u_far.hold_answers = 1'b0;
    foreach (reads[i]) wait_done(reads[i]);
    note($sformatf("late writes into the buffer of set %h: each taken beside 1 to %0d parked reads", set,
                   reads.size()));
    poll(REG_SWAPS_DONE, '1, swaps + 1, 8000, "swap beside late writes into the buffer");
    drain();
    check_vector(set, swapped_vector(fmc_remap_code::identity_vector(), 0, segment));
  endtask

  // With an epoch of one cycle every hit finds its counter word from an older epoch and halves it
  // first, so a far segment's count stays at 1 and a threshold of 2 names no candidate. The hits are
  // taken exactly 128 cycles apart, where the epoch of the word differs from the current one in its
  // top bit alone.
  task automatic epoch_every_cycle(bit [21:0] set, int segment);
    bit [31:0] swaps;
    int near_reads_before;
    longint issue_cycle, previous;
    u_apb.write(REG_EPOCH_CYCLES, 1);
    u_apb.write(REG_SWAP_THRESHOLD, 2);
    void'(read(line_address(set, 0, 0)));
    drain();
    u_apb.read(REG_SWAPS_DONE, swaps);
    near_reads_before = u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31));
    issue_cycle = core_cycle;
    previous = -1;
    for (int k = 0; k < 4; k++) begin
      fmc_request request;
      while (core_cycle < issue_cycle + 128 * k) @(posedge core_clk);
      request = read(line_address(set, segment, k));
      wait_accepted(request, 100);
      if (previous >= 0 && request.first_beat_cycle - previous != 128)
        fail($sformatf("far hit taken %0d cycles after the one before, where the test needs 128",
                       request.first_beat_cycle - previous));
      previous = request.first_beat_cycle;
    end
    drain();
    cycles(300);
    if (u_near.count_reads(near_slot_line(set, 0), near_slot_line(set, 31)) != near_reads_before)
      fail($sformatf("set %h swapped with an epoch of one cycle and a threshold of 2", set));
    u_apb.check(REG_SWAPS_DONE, swaps);
    note($sformatf("epoch of one cycle: 4 far hits to set %h, 128 cycles apart, named no candidate", set));
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_apb.write(REG_SWAP_THRESHOLD, 32'h10);
  endtask

  `include "tb_fill_counts.svh"
  `include "tb_swap_write_grant.svh"

  task automatic run_swap();
    bit [21:0] swap_set, held_set, packed_set, rate_read_set, rate_write_set, chain_set, late_set;
    int table_writes, near_reads_before, candidate_count, late_before;
    int near_line_reads[32];
    int far_line_reads[32];
    fmc_request request;
    fmc_request during[$];
    bit [21:0] checked[$];

    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_far.latency_min = 10;
    u_far.latency_max = 30;
    swap_set = 22'h0072A5;
    held_set = 22'h0073B6;
    packed_set = 22'h0074C7;
    rate_read_set = 22'h0075D8;
    rate_write_set = 22'h0076E9;
    chain_set = 22'h0077FA;
    late_set = 22'h007B90;
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);

    // other sets take the lower ways of each index first, so the three swaps use ways 1, 3 and 2
    for (int k = 1; k <= 3; k++) begin
      if (k <= 1) void'(read(line_address(swap_set + 22'(k * 256), 0, 0)));
      void'(read(line_address(held_set + 22'(k * 256), 0, 0)));
      if (k <= 2) void'(read(line_address(packed_set + 22'(k * 256), 0, 0)));
      drain();
    end

    // two misses to one set, two cycles apart
    void'(read(line_address(swap_set, 1, 0)));
    void'(read(line_address(swap_set, 2, 1)));
    drain();
    if (model.fetch_count(swap_set) != 1) fail($sformatf("set %h fetched %0d times", swap_set, model.fetch_count(swap_set)));

    // twelve accesses to the near segment, then the far segment 3 until the count reaches 12 + 16
    for (int l = 0; l < 12; l++) begin
      void'(read(line_address(swap_set, 0, l)));
      cycles(20);
    end
    drain();
    near_reads_before = u_near.count_reads(near_slot_line(swap_set, 0), near_slot_line(swap_set, 31));
    for (int l = 0; l < 32; l++) near_line_reads[l] = u_near.count_reads(near_slot_line(swap_set, l), near_slot_line(swap_set, l));
    model.swap_sets[swap_set] = 1'b1;
    candidate_count = 0;
    for (int k = 1; k <= 40 && candidate_count == 0; k++) begin
      request = (k % 2 == 0) ? write(line_address(swap_set, 3, k % 32)) : read(line_address(swap_set, 3, k % 32));
      wait_accepted(request);
      for (int c = 0; c < (k < 25 ? 40 : 200); c++) begin
        @(posedge core_clk);
        if (u_near.count_reads(near_slot_line(swap_set, 0), near_slot_line(swap_set, 31)) != near_reads_before) begin
          candidate_count = k;
          break;
        end
      end
    end
    note($sformatf("swap copy-in began after access %0d to the far segment", candidate_count));
    if (candidate_count != 28) fail($sformatf("swap named after %0d accesses to the far segment, expected 28", candidate_count));

    // requests to both segments during copy-in; the mesh reads must not reach a port
    for (int l = 0; l < 32; l++) far_line_reads[l] = u_far.count_reads(far_slot_line(swap_set, 3, l), far_slot_line(swap_set, 3, l));
    during.push_back(write(line_address(swap_set, 0, 3)));
    during.push_back(read(line_address(swap_set, 0, 5)));
    during.push_back(write(line_address(swap_set, 3, 4)));
    during.push_back(read(line_address(swap_set, 3, 6)));
    during.push_back(read(line_address(swap_set, 0, 3)));
    during.push_back(read(line_address(swap_set, 3, 4)));
    during.push_back(read(line_address(swap_set, 0, 31)));
    during.push_back(read(line_address(swap_set, 3, 31)));
    during.push_back(read(line_address(swap_set, 3, 30)));
    wait_write_out(swap_set, 3);
    for (int l = 0; l < 32; l++) begin
      if (u_near.count_reads(near_slot_line(swap_set, l), near_slot_line(swap_set, l)) > near_line_reads[l] + 1)
        fail($sformatf("near slot line %0d of set %h read more than once during copy-in", l, swap_set));
      if (u_far.count_reads(far_slot_line(swap_set, 3, l), far_slot_line(swap_set, 3, l)) > far_line_reads[l] + 1)
        fail($sformatf("far slot line %0d of set %h read more than once during copy-in", l, swap_set));
    end
    if (u_near.count_reads(near_slot_line(swap_set, 0), near_slot_line(swap_set, 31)) - near_reads_before < 30)
      fail("copy-in read fewer than 30 near lines");

    // requests during write-out
    table_writes = model.table_word_writes;
    during.push_back(write(line_address(swap_set, 3, 7)));
    during.push_back(write(line_address(swap_set, 0, 8)));
    during.push_back(read(line_address(swap_set, 3, 4)));
    during.push_back(read(line_address(swap_set, 0, 3)));
    during.push_back(write(line_address(swap_set, 3, 7)));

    // writes and reads to both segments through write-out, commit and release
    fork
      begin
        int k;
        k = 0;
        while (model.table_word_writes == table_writes || k < 200) begin
          if (k % 2 == 0) during.push_back(write(line_address(swap_set, (k / 2) % 2 == 0 ? 0 : 3, 8 + k % 8)));
          else during.push_back(read(line_address(swap_set, (k / 2) % 2 == 0 ? 0 : 3, 8 + (k - 1) % 8)));
          cycles(3);
          k++;
          if (k > 3000) break;
        end
      end
      wait_table_write(swap_set, 3, table_writes);

      // far read hits to other sets while the engine writes segment 0 out over the transmit channel
      for (int k = 0; model.table_word_writes == table_writes && k < 400; k++) begin
        void'(read(line_address(BACKGROUND_SETS + 22'(k % BACKGROUND_COUNT), 1 + k % 7, k % 32)));
        cycles(6);
      end
    join
    check_vector(swap_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 3));
    poll(REG_SWAPS_DONE, '1, 1, 4000, "first swap");
    poll(REG_STATUS, 32'h4, 0, 4000, "swap engine idle");
    foreach (during[i]) wait_done(during[i]);

    // later requests go to the new slots
    cycles(50);
    drain();
    model.swap_sets.delete(swap_set);
    for (int l = 0; l < 8; l++) begin
      void'(read(line_address(swap_set, 3, l)));
      void'(read(line_address(swap_set, 0, l)));
    end
    void'(write(line_address(swap_set, 3, 10)));
    void'(write(line_address(swap_set, 0, 11)));
    drain();

    // evict the set from the tag cache, then use it again
    for (int k = 1; k <= 4; k++) begin
      void'(read(line_address(swap_set + 22'(k * 256), 0, 0)));
      drain();
      void'(read(line_address(swap_set, 3, 12 + k)));
      void'(read(line_address(swap_set, 0, 12 + k)));
      void'(read(line_address(swap_set, 1, 12 + k)));
      drain();
    end

    // the request that names the candidate is followed by a flood to both segments
    model.swap_sets[held_set] = 1'b1;
    for (int k = 1; k <= 15; k++) begin
      void'(read(line_address(held_set, 5, k)));
      cycles(30);
    end
    void'(read(line_address(held_set, 5, 16)));
    void'(write(line_address(held_set, 0, 5)));
    void'(read(line_address(held_set, 0, 5)));
    for (int k = 0; k < 2 * TRACKER_ENTRIES; k++) begin
      if (k % 3 == 0) void'(write(line_address(held_set, k % 2 == 0 ? 0 : 5, 17 + k % 15)));
      else void'(read(line_address(held_set, k % 2 == 0 ? 0 : 5, k % 32)));
    end
    poll(REG_SWAPS_DONE, '1, 2, 8000, "swap with requests held");
    drain();
    background_on = 1'b0;
    drain();
    check_vector(held_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 5));

    // back-to-back accesses count once each: 15 name no candidate, the 16th does
    void'(read(line_address(packed_set, 7, 0)));
    drain();
    model.swap_sets[packed_set] = 1'b1;
    near_reads_before = u_near.count_reads(near_slot_line(packed_set, 0), near_slot_line(packed_set, 31));
    for (int k = 0; k < 15; k++) begin
      if (k % 3 == 1) void'(write(line_address(packed_set, 2, k)));
      else void'(read(line_address(packed_set, 2, k)));
    end
    drain();
    cycles(300);
    if (u_near.count_reads(near_slot_line(packed_set, 0), near_slot_line(packed_set, 31)) != near_reads_before)
      fail("a swap was named after 15 accesses, below the threshold of 16");
    void'(read(line_address(packed_set, 2, 20)));
    void'(read(line_address(packed_set + 22'(3 * 256), 0, 0)));
    void'(read(line_address(packed_set + 22'(4 * 256), 0, 0)));
    void'(read(line_address(packed_set + 22'(5 * 256), 0, 0)));
    poll(REG_SWAPS_DONE, '1, 3, 4000, "swap named by the 16th back-to-back access");
    drain();
    check_vector(packed_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 2));
    u_apb.check(REG_SWAPS_CANCELLED, 0);

    // swaps beside near-hit reads and near-hit writes at the full rate
    warm_sets(WORKLOAD_SETS, WORKLOAD_COUNT);
    swap_beside_traffic(rate_read_set, 4, 0, "swap beside full-rate reads");
    swap_beside_traffic(rate_write_set, 6, 100, "swap beside full-rate writes");
    poll(REG_SWAPS_DONE, '1, 5, 4000, "swaps beside full-rate traffic");
    u_apb.check(REG_SWAPS_CANCELLED, 0);

    // writes to one line of a far segment back to back, one of the middle ones naming the candidate
    void'(read(line_address(chain_set, 0, 0)));
    drain();
    model.swap_sets[chain_set] = 1'b1;
    for (int k = 0; k < 14; k++) begin
      void'(write(line_address(chain_set, 2, k + 1)));
      cycles(30);
    end
    for (int k = 0; k < 6; k++) void'(write(line_address(chain_set, 2, 0)));
    poll(REG_SWAPS_DONE, '1, 6, 8000, "swap named among writes to one line");
    drain();
    check_vector(chain_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 2));
    hits_after_commit(chain_set, 2);

    // a swap beside near-hit writes at the full rate, half of them with their second beat 1 to 20 cycles late
    late_before = u_mesh.late_seconds;
    u_mesh.late_second_percent = 50;
    u_mesh.late_second_max = 20;
    swap_beside_traffic(late_set, 3, 100, "swap beside late second beats");
    u_mesh.late_second_percent = 0;
    u_mesh.late_second_max = 0;
    note($sformatf("swap beside late second beats: %0d writes with a late second beat", u_mesh.late_seconds - late_before));
    if (u_mesh.late_seconds - late_before < 20)
      fail($sformatf("only %0d writes had a late second beat beside the swap", u_mesh.late_seconds - late_before));
    poll(REG_SWAPS_DONE, '1, 7, 4000, "swap beside late second beats");
    checked.push_back(late_set);
    checked.push_back(chain_set);
    checked.push_back(swap_set);
    checked.push_back(held_set);
    checked.push_back(packed_set);
    checked.push_back(rate_read_set);
    checked.push_back(rate_write_set);
    model.check_memories(checked);

    late_beats_into_buffer(22'h007C31, 4);
    epoch_every_cycle(22'h007DA3, 1);
    counts_after_refill(22'h0081D3, 5);
    swap_writes_under_back_pressure(22'h0090F0, 10, 6, 22'h007A82, 75);
  endtask

  // error answers in a row to one swap's remap table write: each sends the write again, the
  // swap commits and the tag cache must still agree with the data
  task automatic table_write_errors(bit [21:0] set, int segment, int errors);
    int accesses, table_writes, fired, sent_before, sent, waited, round_trip;
    bit [27:0] line;
    bit [31:0] done, cancelled, done_after, cancelled_after;

    line = fmc_address_map::table_line(set);
    fired = u_near.arm_fired;
    sent_before = u_near.count_writes(line, line);
    table_writes = model.table_word_writes;
    u_apb.read(REG_SWAPS_DONE, done);
    u_apb.read(REG_SWAPS_CANCELLED, cancelled);
    u_apb.write(REG_CTRL, 1);
    heat(set, segment, 20, 80, accesses);
    u_apb.write(REG_CTRL, 0);

    // Armed again once each error is taken, ahead of the answer that asks for the next try. The
    // tries after the first are answered 200 cycles late, so that a release before the table holds
    // the word is seen from the ports.
    round_trip = u_near.write_round_trip;
    for (int e = 0; e < errors; e++) begin
      u_near.arm_error(1'b1, line, line);
      waited = 0;
      while (u_near.arm_fired == fired + e && waited < 8000) begin
        @(posedge core_clk);
        waited++;
      end
      u_near.write_round_trip = 200;
      if (u_near.arm_fired != fired + e + 1) begin
        fail($sformatf("error answer %0d of %0d to the table write of set %h was never sent", e + 1, errors, set));
        u_near.arm_active = 1'b0;
        break;
      end
    end
    poll(REG_STATUS, 32'h4, 0, 8000, "swap engine idle after error answers to the table write");
    if (u_near.writes_unanswered(line, line) != 0)
      fail($sformatf("swap of set %h released before its table write was answered", set));
    u_near.write_round_trip = round_trip;
    u_apb.read(REG_SWAPS_DONE, done_after);
    u_apb.read(REG_SWAPS_CANCELLED, cancelled_after);
    sent = u_near.count_writes(line, line) - sent_before;
    note($sformatf("after %0d error answers to the table write: sent %0d times, %0d swaps done, %0d cancelled, vector %h",
                   errors, sent, done_after - done, cancelled_after - cancelled, model.vector(set)));
    if (done_after - done != 1 || cancelled_after - cancelled != 0)
      fail($sformatf("%0d error answers to the table write: %0d swaps done and %0d cancelled, where the write is sent again and the swap commits",
                     errors, done_after - done, cancelled_after - cancelled));
    if (sent != errors + 1)
      fail($sformatf("%0d error answers to the table write of set %h: the write was sent %0d times, expected %0d", errors, set, sent, errors + 1));
    if (model.table_word_writes - table_writes != 1)
      fail($sformatf("%0d table words written for one swap of set %h", model.table_word_writes - table_writes, set));
    check_vector(set, swapped_vector(fmc_remap_code::identity_vector(), 0, segment));
    cycles(50);
    drain();
    model.swap_sets.delete(set);
    for (int l = 0; l < 32; l += 5) begin
      void'(read(line_address(set, 0, l)));
      void'(read(line_address(set, segment, l)));
    end
    drain();
  endtask

  // error answers to line writes of the swap engine, each of which is sent again: a write-out line
  // at each port, where the swap commits, and a write-back at each port after a cancel in copy-in
  task automatic line_write_errors(bit [21:0] out_set, bit [21:0] near_back_set, bit [21:0] far_back_set);
    int accesses, near_fired, far_fired, near_sent, far_sent;
    bit [27:0] near_line;
    bit [29:0] far_line;
    bit [31:0] done, cancelled, done_after, cancelled_after;
    fmc_request first, second;

    // write-out: b's line 31 to the near slot and a's line 31 to b's far slot
    u_far.latency_min = 10;
    u_far.latency_max = 40;
    u_apb.read(REG_SWAPS_DONE, done);
    u_apb.read(REG_SWAPS_CANCELLED, cancelled);
    u_apb.write(REG_CTRL, 1);
    heat(out_set, 6, 20, 80, accesses);
    u_apb.write(REG_CTRL, 0);
    near_line = near_slot_line(out_set, 31);
    far_line = far_slot_line(out_set, 6, 31);
    near_fired = u_near.arm_fired;
    far_fired = u_far.arm_fired;
    near_sent = u_near.count_writes(near_line, near_line);
    far_sent = u_far.count_writes(far_line, far_line);
    u_near.arm_error(1'b1, near_line, near_line);
    u_far.arm_error(1'b1, far_line, far_line);
    poll(REG_SWAPS_DONE, '1, done + 1, 8000, "swap after error answers to write-out lines");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after error answers to write-out lines");
    u_apb.read(REG_SWAPS_CANCELLED, cancelled_after);
    if (u_near.arm_fired != near_fired + 1 || u_far.arm_fired != far_fired + 1)
      fail("an error answer to a write-out line was never sent");
    if (cancelled_after != cancelled) fail("a swap was cancelled by an error answer to a write-out line");
    if (u_near.count_writes(near_line, near_line) - near_sent != 2 || u_far.count_writes(far_line, far_line) - far_sent != 2)
      fail($sformatf("write-out line 31 of set %h answered with an error and sent %0d times near and %0d far, expected twice each",
                     out_set, u_near.count_writes(near_line, near_line) - near_sent, u_far.count_writes(far_line, far_line) - far_sent));
    check_vector(out_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 6));
    cycles(50);
    drain();
    model.swap_sets.delete(out_set);
    void'(read(line_address(out_set, 0, 31)));
    void'(read(line_address(out_set, 6, 31)));
    drain();

    // write-back near: a far error answer in copy-in cancels, and a's written line 31 goes back
    u_far.latency_min = 150;
    u_far.latency_max = 200;
    u_apb.read(REG_SWAPS_DONE, done);
    u_apb.write(REG_CTRL, 1);
    heat(near_back_set, 2, 20, 80, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    u_apb.write(REG_CTRL, 0);
    first = write(line_address(near_back_set, 2, 30));
    second = write(line_address(near_back_set, 0, 31));
    wait_done(first);
    wait_done(second);
    near_line = near_slot_line(near_back_set, 31);
    near_fired = u_near.arm_fired;
    far_fired = u_far.arm_fired;
    near_sent = u_near.count_writes(near_line, near_line);
    u_near.arm_error(1'b1, near_line, near_line);
    u_far.arm_error(1'b0, far_slot_line(near_back_set, 2, 0), far_slot_line(near_back_set, 2, 31));
    u_far.hold_answers = 1'b0;
    poll(REG_SWAPS_CANCELLED, '1, cancelled + 1, 6000, "swap cancelled before a near write-back answered with an error");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after a near write-back answered with an error");
    if (u_near.arm_fired != near_fired + 1 || u_far.arm_fired != far_fired + 1)
      fail("the far copy-in error or the error answer to the near write-back was never sent");
    if (u_near.count_writes(near_line, near_line) - near_sent != 2)
      fail($sformatf("near write-back of set %h answered with an error and sent %0d times, expected twice", near_back_set,
                     u_near.count_writes(near_line, near_line) - near_sent));
    check_vector(near_back_set, fmc_remap_code::identity_vector());
    cycles(50);
    drain();
    model.swap_sets.delete(near_back_set);
    void'(read(line_address(near_back_set, 0, 31)));
    void'(read(line_address(near_back_set, 2, 30)));
    drain();

    // write-back far: a near error answer in copy-in cancels, and b's written line 30 goes back
    u_far.latency_min = 10;
    u_far.latency_max = 40;
    u_apb.write(REG_CTRL, 1);
    heat(far_back_set, 1, 20, 80, accesses, 1'b1);
    u_near.hold_answers = 1'b1;
    u_apb.write(REG_CTRL, 0);
    first = write(line_address(far_back_set, 1, 30));
    wait_done(first);
    far_line = far_slot_line(far_back_set, 1, 30);
    near_fired = u_near.arm_fired;
    far_fired = u_far.arm_fired;
    far_sent = u_far.count_writes(far_line, far_line);
    u_near.arm_error(1'b0, near_slot_line(far_back_set, 0), near_slot_line(far_back_set, 31));
    u_far.arm_error(1'b1, far_line, far_line);
    u_near.hold_answers = 1'b0;
    poll(REG_SWAPS_CANCELLED, '1, cancelled + 2, 6000, "swap cancelled before a far write-back answered with an error");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after a far write-back answered with an error");
    if (u_near.arm_fired != near_fired + 1 || u_far.arm_fired != far_fired + 1)
      fail("the near copy-in error or the error answer to the far write-back was never sent");
    if (u_far.count_writes(far_line, far_line) - far_sent != 2)
      fail($sformatf("far write-back of set %h answered with an error and sent %0d times, expected twice", far_back_set,
                     u_far.count_writes(far_line, far_line) - far_sent));
    u_apb.read(REG_SWAPS_DONE, done_after);
    if (done_after != done) fail("a swap was done where both write-back cases cancel");
    check_vector(far_back_set, fmc_remap_code::identity_vector());
    cycles(50);
    drain();
    model.swap_sets.delete(far_back_set);
    void'(read(line_address(far_back_set, 1, 30)));
    drain();
  endtask

  // answers that hold up the commit: a far write-out line answered last, then one and two error
  // answers to the remap table write
  task automatic swap_commit_answers(bit [21:0] late_set, bit [21:0] table_set, bit [21:0] retry_set);
    int accesses, table_writes;

    u_far.latency_min = 10;
    u_far.latency_max = 40;
    u_apb.write(REG_CTRL, 1);
    heat(late_set, 5, 20, 80, accesses);
    u_apb.write(REG_CTRL, 0);
    u_far.late_line = far_slot_line(late_set, 5, 1);
    u_far.late_cycles = 800;
    table_writes = model.table_word_writes;
    wait_table_write(late_set, 5, table_writes);
    u_far.late_line = '1;
    u_far.late_cycles = 0;
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after a late far answer");
    check_vector(late_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 5));
    cycles(50);
    drain();
    model.swap_sets.delete(late_set);
    void'(read(line_address(late_set, 5, 1)));
    void'(read(line_address(late_set, 0, 1)));
    drain();

    table_write_errors(table_set, 2, 1);
    table_write_errors(retry_set, 4, 2);
  endtask

  task automatic run_swap_cancel();
    bit [21:0] sets[5];
    bit [21:0] guard_set;
    int accesses, table_writes, acks;
    fmc_request first, second;
    bit [21:0] checked[$];

    sets = '{22'h0081D1, 22'h0082E2, 22'h0083F3, 22'h008404, 22'h008515};
    guard_set = 22'h008626;
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_far.noise_after_flush = 1'b1;
    u_far.latency_min = 150;
    u_far.latency_max = 200;
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);

    // an error answer during copy-in, after mesh writes merged into the buffer; swap enable is
    // cleared once copy-in runs, so that the parked requests do not name the candidate again
    heat(sets[0], 2, 20, 80, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    u_apb.write(REG_CTRL, 0);
    u_apb.check(REG_STATUS, 32'h4, 32'h4);
    first = write(line_address(sets[0], 2, 2));
    second = write(line_address(sets[0], 0, 1));
    wait_done(first);
    wait_done(second);
    u_far.arm_error(1'b0, far_slot_line(sets[0], 2, 0), far_slot_line(sets[0], 2, 31));
    u_far.hold_answers = 1'b0;
    poll(REG_SWAPS_CANCELLED, '1, 1, 6000, "swap cancelled by an error answer");
    if (u_far.arm_fired != 1) fail("the far error answer was never sent");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel");
    u_apb.check(REG_SWAPS_DONE, 0);
    check_vector(sets[0], fmc_remap_code::identity_vector());
    cycles(50);
    drain();
    model.swap_sets.delete(sets[0]);
    void'(read(line_address(sets[0], 2, 2)));
    void'(read(line_address(sets[0], 0, 1)));
    drain();

    // a link reset during copy-in, after a merged write
    u_apb.write(REG_CTRL, 1);
    heat(sets[1], 4, 20, 80, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    u_apb.write(REG_CTRL, 0);
    first = write(line_address(sets[1], 4, 9));
    wait_done(first);
    void'(read(line_address(sets[1], 0, 20)));
    void'(read(line_address(sets[1], 4, 21)));
    cycles(4);
    acks = u_far.acks_sent;
    link_reset(10);
    u_far.hold_answers = 1'b0;
    wait_link_ack(acks);
    poll(REG_SWAPS_CANCELLED, '1, 2, 6000, "swap cancelled by a link reset");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel");
    u_apb.check(REG_SWAPS_DONE, 0);
    check_vector(sets[1], fmc_remap_code::identity_vector());
    cycles(50);
    drain();
    model.swap_sets.delete(sets[1]);
    void'(read(line_address(sets[1], 4, 9)));
    drain();

    // a link reset during write-out replays it
    u_far.latency_min = 10;
    u_far.latency_max = 40;
    u_apb.write(REG_CTRL, 1);
    heat(sets[2], 6, 20, 80, accesses);
    u_apb.write(REG_CTRL, 0);
    table_writes = model.table_word_writes;
    wait_write_out(sets[2], 6);
    cycles(20);
    acks = u_far.acks_sent;
    link_reset(10);
    wait_link_ack(acks);
    wait_table_write(sets[2], 6, table_writes);
    poll(REG_SWAPS_DONE, '1, 1, 6000, "swap after a link reset in write-out");
    u_apb.check(REG_SWAPS_CANCELLED, 2);
    check_vector(sets[2], swapped_vector(fmc_remap_code::identity_vector(), 0, 6));
    for (int l = 0; l < 32; l++)
      if (u_far.count_writes(far_slot_line(sets[2], 6, l), far_slot_line(sets[2], 6, l)) == 0)
        fail($sformatf("write-out line %0d of set %h never reached the far slot", l, sets[2]));
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle");
    cycles(50);
    drain();
    model.swap_sets.delete(sets[2]);
    void'(read(line_address(sets[2], 6, 0)));
    void'(read(line_address(sets[2], 0, 0)));
    drain();

    // a near error answer during copy-in
    background_on = 1'b0;
    u_apb.write(REG_CTRL, 1);
    heat(sets[3], 1, 20, 80, accesses, 1'b1);
    u_near.hold_answers = 1'b1;
    u_apb.write(REG_CTRL, 0);
    first = write(line_address(sets[3], 1, 30));
    wait_done(first);
    u_near.arm_error(1'b0, near_slot_line(sets[3], 0), near_slot_line(sets[3], 31));
    u_near.hold_answers = 1'b0;
    poll(REG_SWAPS_CANCELLED, '1, 3, 6000, "swap cancelled by a near error answer");
    if (u_near.arm_fired != 1) fail("the near error answer was never sent");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel");
    u_apb.check(REG_SWAPS_DONE, 1);
    cycles(50);
    background_on = 1'b0;
    drain();
    model.swap_sets.delete(sets[3]);
    void'(read(line_address(sets[3], 1, 30)));
    drain();
    check_vector(sets[3], fmc_remap_code::identity_vector());

    // reads parked in copy-in, a link reset, and the candidate named again before they replay
    u_far.latency_min = 150;
    u_far.latency_max = 200;
    u_apb.write(REG_CTRL, 1);
    background_on = 1'b1;
    heat(sets[4], 3, 20, 80, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    void'(read(line_address(sets[4], 0, 12)));
    void'(read(line_address(sets[4], 3, 13)));
    cycles(10);
    acks = u_far.acks_sent;
    link_reset(6);
    u_far.hold_answers = 1'b0;
    for (int k = 0; k < 24; k++) begin
      if (k % 2 == 1) void'(write(line_address(sets[4], 3, k)));
      else void'(read(line_address(sets[4], 3, k)));
    end
    wait_link_ack(acks);
    poll(REG_SWAPS_CANCELLED, '1, 4, 6000, "swap cancelled by a link reset with reads parked");
    poll(REG_SWAPS_DONE, '1, 2, 10000, "swap named again after the cancel");
    u_apb.write(REG_CTRL, 0);
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle");
    cycles(50);
    background_on = 1'b0;
    drain();
    model.swap_sets.delete(sets[4]);
    check_vector(sets[4], swapped_vector(fmc_remap_code::identity_vector(), 0, 3));
    void'(read(line_address(sets[4], 3, 12)));
    void'(read(line_address(sets[4], 0, 13)));
    drain();

    // a near error answer in copy-in while full-rate near-hit writes make the swap engine wait for
    // its turns; the mesh must keep the full rate once the engine is idle
    u_far.latency_min = 10;
    u_far.latency_max = 40;
    u_near.read_round_trip = STATED_ROUND_TRIP;
    u_near.write_round_trip = STATED_ROUND_TRIP;
    warm_sets(WORKLOAD_SETS, WORKLOAD_COUNT);
    void'(read(line_address(guard_set, 0, 0)));
    drain();
    u_apb.write(REG_CTRL, 1);
    u_near.arm_error(1'b0, near_slot_line(guard_set, 16), near_slot_line(guard_set, 31));
    heat(guard_set, 5, 2, 200, accesses, 1'b1);
    fork
      u_apb.write(REG_CTRL, 0);
    join_none
    begin
      longint start_cycle;
      int window_count;
      bit [29:0] address;
      fmc_request writes[$];
      start_cycle = core_cycle;
      while (core_cycle - start_cycle < 4000) begin
        if (u_mesh.queue.size() < 2) begin
          address = line_address(WORKLOAD_SETS + 22'(workload_line % WORKLOAD_COUNT), 0, (workload_line / WORKLOAD_COUNT) % 32);
          workload_line++;
          writes.push_back(write(address));
        end
        @(posedge core_clk);
      end
      drain();
      window_count = 0;
      foreach (writes[i]) if (writes[i].first_beat_cycle >= start_cycle + 3000 && writes[i].first_beat_cycle < start_cycle + 4000) window_count++;
      note($sformatf("%0d writes taken in the last 1000 cycles after a cancel under full-rate writes", window_count));
      if (window_count < 490)
        fail($sformatf("%0d writes taken in the 1000 cycles after a cancel, where the full rate gives 500", window_count));
    end
    drain();
    if (u_near.arm_fired != 2) fail("the near error answer in copy-in under full-rate writes was never sent");
    poll(REG_SWAPS_CANCELLED, '1, 5, 6000, "swap cancelled under full-rate writes");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel under full-rate writes");
    check_vector(guard_set, fmc_remap_code::identity_vector());
    model.swap_sets.delete(guard_set);
    void'(read(line_address(guard_set, 5, 1)));
    void'(read(line_address(guard_set, 0, 17)));
    drain();
    swap_commit_answers(22'h008737, 22'h008848, 22'h008959);
    line_write_errors(22'h008A6A, 22'h008B7B, 22'h008C8C);
    foreach (sets[i]) checked.push_back(sets[i]);
    checked.push_back(guard_set);
    checked.push_back(22'h008737);
    checked.push_back(22'h008848);
    checked.push_back(22'h008959);
    checked.push_back(22'h008A6A);
    checked.push_back(22'h008B7B);
    checked.push_back(22'h008C8C);
    model.check_memories(checked);
  endtask

  task automatic run_ecc();
    bit [21:0] sets[10];
    fmc_request requests[$];
    sets = '{22'h009101, 22'h009212, 22'h009323, 22'h009434, 22'h009545,
             22'h009656, 22'h009767, 22'h009878, 22'h009989, 22'h009A9A};

    // single errors: a vector bit, check bits 2 and 6, a spare bit, a tag bit
    near_memory.set_table_word(sets[0], fmc_remap_code::identity_word(sets[0]) ^ (64'b1 << 23));
    near_memory.set_table_word(sets[1], fmc_remap_code::identity_word(sets[1]) ^ (64'b1 << 58));
    near_memory.set_table_word(sets[2], fmc_remap_code::identity_word(sets[2]) ^ (64'b1 << 62));
    near_memory.set_table_word(sets[3], fmc_remap_code::identity_word(sets[3]) ^ (64'b1 << 3));
    near_memory.set_table_word(sets[4], fmc_remap_code::identity_word(sets[4]) ^ (64'b1 << 45));
    // check bit 7 is not read
    near_memory.set_table_word(sets[5], fmc_remap_code::identity_word(sets[5]) ^ (64'b1 << 63));
    // uncorrectable: a double error, a clear valid bit, another set's tag
    near_memory.set_table_word(sets[6], fmc_remap_code::identity_word(sets[6]) ^ (64'b1 << 20) ^ (64'b1 << 30));
    near_memory.set_table_word(sets[7], fmc_remap_code::word(sets[7], fmc_remap_code::identity_vector(), 1'b0));
    near_memory.set_table_word(sets[8], fmc_remap_code::identity_word(sets[8] ^ 22'h000100));
    // a double error in the check byte alone
    near_memory.set_table_word(sets[9], fmc_remap_code::identity_word(sets[9]) ^ (64'b1 << 57) ^ (64'b1 << 60));
    for (int s = 6; s < 10; s++) model.uncorrectable_sets[sets[s]] = 1'b1;

    for (int s = 0; s < 10; s++) begin
      void'(read(line_address(sets[s], 2, 0)));
      void'(read(line_address(sets[s], 0, 1)));
      void'(write(line_address(sets[s], 5, 2)));
      void'(read(line_address(sets[s], 7, 3)));
    end
    drain();
    u_apb.check(REG_ECC_CORRECTED, 5);
    u_apb.check(REG_ECC_UNCORRECTABLE, 4);

    // an uncorrectable word is not cached: the next request fetches it again
    void'(read(line_address(sets[6], 1, 4)));
    drain();
    if (model.fetch_count(sets[6]) != 2) fail($sformatf("set %h fetched %0d times, expected 2", sets[6], model.fetch_count(sets[6])));
    u_apb.check(REG_ECC_UNCORRECTABLE, 5);

    // a vector fetch answered with an error: the waiting requests fail, and the set is fetched again later;
    // a clean fill goes first, so the error cannot be left over from an uncorrectable word
    void'(read(line_address(22'h009CBC, 1, 0)));
    drain();
    model.uncorrectable_sets[22'h009BAB] = 1'b1;
    u_near.arm_error(1'b0, fmc_address_map::table_line(22'h009BAB), fmc_address_map::table_line(22'h009BAB));
    void'(read(line_address(22'h009BAB, 0, 0)));
    void'(write(line_address(22'h009BAB, 3, 1)));
    drain();
    if (u_near.arm_fired != 1) fail("the vector fetch was not answered with an error");
    model.uncorrectable_sets.delete(22'h009BAB);
    void'(read(line_address(22'h009BAB, 3, 1)));
    void'(read(line_address(22'h009BAB, 0, 0)));
    drain();
    if (model.fetch_count(22'h009BAB) != 2) fail("a vector answered with an error was kept in the tag cache");

    // repaired words are used
    for (int s = 6; s < 10; s++) begin
      near_memory.set_table_word(sets[s], fmc_remap_code::identity_word(sets[s]));
      model.uncorrectable_sets.delete(sets[s]);
      void'(read(line_address(sets[s], 3, 5)));
      void'(write(line_address(sets[s], 4, 6)));
    end
    drain();
    for (int s = 0; s < 6; s++) begin
      void'(read(line_address(sets[s], 2, 7)));
      void'(read(line_address(sets[s], 5, 2)));
    end
    drain();
    u_apb.check(REG_ECC_CORRECTED, 5);
    u_apb.check(REG_ECC_UNCORRECTABLE, 5);
    u_apb.check(REG_SWAPS_DONE, 0);
  endtask

  // mesh_req_ready must stay low while the table initialization writes
  bit init_watch = 1'b0;
  bit init_seen = 1'b0;
  int init_lines_taken = 0;

  always @(posedge core_clk) begin
    if (init_watch && core_rst_n) begin
      if (near_req_valid && near_req_write && near_req_addr >= fmc_address_map::TABLE_LINE && near_req_mask == '1) begin
        init_seen = 1'b1;
        if (near_req_ready && near_req_last) init_lines_taken++;
      end
      if (init_seen && init_lines_taken < 2 && mesh_req_ready) fail("mesh_req_ready high during the table initialization");
    end
  end

  // whole table lines written by the initialization, by the cycle in which each beat was taken
  bit init_log_on = 1'b0;
  longint init_beat_cycles[$];

  always @(posedge core_clk) begin
    if (init_log_on && core_rst_n && near_req_valid === 1'b1 && near_req_ready === 1'b1 && near_req_write === 1'b1 &&
        near_req_addr >= fmc_address_map::TABLE_LINE && near_req_mask === '1)
      init_beat_cycles.push_back(core_cycle);
  end

  // INIT_START writes at the APB pins, as counts of the core edges before the APB edge that began the
  // setup phase and before the one that completed the access. The pins are read at the falling edge,
  // because the master drives them right after the rising one.
  longint apb_edge_cycle = 0;
  longint init_setup_cycle = -1;
  longint init_done_cycle = -1;
  bit init_completing = 1'b0;

  always @(negedge apb_pclk) begin
    init_completing = 1'b0;
    if (apb_presetn === 1'b1 && apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr === REG_INIT_START) begin
      if (apb_penable !== 1'b1) init_setup_cycle = apb_edge_cycle;
      else if (apb_pready === 1'b1) init_completing = 1'b1;
    end
  end

  always @(posedge apb_pclk) begin
    if (init_completing) init_done_cycle = core_cycle;
    apb_edge_cycle = core_cycle;
  end

  // The command cannot start before the setup phase of its APB write, and it has started before that
  // write completes and before the first table line beat is taken. A round is placed only where its
  // beats fall outside that window.
  localparam int BOTH_BEFORE = 0;
  localparam int BETWEEN = 1;
  localparam int FIRST_AFTER = 2;
  localparam int UNDECIDED = 3;

  function automatic int init_place(fmc_request owed, longint first_line_beat);
    longint started_by;
    started_by = init_done_cycle < first_line_beat ? init_done_cycle : first_line_beat;
    if (owed.second_beat_cycle < init_setup_cycle) return BOTH_BEFORE;
    if (owed.first_beat_cycle < init_setup_cycle && owed.second_beat_cycle >= started_by) return BETWEEN;
    if (owed.first_beat_cycle >= started_by) return FIRST_AFTER;
    return UNDECIDED;
  endfunction

  function automatic string init_place_name(int place);
    case (place)
      BOTH_BEFORE: return "both beats before the command";
      BETWEEN: return "command between the beats";
      FIRST_AFTER: return "command before the first beat";
      default: return "not placed by the pins";
    endcase
  endfunction

  // One table line is initialized while a write's second beat is owed. INIT_START is written a few
  // cycles after the first beat, and the beat is offered only once that APB write has completed, so
  // the command has started by then. A near write was decided before the start and holds the near
  // port against the command.
  task automatic init_between_beats(bit [21:0] traffic_set, bit [21:0] init_sets);
    int delays[3] = '{1, 3, 10};
    int gaps[2] = '{4, 12};
    int index;
    int lines_before;
    int place;
    bit [21:0] first;
    fmc_request owed, behind, other;
    longint acknowledged, last_init_beat;
    string outcome;
    void'(read(line_address(traffic_set, 0, 0)));
    drain();
    index = 0;
    for (int far = 0; far < 2; far++)
      foreach (gaps[g])
        foreach (delays[d]) begin
          bit [29:0] address;
          first = init_sets + 22'(8 * index);
          for (int s = 0; s < 8; s++) near_memory.set_table_word(first + 22'(s), 64'hFEED_0000_0000_0000 | 64'(index * 8 + s));
          u_apb.write(REG_INIT_FIRST, 32'(first));
          u_apb.write(REG_INIT_COUNT, 8);
          lines_before = model.table_line_writes;
          address = line_address(traffic_set, far ? 1 + index % 7 : 0, 1 + index);
          u_mesh.hold_second = 1'b1;
          owed = write(address);
          behind = read(address);
          other = read(line_address(traffic_set, 0, 31 - index));
          wait_first_beat(owed);
          cycles(gaps[g]);
          init_beat_cycles.delete();
          init_setup_cycle = -1;
          init_done_cycle = -1;
          init_log_on = 1'b1;
          u_apb.write(REG_INIT_START, 1);
          acknowledged = core_cycle;
          cycles(delays[d]);
          u_mesh.hold_second = 1'b0;
          poll(REG_STATUS, 32'h1, 0, 4000, "table initialization between a write's beats");
          drain();
          init_log_on = 1'b0;

          outcome = $sformatf("init between beats, %s write, gap %0d, delay %0d: first beat %0d, INIT_START from %0d to %0d, second beat %0d",
                              far ? "far" : "near", gaps[g], delays[d], owed.first_beat_cycle, init_setup_cycle, init_done_cycle,
                              owed.second_beat_cycle);
          if (init_beat_cycles.size() != 2 || model.table_line_writes != lines_before + 1) begin
            fail($sformatf("%s: %0d table line beats and %0d lines written, expected 2 and 1", outcome, init_beat_cycles.size(),
                           model.table_line_writes - lines_before));
            last_init_beat = core_cycle;
          end else begin
            last_init_beat = init_beat_cycles[1];
            outcome = $sformatf("%s, table line at %0d and %0d", outcome, init_beat_cycles[0], init_beat_cycles[1]);
          end
          if (!far) outcome = $sformatf("%s, write at the near port %0d", outcome, owed.port_cycle);
          place = init_place(owed, init_beat_cycles.size() > 0 ? init_beat_cycles[0] : core_cycle);
          note($sformatf("%s, next first beats %0d and %0d: %s", outcome, behind.first_beat_cycle, other.first_beat_cycle,
                         init_place_name(place)));
          if (place != BETWEEN) fail($sformatf("%s: the pins do not place the command between the beats", outcome));
          for (int s = 0; s < 8; s++)
            if (near_memory.table_word(first + 22'(s)) != fmc_remap_code::identity_word(first + 22'(s)))
              fail($sformatf("%s: remap word of set %h not initialized", outcome, first + 22'(s)));
          if (owed.second_beat_cycle <= acknowledged) fail($sformatf("%s: the second beat came before the command", outcome));
          if (behind.first_beat_cycle >= acknowledged && behind.first_beat_cycle <= last_init_beat)
            fail($sformatf("%s: a first beat was taken in cycle %0d while the initialization ran", outcome, behind.first_beat_cycle));
          if (other.first_beat_cycle >= acknowledged && other.first_beat_cycle <= last_init_beat)
            fail($sformatf("%s: a first beat was taken in cycle %0d while the initialization ran", outcome, other.first_beat_cycle));
          if (!far && init_beat_cycles.size() > 0 && init_beat_cycles[0] < owed.port_cycle)
            fail($sformatf("%s: the initialization took the near port ahead of the write accepted before it", outcome));
          index++;
        end
  endtask

  // one table line of garbage words, and the registers of its initialization
  bit init_written;

  task automatic prepare_init(bit [21:0] first);
    for (int s = 0; s < 8; s++) near_memory.set_table_word(first + 22'(s), 64'hFACE_0000_0000_0000 | 64'(s));
    u_apb.write(REG_INIT_FIRST, 32'(first));
    u_apb.write(REG_INIT_COUNT, 8);
    init_beat_cycles.delete();
    init_setup_cycle = -1;
    init_done_cycle = -1;
    init_log_on = 1'b1;
  endtask

  task automatic launch_init();
    init_written = 1'b0;
    fork
      begin
        u_apb.write(REG_INIT_START, 1);
        init_written = 1'b1;
      end
    join_none
  endtask

  task automatic finish_init(bit [21:0] first, string what);
    while (!init_written) cycles(1);
    poll(REG_STATUS, 32'h1, 0, 4000, what);
    drain();
    init_log_on = 1'b0;
    for (int s = 0; s < 8; s++)
      if (near_memory.table_word(first + 22'(s)) != fmc_remap_code::identity_word(first + 22'(s)))
        fail($sformatf("%s: remap word of set %h not initialized", what, first + 22'(s)));
  endtask

  // Rounds around the command's start. The APB clock runs at 1 ns here, faster than the core, so that
  // the window of the APB write is about ten core cycles long. The register handshake synchronizes
  // both ways, so its function does not depend on the ratio of the clocks.
  typedef struct {
    bit write_first;
    int lead;
    int delay;
  } init_round_t;

  task automatic init_at_first_beat(bit [21:0] traffic_set, bit [21:0] init_sets);
    // write first: INIT_START is written lead cycles after the first beat; otherwise the write is
    // offered lead cycles after INIT_START
    init_round_t plan[18] = '{
      '{1'b1, 0, 1}, '{1'b1, 2, 1}, '{1'b0, 4, 1}, '{1'b0, 12, 1},
      '{1'b1, 0, 3}, '{1'b1, 4, 3}, '{1'b0, 4, 3}, '{1'b0, 12, 3},
      '{1'b1, 0, 10}, '{1'b1, 2, 10}, '{1'b1, 4, 10}, '{1'b0, 4, 10}, '{1'b0, 12, 10},
      '{1'b1, 0, 20}, '{1'b1, 2, 20}, '{1'b1, 6, 20}, '{1'b0, 4, 20}, '{1'b0, 12, 20}};
    int places[4];
    int round, window, shortest, longest, offered_after;
    fmc_request owed, behind;
    longint first_line_beat, last_line_beat, running_from;
    string what, outcome, unplaced;

    @(posedge apb_pclk);
    apb_half_ns = 0.5;
    cycles(8);
    foreach (places[p]) places[p] = 0;
    unplaced = "";
    shortest = 1000;
    longest = 0;
    offered_after = 0;
    round = 0;
    for (int far = 0; far < 2; far++)
      foreach (plan[r]) begin
        bit [21:0] first;
        bit [29:0] address;
        int place;
        first = init_sets + 22'(8 * round);
        address = line_address(traffic_set, far ? 1 + round % 7 : 0, 8 + round % 24);
        round++;
        prepare_init(first);
        if (plan[r].write_first) begin
          u_mesh.late_second_fixed = plan[r].delay;
          owed = write(address);
          behind = read(address);
          wait_first_beat(owed);
          u_mesh.late_second_fixed = 0;
          cycles(plan[r].lead);
          launch_init();
        end else begin
          launch_init();
          cycles(plan[r].lead);
          u_mesh.late_second_fixed = plan[r].delay;
          owed = write(address);
          behind = read(address);
          wait_first_beat(owed);
          u_mesh.late_second_fixed = 0;
        end
        finish_init(first, "table initialization near a write's first beat");

        what = $sformatf("%s write, %s %0d, delay %0d", far ? "far" : "near",
                         plan[r].write_first ? "INIT_START after the first beat by" : "write after INIT_START by",
                         plan[r].lead, plan[r].delay);
        outcome = $sformatf("init near a first beat, %s: first beat %0d, second beat %0d, INIT_START from %0d to %0d", what,
                            owed.first_beat_cycle, owed.second_beat_cycle, init_setup_cycle, init_done_cycle);
        if (init_beat_cycles.size() != 2) begin
          fail($sformatf("%s: %0d table line beats, expected 2", outcome, init_beat_cycles.size()));
          continue;
        end
        window = int'(init_done_cycle - init_setup_cycle);
        if (window < shortest) shortest = window;
        if (window > longest) longest = window;
        first_line_beat = init_beat_cycles[0];
        last_line_beat = init_beat_cycles[1];
        running_from = first_line_beat < init_done_cycle ? first_line_beat : init_done_cycle;
        place = init_place(owed, first_line_beat);
        places[place]++;
        if (place == UNDECIDED) unplaced = {unplaced, unplaced == "" ? "" : "; ", what};
        outcome = $sformatf("%s, table line at %0d and %0d", outcome, first_line_beat, last_line_beat);
        if (!far) outcome = $sformatf("%s, write at the near port %0d", outcome, owed.port_cycle);
        if (!plan[r].write_first) begin
          outcome = $sformatf("%s, write offered in %0d", outcome, owed.offer_cycle);
          if (owed.offer_cycle >= running_from) begin
            offered_after++;
            outcome = {outcome, " after the command had started"};
          end
        end
        note($sformatf("%s, read behind it %0d: %s, start in cycles %0d to %0d", outcome, behind.first_beat_cycle,
                       init_place_name(place), init_setup_cycle, running_from - 1));
        if (owed.first_beat_cycle >= running_from && owed.first_beat_cycle <= last_line_beat)
          fail($sformatf("%s: its first beat was taken while the initialization ran", outcome));
        if (behind.first_beat_cycle >= running_from && behind.first_beat_cycle <= last_line_beat)
          fail($sformatf("%s: the read's first beat was taken while the initialization ran", outcome));
        if (!far && owed.first_beat_cycle + 4 < init_setup_cycle && first_line_beat < owed.port_cycle)
          fail($sformatf("%s: the initialization took the near port ahead of a write decided before it", outcome));
      end
    @(posedge apb_pclk);
    apb_half_ns = 5.0;
    cycles(8);

    note($sformatf("init near a first beat: INIT_START writes from setup to completion in %0d to %0d core cycles", shortest, longest));
    note($sformatf("init near a first beat: of %0d rounds, %0d with both beats before the command, %0d with the command between the beats, %0d with the command before the first beat, %0d not placed by the pins",
                   round, places[BOTH_BEFORE], places[BETWEEN], places[FIRST_AFTER], places[UNDECIDED]));
    note($sformatf("init near a first beat: %0d writes offered after the command had started", offered_after));
    if (places[UNDECIDED] > 0)
      note($sformatf("init near a first beat: not placed by the pins, each with a beat taken inside the window of its INIT_START write: %s", unplaced));
    if (places[BETWEEN] == 0) fail("init near a first beat: the pins place no round's command between a write's beats");
    if (places[BOTH_BEFORE] == 0) fail("init near a first beat: the pins place no round's command after both beats");
    if (places[FIRST_AFTER] == 0) fail("init near a first beat: the pins place no round's command before the first beat");
    if (offered_after == 0) fail("init near a first beat: no write was offered after the command had started");
  endtask

  // one error for each access that does not read the expected revision, so the run goes on
  task automatic check_revision(string when, int wait_limit = 0);
    bit [31:0] value;
    bit error;
    bit [31:0] expected;
    if (release_major < 0 || release_minor < 0 || metal_revision < 0) begin
      fail($sformatf("REVISION %s: no expected release given (+release_major=N +release_minor=N +metal_revision=N)", when));
      return;
    end
    expected = {8'h00, 8'(release_major), 8'(release_minor), 4'h0, 4'(metal_revision)};
    u_apb.access(1'b0, REG_REVISION, '0, value, error);
    if (error || value != expected)
      fail($sformatf("REVISION %s: read %h with pslverr %0d, expected %h without", when, value, error, expected));
    else if (wait_limit > 0 && u_apb.last_wait_cycles > wait_limit)
      fail($sformatf("REVISION %s: read took %0d APB cycles", when, u_apb.last_wait_cycles));
  endtask

  task automatic run_apb();
    bit [31:0] patterns[3] = '{32'h5555_5555, 32'hAAAA_AAAA, 32'hFFFF_FFFF};
    real apb_halves[9] = '{1.5, 1.7, 2.1, 2.6, 3.3, 4.1, 6.2, 8.3, 12.5};
    int init_lines;
    bit [31:0] value;
    bit [21:0] init_first;
    bit [21:0] checked[$];
    fmc_request replayed;

    // defaults
    u_apb.check(REG_ID, ID_VALUE);
    check_revision("after reset");
    u_apb.check(REG_CTRL, 32'h1, 32'h1);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h10, 32'h7F);
    u_apb.check(REG_EPOCH_CYCLES, 32'h0001_0000, 32'h00FF_FFFF);
    u_apb.check(REG_INIT_FIRST, 0, 32'h003F_FFFF);
    u_apb.check(REG_INIT_COUNT, 32'h0040_0000, 32'h007F_FFFF);
    u_apb.check(REG_STATUS, 32'hA, 32'hF);
    u_apb.check(REG_SWAPS_DONE, 0);
    u_apb.check(REG_SWAPS_CANCELLED, 0);
    u_apb.check(REG_ECC_CORRECTED, 0);
    u_apb.check(REG_ECC_UNCORRECTABLE, 0);

    // accesses during traffic
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);
    u_apb.write(REG_SWAP_THRESHOLD, 32'h25);
    u_apb.write(REG_EPOCH_CYCLES, 32'h00AB_CDEF);
    u_apb.write(REG_INIT_FIRST, 32'h0012_3450);
    u_apb.write(REG_INIT_COUNT, 32'h0000_0100);
    u_apb.write(REG_CTRL, 32'h0);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h25, 32'h7F);
    u_apb.check(REG_EPOCH_CYCLES, 32'h00AB_CDEF, 32'h00FF_FFFF);
    u_apb.check(REG_INIT_FIRST, 32'h0012_3450, 32'h003F_FFFF);
    u_apb.check(REG_INIT_COUNT, 32'h0000_0100, 32'h007F_FFFF);
    u_apb.check(REG_CTRL, 32'h0, 32'h1);
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.check(REG_CTRL, 32'h1, 32'h1);

    // every field bit both ways
    foreach (patterns[i]) begin
      u_apb.write(REG_SWAP_THRESHOLD, patterns[i]);
      u_apb.write(REG_EPOCH_CYCLES, ~patterns[i]);
      u_apb.write(REG_INIT_FIRST, patterns[i]);
      u_apb.write(REG_INIT_COUNT, ~patterns[i]);
      u_apb.check(REG_SWAP_THRESHOLD, patterns[i], 32'h7F);
      u_apb.check(REG_EPOCH_CYCLES, ~patterns[i], 32'h00FF_FFFF);
      u_apb.check(REG_INIT_FIRST, patterns[i], 32'h003F_FFFF);
      u_apb.check(REG_INIT_COUNT, ~patterns[i], 32'h007F_FFFF);
    end
    u_apb.write(REG_SWAP_THRESHOLD, 32'h25);
    u_apb.write(REG_EPOCH_CYCLES, 32'h00AB_CDEF);

    // read-only registers ignore writes
    begin
      bit [31:0] ignored;
      bit error;
      foreach (patterns[i]) begin
        u_apb.access(1'b1, REG_REVISION, patterns[i], ignored, error);
        if (error) fail($sformatf("write of %h to REVISION completed with pslverr", patterns[i]));
      end
      u_apb.access(1'b1, REG_ID, 32'h0, ignored, error);
      if (error) fail("write to ID completed with pslverr");
    end
    u_apb.check(REG_ID, ID_VALUE);
    check_revision("after writes to it");

    // addresses not listed
    u_apb.write(12'h034, 32'hFFFF_FFFF, 1'b1);
    u_apb.write(12'h800, 32'hFFFF_FFFF, 1'b1);
    u_apb.write(12'hFFC, 32'h0, 1'b1);
    u_apb.read(12'h034, value, 1'b1);
    u_apb.read(12'h03C, value, 1'b1);
    u_apb.read(12'h400, value, 1'b1);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h25, 32'h7F);
    u_apb.check(REG_CTRL, 32'h1, 32'h1);

    // CTRL must hold its value through accesses to other registers, at APB periods from 3 to 25 ns
    foreach (apb_halves[i]) begin
      apb_half_ns = apb_halves[i];
      cycles(8);
      u_apb.write(REG_CTRL, 32'h0);
      u_apb.check(REG_CTRL, 32'h0, 32'h1);
      u_apb.write(REG_SWAP_THRESHOLD, 32'h25);
      u_apb.read(REG_SWAPS_DONE, value);
      u_apb.check(REG_CTRL, 32'h0, 32'h1);
      u_apb.write(REG_CTRL, 32'h1);
      u_apb.check(REG_CTRL, 32'h1, 32'h1);
      u_apb.write(REG_EPOCH_CYCLES, 32'h00AB_CDEF);
      u_apb.read(REG_STATUS, value);
      u_apb.check(REG_CTRL, 32'h1, 32'h1);
    end
    apb_half_ns = 5.0;
    cycles(8);

    // table initialization over two lines of sets whose words are garbage
    init_first = 22'h00A0C8;
    for (int s = 0; s < 16; s++) near_memory.set_table_word(init_first + 22'(s), 64'h0123_4567_89AB_CDEF * (s + 1));
    u_apb.write(REG_INIT_FIRST, 32'(init_first));
    u_apb.write(REG_INIT_COUNT, 16);
    init_watch = 1'b1;
    u_apb.write(REG_INIT_START, 1);
    poll(REG_STATUS, 32'h1, 0, 4000, "table initialization");
    init_watch = 1'b0;
    if (!init_seen) fail("the table initialization wrote no whole table line");
    if (model.table_line_writes != 2) fail($sformatf("table initialization wrote %0d lines, expected 2", model.table_line_writes));
    for (int s = 0; s < 16; s++)
      if (near_memory.table_word(init_first + 22'(s)) != fmc_remap_code::identity_word(init_first + 22'(s)))
        fail($sformatf("remap word of set %h not initialized", init_first + 22'(s)));
    for (int s = 0; s < 16; s++) begin
      void'(read(line_address(init_first + 22'(s), s % 8, s)));
      void'(write(line_address(init_first + 22'(s), 0, s)));
    end
    drain();

    // the initialization started between a write's two beats
    background_on = 1'b0;
    init_between_beats(22'h00A1E0, 22'h00A200);
    init_at_first_beat(22'h00A1E0, 22'h00A260);

    // an initialization of 2^20 + 8 sets is still busy after 400 cycles; the core reset below ends it
    drain();
    u_apb.write(REG_INIT_FIRST, 32'h0030_0000);
    u_apb.write(REG_INIT_COUNT, 32'h0010_0008);
    init_lines = model.table_line_writes;

    // a miss whose vector comes back while the initialization runs would name a candidate at
    // threshold 1, but the swap engine is busy, so no swap may start
    u_apb.write(REG_SWAP_THRESHOLD, 32'h01);
    u_near.hold_answers = 1'b1;
    replayed = read(line_address(22'h00B3C4, 3, 0));
    cycles(40);
    u_apb.write(REG_INIT_START, 1);
    cycles(20);
    u_near.hold_answers = 1'b0;
    wait_done(replayed);
    cycles(400);
    u_apb.check(REG_STATUS, 32'h1, 32'h5);
    u_apb.check(REG_SWAPS_DONE, 0);
    if (model.table_line_writes < init_lines + 8) fail("the long table initialization wrote almost nothing");
    u_apb.write(REG_SWAP_THRESHOLD, 32'h25);

    // a core register while the core is in reset
    core_rst_n = 1'b0;
    model.core_reset();
    u_far.stale = 1'b1;
    u_far.reset_cycle = u_far.link_cycle;
    cycles(4);
    u_apb.read(REG_CTRL, value, 1'b1);
    if (u_apb.last_wait_cycles > 2) fail($sformatf("CTRL read during core reset took %0d cycles", u_apb.last_wait_cycles));
    u_apb.write(REG_SWAP_THRESHOLD, 32'h33, 1'b1);
    if (u_apb.last_wait_cycles > 2) fail($sformatf("write during core reset took %0d cycles", u_apb.last_wait_cycles));
    u_apb.read(REG_STATUS, value, 1'b1);
    u_apb.check(REG_ID, ID_VALUE);
    check_revision("during the core reset", 2);
    cycles(4);
    core_rst_n = 1'b1;
    wait_core_ready();
    u_apb.check(REG_STATUS, 32'h0, 32'h1);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h25, 32'h7F);
    u_apb.check(REG_EPOCH_CYCLES, 32'h00AB_CDEF, 32'h00FF_FFFF);
    void'(read(line_address(init_first, 1, 1)));
    drain();
    checked.push_back(init_first);
    model.check_memories(checked);
  endtask

  // A core reset cuts a write between its beats, with near reads outstanding. The reset comes in a
  // cycle from the one after the first beat to the one in which the late second beat is offered. The
  // mesh drops the owed beat with the reset, so nothing of that write may reach a port and its line
  // keeps its data. The request presented from the first cycle after the reset, a read of the line or
  // a new write to it, must be the first one taken, as a first beat, and answered.
  task automatic reset_between_beats(bit [21:0] set, int index, bit far, int late, int after, bit write_first);
    bit [29:0] address;
    fmc_request owed, first, check;
    fmc_request outstanding[$];
    int cut_before;
    string what;
    address = line_address(set, far ? 1 + index % 7 : 0, 5 + index);
    what = $sformatf("core reset %0d cycles after the first beat of a %s write whose second beat is %0d cycles late",
                     after, far ? "far" : "near", late);
    void'(read(line_address(set, far ? 1 + index % 7 : 0, 0)));
    drain();
    u_near.read_round_trip = 40;
    for (int k = 0; k < 4; k++) outstanding.push_back(read(line_address(set, 0, 10 + k)));
    cut_before = u_mesh.cut_writes;
    u_mesh.late_second_fixed = late;
    owed = write(address);
    wait_first_beat(owed);
    u_mesh.late_second_fixed = 0;
    while (core_cycle < owed.first_beat_cycle + after + 1) @(negedge core_clk);

    core_rst_n = 1'b0;
    model.core_reset();
    u_far.stale = 1'b1;
    u_far.reset_cycle = u_far.link_cycle;
    note($sformatf("%s: first beat in cycle %0d, reset asserted after cycle %0d", what, owed.first_beat_cycle, core_cycle - 1));
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    u_mesh.queue.delete();
    first = write_first ? write(address) : read(address);
    check = read(address);
    core_rst_n = 1'b1;
    wait_core_ready();
    u_near.read_round_trip = STATED_ROUND_TRIP;

    if (owed.accepted || !owed.dropped || u_mesh.cut_writes != cut_before + 1)
      fail($sformatf("%s: the write was not cut by the reset", what));
    foreach (outstanding[k])
      if (!outstanding[k].dropped) fail($sformatf("%s: read %0d before it was not outstanding at the reset", what, k));
    if (first.first_beat_cycle != u_mesh.ready_rise_cycle)
      fail($sformatf("%s: the %s presented since the reset was not taken when mesh_req_ready rose", what,
                     write_first ? "write" : "read"));
    wait_done(check);
    drain();
    note($sformatf("%s: the %s presented since the reset was taken in cycle %0d, as mesh_req_ready rose", what,
                   write_first ? "write" : "read", first.first_beat_cycle));
  endtask

  task automatic run_reset_core();
    bit [21:0] hot_set, aged_set;
    fmc_request first, request;
    fmc_request far_reads[$];
    int flushes, acks, reads_before, last, number;
    bit [21:0] checked[$];

    hot_set = 22'h00B1E1;
    aged_set = 22'h00B2F2;

    // power-up, then a core reset while the first flush still waits for its acknowledgement;
    // that acknowledgement comes after the next flush and must not bring the link up
    u_far.acks_allowed = 0;
    flushes = u_far.flushes;
    acks = u_far.acks_sent;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    d2d_rst_n = 1'b0;
    model.core_reset();
    model.link_reset();
    u_far.stale = 1'b1;
    u_far.reset_cycle = u_far.link_cycle;
    u_far.last_number = -1;
    note("core, APB and link resets asserted together");
    cycles(16);
    apb_presetn = 1'b1;
    d2d_rst_n = 1'b1;
    cycles(4);
    core_rst_n = 1'b1;
    wait_flushes(flushes + 1, "the power-up");
    number = u_far.last_number;

    core_reset(20);
    wait_flushes(flushes + 2, "the core reset");
    note($sformatf("flush %0d after the power-up, flush %0d after the core reset", number, u_far.last_number));
    wait_core_ready();
    for (int k = 0; k < 4; k++) far_reads.push_back(read(line_address(22'h00B5A0 + 22'(k), 1 + k, 3 * k)));
    cycles(200);

    // the old acknowledgement alone
    u_far.acks_allowed = 1;
    wait_link_ack(acks);
    cycles(300);
    u_apb.check(REG_STATUS, 32'h0, 32'h2);

    // then the new one
    u_far.acks_allowed = -1;
    wait_link_ack(acks + 1);
    foreach (far_reads[k]) wait_done(far_reads[k]);
    drain();
    if (u_far.flushes != flushes + 2) fail("a flush beyond those of the power-up and the core reset");

    u_far.noise_after_flush = 1'b1;
    u_apb.write(REG_CTRL, 0);
    u_apb.write(REG_SWAP_THRESHOLD, 8);
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_near.read_round_trip = 40;
    u_far.latency_min = 40;
    u_far.latency_max = 80;
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);
    warm_sets(22'h00B300, 8);

    // far writes and reads, reset in the middle of a far write message
    for (int k = 0; k < 40; k++) begin
      void'(write(line_address(22'h00B300 + 22'(k % 8), 1 + k % 7, k)));
      void'(read(line_address(22'h00B300 + 22'(k % 8), 1 + (k + 3) % 7, k)));
    end
    begin
      int waited;
      waited = 0;
      while (!(u_far.in_write_message && u_far.flit_index == 1)) begin
        @(posedge link_clk);
        waited++;
        if (waited > 20000) begin
          fail("no far write message seen to reset in");
          break;
        end
      end
    end
    #0.2;
    flushes = u_far.flushes;
    acks = u_far.acks_sent;
    background_on = 1'b0;
    core_rst_n = 1'b0;
    model.core_reset();
    u_far.stale = 1'b1;
    u_far.reset_cycle = u_far.link_cycle;
    note("core reset asserted inside a far write message");
    repeat (30) @(negedge core_clk);
    u_mesh.queue.delete();
    first = read(line_address(BACKGROUND_SETS, 0, 7));
    void'(write(line_address(22'h00B300, 2, 3)));
    void'(read(line_address(22'h00B300, 2, 3)));
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_link_ack(acks);
    if (u_far.flushes <= flushes) fail("no link flush after the core reset");
    if (first.first_beat_cycle != u_mesh.ready_rise_cycle) fail("the request held since the reset was not taken first");
    drain();
    if (model.fetch_count(BACKGROUND_SETS) < 2) fail("the tag cache kept a vector across the core reset");

    // registers reloaded
    u_apb.check(REG_CTRL, 0, 32'h1);
    u_apb.check(REG_SWAP_THRESHOLD, 8, 32'h7F);
    u_apb.check(REG_EPOCH_CYCLES, 0, 32'h00FF_FFFF);
    model.swap_sets[hot_set] = 1'b1;
    reads_before = u_near.count_reads(near_slot_line(hot_set, 0), near_slot_line(hot_set, 31));
    for (int k = 0; k < 40; k++) begin
      if (k % 2 == 1) void'(write(line_address(hot_set, 3, k % 32)));
      else void'(read(line_address(hot_set, 3, k % 32)));
      cycles(20);
    end
    for (int l = 0; l < 30; l++) begin
      void'(read(line_address(hot_set, 0, l)));
      cycles(4);
    end
    drain();
    if (u_near.count_reads(near_slot_line(hot_set, 0), near_slot_line(hot_set, 31)) != reads_before + 30)
      fail("a swap ran although CTRL cleared swap enable before the core reset");
    u_apb.check(REG_SWAPS_DONE, 0);

    // threshold 8 names the candidate at count 41 against 30; 16 would not
    u_apb.write(REG_CTRL, 1);
    reads_before = u_near.count_reads(near_slot_line(hot_set, 0), near_slot_line(hot_set, 31));
    request = read(line_address(hot_set, 3, 20));
    wait_accepted(request);
    begin
      int waited;
      waited = 0;
      while (u_near.count_reads(near_slot_line(hot_set, 0), near_slot_line(hot_set, 31)) == reads_before && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 300) fail("SWAP_THRESHOLD written before the core reset was not reloaded");
    end
    poll(REG_SWAPS_DONE, '1, 1, 6000, "swap after the core reset");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle");
    cycles(50);
    drain();
    check_vector(hot_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 3));
    model.swap_sets.delete(hot_set);

    // a second core reset with near reads outstanding, and ageing after it
    u_apb.write(REG_SWAP_THRESHOLD, 16);
    u_apb.write(REG_EPOCH_CYCLES, 200);
    u_near.read_round_trip = 60;
    background_on = 1'b1;
    background_write_percent = 10;
    cycles(200);
    background_on = 1'b0;
    acks = u_far.acks_sent;
    core_reset(20);
    u_mesh.queue.delete();
    first = read(line_address(BACKGROUND_SETS + 1, 0, 9));
    wait_core_ready();
    if (first.first_beat_cycle != u_mesh.ready_rise_cycle) fail("the request held since the reset was not taken first");
    wait_done(first);
    if (u_far.acks_sent <= acks) fail("no link flush acknowledged after the second core reset");
    u_near.read_round_trip = STATED_ROUND_TRIP;
    u_apb.check(REG_EPOCH_CYCLES, 200, 32'h00FF_FFFF);

    // 100 near accesses, a pause of several epochs, then the far segment: without ageing it needs 116
    for (int k = 0; k < 100; k++) begin
      void'(read(line_address(aged_set, 0, k % 32)));
      cycles(2);
    end
    drain();
    cycles(800);
    model.swap_sets[aged_set] = 1'b1;
    reads_before = u_near.count_reads(near_slot_line(aged_set, 0), near_slot_line(aged_set, 31));
    last = 0;
    for (int k = 1; k <= 120 && last == 0; k++) begin
      request = (k % 2 == 0) ? write(line_address(aged_set, 6, k % 32)) : read(line_address(aged_set, 6, k % 32));
      while (!request.accepted && last == 0) begin
        @(posedge core_clk);
        if (u_near.count_reads(near_slot_line(aged_set, 0), near_slot_line(aged_set, 31)) != reads_before) last = k - 1;
      end
      for (int c = 0; c < 4 && last == 0; c++) begin
        @(posedge core_clk);
        if (u_near.count_reads(near_slot_line(aged_set, 0), near_slot_line(aged_set, 31)) != reads_before) last = k;
      end
    end
    note($sformatf("aged swap began after %0d accesses to the far segment", last));
    if (last == 0 || last >= 116) fail("counters did not age: the far segment never overtook the halved near count");
    if (last > 0 && last < 16) fail($sformatf("swap named after only %0d accesses, below the threshold", last));
    poll(REG_SWAPS_DONE, '1, 1, 8000, "aged swap");
    drain();

    // core resets of two cycles, the shortest allowed, while far messages are on the lanes: the flush still keeps its idle gap
    u_apb.write(REG_CTRL, 0);
    for (int round = 0; round < 4; round++) begin
    for (int k = 0; k < 24; k++) begin
      void'(write(line_address(22'h00B300 + 22'(k % 8), 1 + k % 7, 16 + k % 16)));
      void'(read(line_address(22'h00B300 + 22'(k % 8), 1 + (k + 2) % 7, k % 16)));
    end
    begin
      int waited;
      waited = 0;
      while (!(u_far.in_message && u_far.messages > 0) && waited < 20000) begin
        @(posedge link_clk);
        waited++;
      end
    end
    #(0.37 * round * period_ns);
    cycles(round);
    flushes = u_far.flushes;
    acks = u_far.acks_sent;
    core_reset(2);
    u_mesh.queue.delete();
    first = read(line_address(22'h00B300, 4, 5 + round));
    wait_core_ready();
    wait_done(first);
    if (u_far.flushes <= flushes || u_far.acks_sent <= acks) fail("no link flush after a one-cycle core reset");
    drain();
    end

    // core resets between a write's two beats
    reset_between_beats(22'h00B4D0, 0, 1'b0, 1, 1, 1'b1);
    reset_between_beats(22'h00B4D0, 1, 1'b1, 1, 1, 1'b0);
    reset_between_beats(22'h00B4D0, 2, 1'b0, 3, 1, 1'b0);
    reset_between_beats(22'h00B4D0, 3, 1'b1, 3, 3, 1'b1);
    reset_between_beats(22'h00B4D0, 4, 1'b0, 10, 2, 1'b1);
    reset_between_beats(22'h00B4D0, 5, 1'b1, 10, 6, 1'b0);
    reset_between_beats(22'h00B4D0, 6, 1'b0, 10, 10, 1'b0);
    reset_between_beats(22'h00B4D0, 7, 1'b1, 10, 4, 1'b1);
    swaps_cut_by_core_reset();
    checked.push_back(hot_set);
    checked.push_back(aged_set);
    model.check_memories(checked);
  endtask

  task automatic run_reset_apb();
    bit [21:0] hot_set;
    bit [21:0] other_set;
    longint accepted_before;
    bit [21:0] checked[$];

    hot_set = 22'h00C1A1;
    other_set = 22'h00C2B2;

    // swap enable cleared by the last APB access before the traffic
    u_apb.write(REG_SWAP_THRESHOLD, 32'h08);
    u_apb.write(REG_EPOCH_CYCLES, 32'h1234);
    u_apb.write(REG_INIT_FIRST, 32'h100);
    u_apb.write(REG_CTRL, 0);
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);
    model.swap_sets[hot_set] = 1'b1;
    for (int k = 0; k < 40; k++) begin
      if (k % 2 == 1) void'(write(line_address(hot_set, 3, k % 32)));
      else void'(read(line_address(hot_set, 3, k % 32)));
      cycles(10);
    end
    drain();
    u_apb.check(REG_SWAPS_DONE, 0);
    check_vector(hot_set, fmc_remap_code::identity_vector());
    u_apb.check(REG_CTRL, 0, 32'h1);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h08, 32'h7F);
    u_apb.check(REG_STATUS, 32'h0, 32'h4);

    // APB reset alone, with traffic going on
    accepted_before = u_mesh.accepted_total;
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b0;
    note("APB reset asserted");
    repeat (3) @(posedge apb_pclk);
    #3.0;
    apb_presetn = 1'b1;
    note("APB reset released");
    u_apb.check(REG_ID, ID_VALUE);
    if (u_mesh.accepted_total == accepted_before) fail("mesh traffic stopped during the APB reset");
    u_apb.check(REG_CTRL, 32'h1, 32'h1);
    u_apb.check(REG_SWAP_THRESHOLD, 32'h10, 32'h7F);
    u_apb.check(REG_EPOCH_CYCLES, 32'h0001_0000, 32'h00FF_FFFF);
    u_apb.check(REG_INIT_FIRST, 0, 32'h003F_FFFF);
    u_apb.check(REG_INIT_COUNT, 32'h0040_0000, 32'h007F_FFFF);
    u_apb.check(REG_SWAPS_DONE, 0);

    // the core copy of CTRL followed: the hot segment is now swapped
    for (int k = 40; k < 60; k++) begin
      if (k % 2 == 1) void'(write(line_address(hot_set, 3, k % 32)));
      else void'(read(line_address(hot_set, 3, k % 32)));
      cycles(10);
    end
    poll(REG_SWAPS_DONE, '1, 1, 6000, "swap after the APB reset");
    drain();
    check_vector(hot_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 3));

    // CTRL written again and then another register: swaps stay off, then come back on. The APB
    // clock runs at 3 ns here, so that the core takes each request one or more APB edges after it
    // was raised; the clocks are asynchronous and the handshake must not rely on their ratio.
    @(posedge apb_pclk);
    apb_half_ns = 1.5;
    u_apb.write(REG_CTRL, 0);
    u_apb.write(REG_SWAP_THRESHOLD, 32'h08);
    model.swap_sets[other_set] = 1'b1;
    for (int k = 0; k < 40; k++) begin
      if (k % 2 == 1) void'(write(line_address(other_set, 6, k % 32)));
      else void'(read(line_address(other_set, 6, k % 32)));
      cycles(10);
    end
    drain();
    u_apb.check(REG_SWAPS_DONE, 1);
    check_vector(other_set, fmc_remap_code::identity_vector());
    u_apb.write(REG_CTRL, 1);
    u_apb.write(REG_EPOCH_CYCLES, 32'h1234);
    for (int k = 40; k < 50; k++) begin
      void'(read(line_address(other_set, 6, k % 32)));
      cycles(10);
    end
    poll(REG_SWAPS_DONE, '1, 2, 6000, "swap once CTRL was written back to 1");
    u_apb.check(REG_CTRL, 32'h1, 32'h1);
    @(posedge apb_pclk);
    apb_half_ns = 5.0;
    background_on = 1'b0;
    drain();
    check_vector(other_set, swapped_vector(fmc_remap_code::identity_vector(), 0, 6));
    checked.push_back(hot_set);
    checked.push_back(other_set);
    model.check_memories(checked);
  endtask

  task automatic run_reset_link();
    bit [29:0] lines[$];
    bit picked[bit [29:0]];
    bit [21:0] none[$];
    fmc_request first;
    int acks;
    longint accepted_before;
    u_apb.write(REG_CTRL, 0);
    u_far.latency_min = 100;
    u_far.latency_max = 300;
    u_far.noise_after_flush = 1'b1;
    background_on = 1'b1;
    warm_sets(BACKGROUND_SETS, BACKGROUND_COUNT);
    for (int s = 0; s < 12; s++)
      for (int k = 0; k < 8; k++) lines.push_back(line_address(22'h00D100 + 22'(s), 1 + (s + k) % 7, k * 3));
    warm_sets(22'h00D100, 12, 1);
    for (int round = 0; round < 8; round++) begin
      int waited;
      // fewer far requests than entries, so near traffic has entries during the reset, each on a line
      // of its own so that none waits for another
      picked.delete();
      for (int k = 0; k < TRACKER_ENTRIES / 2; k++) begin
        bit [29:0] address;
        do address = lines[$urandom_range(lines.size() - 1)];
        while (picked.exists(address));
        picked[address] = 1'b1;
        // the round that waits for a write message on the lanes starts with a write
        if ($urandom_range(1) || (round % 4 == 2 && k == 0)) void'(write(address));
        else void'(read(address));
      end

      // requests waiting at the far side, answers on the lanes, a write message on the lanes, or any time
      waited = 0;
      case (round % 4)
        0: while (u_far.answers_waiting() < 4 && waited < 4000) begin
             @(posedge core_clk);
             waited++;
           end
        1: while (!(u_far.answers_waiting() > 0 && far_out_valid) && waited < 8000) begin
             @(posedge link_clk);
             waited++;
           end
        2: while (!u_far.in_write_message && waited < 8000) begin
             @(posedge link_clk);
             waited++;
           end
        default: cycles($urandom_range(200));
      endcase
      if ((round % 4 == 0 && u_far.answers_waiting() < 4) || (round % 4 == 1 && !(u_far.answers_waiting() > 0 && far_out_valid)) ||
          (round % 4 == 2 && !u_far.in_write_message))
        fail($sformatf("link reset round %0d: the far side did not reach the state that the round resets in", round));
      acks = u_far.acks_sent;
      accepted_before = u_mesh.accepted_total;
      if (round == 3) begin
        d2d_rst_n = 1'b0;
        model.link_reset();
        u_far.reset_cycle = u_far.link_cycle;
        note("link reset asserted");
        u_apb.check(REG_STATUS, 32'h0, 32'h2);
        link_reset(20, 0.3);
      end else begin
        link_reset(round >= 5 ? 1 : 4 + 3 * round, 0.05 + 0.11 * round);
      end
      first = read(lines[round]);
      wait_link_ack(acks);
      if (round == 3 && u_mesh.accepted_total == accepted_before) fail("near traffic stopped during the link reset");
      drain();
      if (!first.done) fail("the access after the link reset was not served");
      if (round == 3) u_apb.check(REG_STATUS, 32'h2, 32'h2);
    end

    // a second and then a third link reset while the last flush's acknowledgement is on its way
    u_far.ack_delay = 60;
    for (int resets = 2; resets <= 3; resets++) begin
      int flushes;
      for (int k = 0; k < 6; k++) void'(write(lines[k + 8 * resets]));
      cycles(40);
      acks = u_far.acks_sent;
      for (int r = 0; r < resets; r++) begin
        int waited;
        flushes = u_far.flushes;
        link_reset(3, 0.2 * r);
        waited = 0;
        while (u_far.flushes == flushes && waited < 2000) begin
          @(posedge link_clk);
          waited++;
        end
        if (u_far.flushes == flushes) fail("no flush after a link reset");
        if (u_far.acks_sent != acks) fail("the far side answered a flush before the next reset");
      end
      first = read(lines[resets]);
      wait_link_ack(acks + resets - 1, 6000);
      drain();
      if (!first.done) fail("the access after repeated link resets was not served");
    end
    u_far.ack_delay = 0;

    // no entry was lost: more far reads than entries, all at once
    background_on = 1'b0;
    drain();
    u_far.latency_min = 20;
    u_far.latency_max = 60;
    for (int k = 0; k < 2 * TRACKER_ENTRIES; k++) void'(read(lines[k]));
    drain();

    // flushes with no reset before them, each while far writes stream out: a header with an unknown
    // opcode, then the acknowledgement of the last flush once more
    for (int round = 0; round < 2; round++) begin
      int flushes, waited;
      flushes = u_far.flushes;
      acks = u_far.acks_sent;
      for (int k = 0; k < TRACKER_ENTRIES; k++) void'(write(lines[16 + TRACKER_ENTRIES * round + k]));
      waited = 0;
      while ((u_mesh.pending() > 0 || !u_far.in_write_message) && waited < 4000) begin
        @(posedge link_clk);
        waited++;
      end
      if (waited == 4000) fail("far writes were not on the link when the flush was to start");
      model.link_reset();
      if (round == 0) u_far.inject_bad_opcode();
      else u_far.inject_old_ack();
      waited = 0;
      while (u_far.flushes == flushes && waited < 2000) begin
        @(posedge link_clk);
        waited++;
      end
      if (u_far.flushes == flushes)
        fail(round == 0 ? "no flush after a header with an unknown opcode" : "no flush after a marker while the link was up");
      else note($sformatf("flush without a reset, marker after %0d idle cycles", u_far.marker_gap));
      wait_link_ack(acks);
      drain();
    end
    note($sformatf("%0d flushes answered", u_far.acks_sent));
    model.check_memories(none);
  endtask

  `include "tb_far_answer_wait.svh"

  task automatic run_round_trip();
    int rate, expected;
    fmc_request requests[$];
    u_near.read_round_trip = 60;
    u_near.write_round_trip = 60;
    warm_sets(WORKLOAD_SETS, WORKLOAD_COUNT);
    near_phase("near hits at a 60-cycle round trip", 600, 50, WORKLOAD_SETS, WORKLOAD_COUNT, rate);
    drain();
    expected = 1000 * TRACKER_ENTRIES / (12 + 60);
    $display("FIGURE near_hit_requests_per_kcycle_round_trip_60 %0d", rate);
    note($sformatf("TRACKER_ENTRIES / (12 + round trip) gives %0d", expected));

    // late write answers: an entry is not reused before them, and they are never read data
    u_near.read_round_trip = 8;
    u_near.write_round_trip = 150;
    u_near.jitter = 20;
    for (int k = 0; k < 48; k++) begin
      bit [29:0] address;
      address = line_address(WORKLOAD_SETS + 22'(k % 16), 0, 20 + k / 16);
      void'(write(address));
      void'(read(address));
      void'(read(line_address(WORKLOAD_SETS + 22'(16 + k % 16), 0, k % 32)));
    end
    drain();
    // responses taken in 30% of cycles: every request is still answered in good time
    u_near.jitter = 0;
    u_mesh.response_ready_percent = 30;
    model.wait_max = 0;
    near_phase("near hits with mesh responses held back", 600, 50, WORKLOAD_SETS, WORKLOAD_COUNT, rate);
    drain();
    note($sformatf("longest wait for a response %0d cycles, line %h", model.wait_max, model.wait_max_line));
    // a liveness bound, about three times the longest wait seen with a fair response order
    if (model.wait_max > 600) fail($sformatf("a request waited %0d cycles with responses held back", model.wait_max));
    u_mesh.response_ready_percent = 100;
    u_near.jitter = 20;

    u_near.write_round_trip = 20;
    for (int k = 0; k < 200; k++) begin
      bit [29:0] address;
      address = line_address(WORKLOAD_SETS + 22'($urandom_range(WORKLOAD_COUNT - 1)), 0, $urandom_range(31));
      if ($urandom_range(1)) void'(write(address));
      else void'(read(address));
    end
    drain();

    far_read_among_near_reads(22'h00E6A0, 1000);
  endtask

  // Lone far read hits beside a swap must reach the transmit FIFO at E5, since the swap engine never
  // takes the far channel where a hit could be offered. The FIFO write is bounded from below at the
  // pins: a message leaving after an idle lane cycle had its last entry written at most four transmit
  // periods before its header, and each later entry at least one core period after the one before.
  localparam bit [21:0] LONE_HIT_SETS = 22'h00E400;
  localparam int LONE_HIT_SET_COUNT = 8;

  task automatic far_hits_beside_swap(bit [21:0] set, int segment);
    fmc_request hits[$];
    bit [29:0] hit_lines[$];
    real floor[$];
    real edge_time, link_period, entry_floor, lead, lead_max;
    int table_writes, accesses, judged, behind_write, late;
    bit chained;
    @(posedge d2d_tx_clk) edge_time = $realtime;
    @(posedge d2d_tx_clk) link_period = $realtime - edge_time;
    warm_sets(LONE_HIT_SETS, LONE_HIT_SET_COUNT, 1);
    table_writes = model.table_word_writes;
    heat(set, segment, 20, 80, accesses, 1'b1);
    cycles(20);
    tx_log.delete();
    tx_log_on = 1'b1;
    for (int k = 0; model.table_word_writes == table_writes && k < 1000; k++) begin
      fmc_request request;
      bit [21:0] hit_set;
      int hit_segment, hit_line;
      hit_set = LONE_HIT_SETS + 22'(k % LONE_HIT_SET_COUNT);
      hit_segment = 1 + (k / LONE_HIT_SET_COUNT) % 7;
      hit_line = (k / (7 * LONE_HIT_SET_COUNT)) % 32;
      request = read(line_address(hit_set, hit_segment, hit_line));
      hits.push_back(request);
      hit_lines.push_back(far_slot_line(hit_set, hit_segment, hit_line));
      wait_accepted(request);
      cycles($urandom_range(13, 8));
    end
    drain();
    tx_log_on = 1'b0;
    if (model.table_word_writes == table_writes) fail($sformatf("swap of set %h not committed beside lone far hits", set));

    // lower bound of each message's last FIFO write, in log order
    chained = 1'b0;
    entry_floor = 0.0;
    foreach (tx_log[i]) begin
      if (tx_log[i].after_idle) begin
        entry_floor = tx_log[i].time_ns - 4.0 * link_period;
        chained = 1'b1;
      end else begin
        entry_floor += tx_log[i].entries * period_ns;
      end
      floor.push_back(chained ? entry_floor : -1.0e9);
    end

    judged = 0;
    lead_max = 0.0;
    behind_write = 0;
    late = 0;
    foreach (hits[h]) begin
      foreach (tx_log[i]) begin
        if (tx_log[i].entries != 1 || tx_log[i].tag[5] || tx_log[i].line != hit_lines[h] || floor[i] < 0.0) continue;
        judged++;
        if (i > 0 && !tx_log[i].after_idle && tx_log[i - 1].tag[5] && tx_log[i - 1].entries == 3) behind_write++;
        lead = floor[i] - hits[h].first_beat_time;
        if (lead > lead_max) lead_max = lead;
        // compared in whole picoseconds, since a transmit edge can fall exactly on a core edge
        if ($rtoi(lead * 1000.0 + 0.5) > $rtoi(5.0 * period_ns * 1000.0 + 0.5)) begin
          late++;
          if (late <= 3)
            fail($sformatf("far read hit of line %h written into the transmit FIFO %0.3f ns or later after its first beat, after E5 (%0.3f ns)",
                           hits[h].address, lead, 5.0 * period_ns));
        end
        break;
      end
    end
    note($sformatf("%0d lone far read hits beside the swap of set %h, %0d judged at the pins, %0d of them right behind a swap write message, %0d after E5, latest bound %0.3f ns",
                   hits.size(), set, judged, behind_write, late, lead_max));
    if (behind_write == 0) fail("no lone far read hit left the pins right behind a swap write message");
    poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the swap beside lone far hits");
  endtask

  task automatic run_far_burst();
    bit [21:0] swap_set;
    int accesses, waited;
    bit [21:0] checked[$];
    swap_set = 22'h00E1C4;
    u_apb.write(REG_EPOCH_CYCLES, 0);
    u_near.ready_percent = 70;
    u_far.latency_min = 5;
    u_far.latency_max = 5;
    warm_sets(22'h00E200, 2 * TRACKER_ENTRIES, 2);
    heat(swap_set, 4, 20, 80, accesses, 1'b1);
    u_far.hold_answers = 1'b1;
    for (int k = 0; k < 2 * TRACKER_ENTRIES; k++) void'(read(line_address(22'h00E200 + 22'(k), 2 + k % 5, k)));
    waited = 0;
    while (u_far.answers_waiting() < TRACKER_ENTRIES && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(100);
    note($sformatf("releasing %0d far answers back to back", u_far.answers_waiting()));
    if (u_far.answers_waiting() < TRACKER_ENTRIES - 2) fail("the far side holds fewer answers than the block has entries");
    u_far.hold_answers = 1'b0;
    drain();
    poll(REG_SWAPS_DONE, '1, 1, 8000, "swap alongside the far burst");
    drain();
    checked.push_back(swap_set);

    u_near.ready_percent = 100;
    far_hits_beside_swap(22'h00E3D5, 6);
    poll(REG_SWAPS_DONE, '1, 2, 4000, "swap beside lone far hits");
    checked.push_back(22'h00E3D5);

    far_answers_beside_near_burst(22'h00E5E6, 3, 22'h00E200, '{4, 10, 16});
    checked.push_back(22'h00E5E6);
    model.check_memories(checked);
  endtask

  `include "tb_reset_swap.svh"

  initial begin
    near_memory = new(1'b0);
    far_memory = new(1'b1);
    model = new(near_memory, far_memory);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("metal_revision=%d", metal_revision));
    void'($value$plusargs("release_major=%d", release_major));
    void'($value$plusargs("release_minor=%d", release_minor));
    void'($value$plusargs("error_limit=%d", error_limit));
    note($sformatf("test %s, core clock %0.4f ns, release %0d.%0d metal revision %0d", test, period_ns, release_major,
                   release_minor, metal_revision));
    if (metal_revision > 15) fail($sformatf("+metal_revision=%0d does not fit its 4 bits", metal_revision));
    if (release_major > 255) fail($sformatf("+release_major=%0d does not fit its 8 bits", release_major));
    if (release_minor > 255) fail($sformatf("+release_minor=%0d does not fit its 8 bits", release_minor));
    start();
    begin
      real edge_time;
      @(posedge core_clk) edge_time = $realtime;
      @(posedge core_clk) model.judge.core_period = $realtime - edge_time;
    end
    case (test)
      "workload": run_workload();
      "far": run_far();
      "miss": run_miss();
      "swap": run_swap();
      "swap_cancel": run_swap_cancel();
      "ecc": run_ecc();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_link": run_reset_link();
      "round_trip": run_round_trip();
      "far_burst": run_far_burst();
      default:
        if (bench_addition != null && bench_addition.has_run(test)) bench_addition.run(test);
        else fail($sformatf("no test named %s", test));
    endcase
    background_on = 1'b0;
    drain();

    // every near hit of the run against the bound, less near back-pressure
    if (model.hit_latency_count > 0) begin
      $display("FIGURE near_hit_latency_cycles %0d", model.hit_latency_max);
      note($sformatf("%0d near hits, the longest %0d cycles", model.hit_latency_count, model.hit_latency_max));
      if (model.hit_latency_max > 7) fail($sformatf("a near hit took %0d cycles, over the bound of 7", model.hit_latency_max));
    end
    note(model.judge.summary());
    if (bench_addition != null) bench_addition.run_end();
    note($sformatf("%0d mesh requests accepted, %0d answered, %0d with errors", model.accepted, model.completed,
                   model.error_responses));
    if (error_count == 0 && model.outstanding_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
