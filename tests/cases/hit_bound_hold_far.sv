// Holds the first far read hit of the far run's single hits on an idle link
// between the tracker and the far port for +hold_cycles cycles (3 if not
// given) from the cycle in which it is offered, and ends the run once it is
// answered. The link is up and the transmit FIFO has room, so nothing is
// counted out of its bound, and its header reaches the transmit FIFO at E8.
module hit_bound_hold_far;
  import fmc_tb_pkg::*;

  int hold_cycles = 3;

  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    wait (model != null && model.latency_on);
    forever begin
      @(negedge tb_boaster_fmc.core_clk);
      if (tb_boaster_fmc.dut.far_req_valid[0] && !tb_boaster_fmc.dut.far_req_write[0]) break;
    end
    note($sformatf("case: far read of entry %0d held for %0d cycles", tb_boaster_fmc.dut.far_req_tag[0], hold_cycles));
    if (hold_cycles > 0) begin
      force tb_boaster_fmc.dut.u_tracker.far_req_ready = 1'b0;
      force tb_boaster_fmc.dut.u_far_port.req_valid[0] = 1'b0;
      repeat (hold_cycles) @(negedge tb_boaster_fmc.core_clk);
      release tb_boaster_fmc.dut.u_tracker.far_req_ready;
      release tb_boaster_fmc.dut.u_far_port.req_valid[0];
    end
    wait (model.outstanding_count() == 0);
    note("case: run ended");
    $finish;
  end
endmodule

bind tb_boaster_fmc hit_bound_hold_far u_hit_bound_hold_far();
