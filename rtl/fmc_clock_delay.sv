module fmc_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic stage1;
  logic stage2;

  // The lane flop's clock-to-output exceeds the gate's by about 40 ps at SS
  // and 20 ps at FF. Two hold buffers delay the forwarded clock so that the
  // data lag sits near the middle of the window at both corners, and a BUFx2
  // drives the pin with about the edge rate of the data outputs.
  HB1xp67_ASAP7_75t_L u_delay1 (
    .A(clk_in),
    .Y(stage1)
  );

  HB1xp67_ASAP7_75t_L u_delay2 (
    .A(stage1),
    .Y(stage2)
  );

  BUFx2_ASAP7_75t_L u_driver (
    .A(stage2),
    .Y(clk_out)
  );

endmodule
