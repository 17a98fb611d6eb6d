// Holds one near read hit of the round_trip run between the tracker and the
// near port for +hold_cycles cycles (3 if not given) from the cycle in which it
// is offered. near_req_valid stays low meanwhile, so nothing is counted out of
// its bound, and its first beat reaches the near output register at E8.
module hit_bound_hold;
  import fmc_tb_pkg::*;

  int hold_cycles = 3;
  int reads = 0;

  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));

    // past the warm-up: 300 reads taken from the tracker
    while (reads < 300) begin
      @(posedge tb_boaster_fmc.core_clk);
      if (tb_boaster_fmc.dut.tracker_near_req_valid && tb_boaster_fmc.dut.tracker_near_req_ready &&
          !tb_boaster_fmc.dut.tracker_near_req_write)
        reads++;
    end

    // the next data read, from the cycle in which it is first offered
    forever begin
      @(negedge tb_boaster_fmc.core_clk);
      if (tb_boaster_fmc.dut.tracker_near_req_valid && !tb_boaster_fmc.dut.tracker_near_req_write &&
          tb_boaster_fmc.dut.tracker_near_req_addr < fmc_address_map::TABLE_LINE)
        break;
    end
    note($sformatf("case: near read of entry %0d held for %0d cycles", tb_boaster_fmc.dut.tracker_near_req_id, hold_cycles));
    force tb_boaster_fmc.dut.tracker_near_req_valid = 1'b0;
    force tb_boaster_fmc.dut.tracker_near_req_ready = 1'b0;
    repeat (hold_cycles) @(negedge tb_boaster_fmc.core_clk);
    release tb_boaster_fmc.dut.tracker_near_req_valid;
    release tb_boaster_fmc.dut.tracker_near_req_ready;
  end
endmodule

bind tb_boaster_fmc hit_bound_hold u_hit_bound_hold();
