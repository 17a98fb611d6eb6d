module fmc_metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  // Both levels stand side by side and only one drives the bit, so that a
  // metal-only change can move the bit to the other cell. Synthesis and
  // layout keep both cells.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L(low)
  );

  assign level = VALUE ? high : low;

endmodule
