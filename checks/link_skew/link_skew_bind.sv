// The runs force flops inside the lane FIFOs by their names in the block,
// which the sign-off bench may not do, so these names follow the RTL.
bind tb_boaster_fmc link_skew_runs u_link_skew_runs (
  .core_clk (core_clk)
);
