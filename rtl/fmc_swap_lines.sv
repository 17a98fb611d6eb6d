module fmc_swap_lines #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // the only clear of the line flags
  input  logic        clear,

  // pending lines, loaded at a phase change and then set and cleared per line
  input  logic        load,
  input  logic [31:0] load_pending,
  input  logic [31:0] pending_set,
  input  logic [31:0] pending_clear,

  // a pick moves the line from pending to in flight until its answer
  input  logic        pick,
  input  logic [31:0] inflight_clear,

  output logic [31:0] inflight,
  output logic        pick_valid,
  output logic [4:0]  pick_line,
  output logic        quiet
);

  logic [31:0] pending;
  logic [31:0] ready_lines;
  logic [31:0] pick_mask;
  logic [5:0]  inflight_count;
  logic        credit;
  logic        restart;
  logic        flags_clk;

  assign ready_lines = pending & ~inflight;

  // lowest ready line
  always_comb begin
    pick_line = '0;
    for (int line = 31; line >= 0; line--) begin
      if (ready_lines[line]) begin
        pick_line = 5'(line);
      end
    end
  end

  always_comb begin
    inflight_count = '0;
    for (int line = 0; line < 32; line++) begin
      inflight_count = inflight_count + 6'(inflight[line]);
    end
  end

  assign pick_valid = (|ready_lines) && credit;
  assign pick_mask = (pick) ? (32'd1 << pick_line) : 32'd0;
  assign quiet = !(|pending) && !(|inflight);

  // the count is a cycle old and one more line may be picked meanwhile, so
  // the limit is one below the credits, which keeps the adder tree off the
  // pick path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= inflight_count < 6'(CREDITS - 1);
    end
  end

  // high in the first cycle after every core reset
  always_ff @(posedge clk) begin
    restart <= !rst_n;
  end

  // A core reset alone keeps the flags, because a swap in write-out goes on
  // after it. Their clock stops while it is low and no clear is due.
  fmc_clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (rst_n || clear),
    .test_enable(test_enable),
    .gated_clk  (flags_clk)
  );

  // A set in the cycle of a pick wins, so the line goes out once more. No
  // answer comes after a core reset, so lines in flight are pending again,
  // and no line is picked, set or cleared in the cycle of the restart.
  always_ff @(posedge flags_clk) begin
    if (clear) begin
      pending <= '0;
      inflight <= '0;
    end else begin
      if (load) begin
        pending <= load_pending;
      end else begin
        pending <= (pending & ~pending_clear & ~pick_mask) | pending_set | (restart ? inflight : '0);
      end
      if (restart) begin
        inflight <= '0;
      end else begin
        inflight <= (inflight & ~inflight_clear) | pick_mask;
      end
    end
  end

  // checks
  pick_is_ready: assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> pick_valid);

  quiet_at_restart: assert property (@(posedge clk) disable iff (!rst_n)
    restart |-> (!pick && (pending_set == '0) && (pending_clear == '0)));

  // a line is never sent again while an earlier send of it is unanswered
  one_send_per_line: assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> !inflight[pick_line]);

  credits_kept: assert property (@(posedge clk) disable iff (!rst_n)
    inflight_count <= 6'(CREDITS));

endmodule
