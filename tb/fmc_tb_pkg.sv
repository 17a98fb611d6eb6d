`timescale 1ns/1ps

package fmc_tb_pkg;

  // core clock edges counted by the bench top; every agent samples it on the same edge
  longint core_cycle = 0;

  int error_count = 0;
  int error_limit = 8;

  function automatic void fail(string message);
    if (error_count >= error_limit) return;
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  `include "fmc_remap_code.svh"
  `include "fmc_address_map.svh"
  `include "fmc_memory.svh"
  `include "fmc_request.svh"
  `include "fmc_hit_judge.svh"
  `include "fmc_reference_model.svh"

  fmc_memory near_memory;
  fmc_memory far_memory;
  fmc_reference_model model;

endpackage
