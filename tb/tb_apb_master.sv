`timescale 1ns/1ps

module tb_apb_master (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import fmc_tb_pkg::*;

  int timeout_cycles = 400;
  int last_wait_cycles = 0;
  int reset_cycles = 0;
  semaphore bus;

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    bus = new(1);
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      reset_cycles++;
      if (reset_cycles > 2 && apb_pready === 1'b1 && apb_psel) fail("apb_pready high during APB reset");
    end else begin
      reset_cycles = 0;
    end
  end

  // one transfer; the setup phase starts on the next clock edge
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit error);
    int waited;
    bus.get(1);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("APB %s of %h got no pready in %0d cycles", write ? "write" : "read", address, timeout_cycles));
        break;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pslverr === 1'bx) fail($sformatf("apb_pslverr unknown at the end of an access to %h", address));
    last_wait_cycles = waited;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    bus.put(1);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] wdata, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    access(1'b1, address, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", wdata, address, error, expect_error));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    access(1'b0, address, '0, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("APB register %h reads %h, expected %h", address, rdata & mask, expected & mask));
  endtask

endmodule
