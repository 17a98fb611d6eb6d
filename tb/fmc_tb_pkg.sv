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

  // A module bound into the bench from outside may add runs of its own and
  // be told of each swap beside traffic and of each run's end. The bench
  // calls it only through this class, so it names nothing inside the design.
  virtual class fmc_bench_addition;
    pure virtual function bit has_run(string name);
    pure virtual task run(string name);
    pure virtual task swap_window_open(bit [21:0] set);
    pure virtual task swap_window_close(string name);
    pure virtual task run_end();
  endclass

  fmc_bench_addition bench_addition;

endpackage
