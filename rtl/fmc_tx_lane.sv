module fmc_tx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        send,
  input  logic [31:0] word,
  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_fwd_clk
);

  logic [31:0] data_n;
  logic        valid_n;
  logic        gated_clk;

  // The kit's flops have only an inverted output, so these registers hold the
  // complement and each flop's QN drives its pin with no gate in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_n <= 1'b1;
    end else begin
      valid_n <= !send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      data_n <= ~word;
    end else begin
      data_n <= '1;
    end
  end

  assign tx_valid = !valid_n;
  assign tx_data = ~data_n;

  // forwarded clock, from the same leaf as the flops above
  fmc_clock_gate u_fwd_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  fmc_clock_delay u_fwd_delay (
    .clk_in (gated_clk),
    .clk_out(tx_fwd_clk)
  );

endmodule
