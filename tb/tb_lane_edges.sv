`timescale 1ns/1ps

module tb_lane_edges #(
  parameter real PERIOD_NS = 1.0
) (
  input logic [3:0]   fwd_clk,
  input logic [131:0] lane_bits
);
  import fmc_tb_pkg::*;

  // The transmit constraints compare every lane bit with the forwarded clock
  // edge that leaves with it (a multicycle of 0 for setup, -1 for hold). That
  // holds only if both are launched by the same rising edge of d2d_tx_clk.
  // The PHY model starts that clock low and toggles it every half period,
  // so its rising edges fall at odd multiples of half a period.
  function automatic bit on_rising_edge(realtime now);
    real phase;
    phase = now - $floor(now / PERIOD_NS) * PERIOD_NS;
    return phase > PERIOD_NS / 2.0 - 0.0005 && phase < PERIOD_NS / 2.0 + 0.0005;
  endfunction

  int reported = 0;

  function automatic void misaligned(string what);
    if (reported < 4) $error("%s at %0.3f ns, not at a rising edge of d2d_tx_clk", what, $realtime);
    reported++;
    fail($sformatf("%s off the transmit clock edge", what));
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge fwd_clk[lane]) begin
      if ($realtime > 0.0 && !on_rising_edge($realtime)) misaligned($sformatf("d2d_tx%0d_fwd_clk rises", lane));
    end

    always @(lane_bits[lane * 33 +: 33]) begin
      if ($realtime > 0.0 && !on_rising_edge($realtime)) misaligned($sformatf("d2d_tx%0d data or valid changes", lane));
    end
  end

endmodule
