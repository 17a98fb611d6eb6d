module fmc_reset_sync #(
  // assert through the flops as well, so that every flop behind takes it on one edge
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
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1_n <= rst_in_n;
      stage2_n <= stage1_n;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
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
