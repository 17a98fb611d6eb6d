module fmc_reset_sync #(
  // clear only the first flop from the pin, so that the output falls on a clock edge
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // kept out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
    end
  end

  // The second flop takes the pin's fall from the first one at the next edge,
  // so every flop behind it takes the reset on the edge after that. The pin
  // still clears the first flop at once, so a pulse between two edges is kept.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage2_n <= stage1_n;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage2_n <= 1'b0;
      end else begin
        stage2_n <= stage1_n;
      end
    end
  end

  // The test bypass lets the pin drive reset directly during scan test. It is
  // built from kit cells, so that test_mode held low blocks the pin at a gate
  // input. A synthesized mux took a consensus term that the pin passes
  // whatever test_mode is.
  logic normal_mode;

  INVx1_ASAP7_75t_L u_bypass_select (
    .A(test_mode),
    .Y(normal_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(normal_mode),
    .B2(stage2_n),
    .Y (rst_out_n)
  );

endmodule
