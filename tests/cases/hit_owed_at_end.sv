// Holds near_req_ready low from the 100th near read of the round_trip run and
// ends the run 2000 cycles later. Near back-pressure is counted out of the
// bound, so the hits queued behind it are never late, but they are still owed
// when the run ends.
module hit_owed_at_end;
  import fmc_tb_pkg::*;

  int reads = 0;

  initial begin
    while (reads < 100) begin
      @(posedge tb_boaster_fmc.core_clk);
      if (tb_boaster_fmc.near_req_valid && tb_boaster_fmc.near_req_ready && !tb_boaster_fmc.near_req_write) reads++;
    end
    tb_boaster_fmc.u_near.stall_left = 1 << 30;
    note("case: near_req_ready held low to the end of the run");
    repeat (2000) @(posedge tb_boaster_fmc.core_clk);
    note("case: run ended");
    $finish;
  end
endmodule

bind tb_boaster_fmc hit_owed_at_end u_hit_owed_at_end();
