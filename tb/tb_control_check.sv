`timescale 1ns/1ps

module tb_control_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       apb_pclk,
  input logic       apb_presetn,
  input logic       link_clk,
  input logic       d2d_rst_n,
  input logic       mesh_req_ready,
  input logic       mesh_rsp_valid,
  input logic       mesh_rsp_last,
  input logic       mesh_rsp_error,
  input logic       near_req_valid,
  input logic       near_req_last,
  input logic       near_rsp_ready,
  input logic       ft_out_valid,
  input logic       apb_pready,
  input logic       apb_pslverr,
  input logic [3:0] d2d_tx_valid
);
  import fmc_tb_pkg::*;

  // a domain is judged once its first reset, held two cycles or more, has been released
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int link_reset_cycles = 0;
  bit core_judged = 1'b0;
  bit apb_judged = 1'b0;
  bit link_judged = 1'b0;
  int reported = 0;

  function automatic void unknown(string what);
    if (reported < 4) $error("%s is unknown after reset", what);
    reported++;
    fail($sformatf("%s is unknown after reset", what));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_cycles++;
    else if (core_reset_cycles > 1) core_judged = 1'b1;
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) apb_reset_cycles++;
    else if (apb_reset_cycles > 1) apb_judged = 1'b1;
  end

  always @(posedge link_clk) begin
    if (!d2d_rst_n) link_reset_cycles++;
    else if (link_reset_cycles > 1) link_judged = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_judged) begin
      if ($isunknown(mesh_req_ready)) unknown("mesh_req_ready");
      if ($isunknown(mesh_rsp_valid)) unknown("mesh_rsp_valid");
      if ($isunknown(mesh_rsp_last)) unknown("mesh_rsp_last");
      if ($isunknown(mesh_rsp_error)) unknown("mesh_rsp_error");
      if ($isunknown(near_req_valid)) unknown("near_req_valid");
      if ($isunknown(near_req_last)) unknown("near_req_last");
      if ($isunknown(near_rsp_ready)) unknown("near_rsp_ready");
      if ($isunknown(ft_out_valid)) unknown("ft_out_valid");
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_judged && $isunknown(apb_pready)) unknown("apb_pready");
    if (apb_judged && $isunknown(apb_pslverr)) unknown("apb_pslverr");
  end

  always @(negedge link_clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (link_judged && $isunknown(d2d_tx_valid[lane])) unknown($sformatf("d2d_tx%0d_valid", lane));
  end

endmodule
