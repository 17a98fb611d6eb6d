module fmc_line_buffer
  import fmc_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES,
  parameter int HALVES = 2 * ENTRIES
) (
  input  logic               clk,
  input  logic               test_enable,

  // port a takes mesh write beats and far and swap buffer answers, port b near
  // answers, one of them for the life of an entry
  input  logic [ENTRIES-1:0] take_a,
  input  logic [HALVES-1:0]  a_enable,
  input  logic [255:0]       a_data,
  input  logic [HALVES-1:0]  b_enable,
  input  logic [255:0]       b_data,

  // read ports, one-hot over entry halves (entry e half h is 2e+h)
  input  logic [HALVES-1:0]  response_select,
  output logic [255:0]       response_data,
  input  logic [HALVES-1:0]  outbound_select,
  output logic [255:0]       outbound_data
);

  logic [HALVES-1:0][255:0] half_data;

  // the port choice follows the entry rather than the beat, so that the
  // clock gate enables stay off the wide select nets
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic         gated_clk;
    logic [255:0] data;

    fmc_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (a_enable[h] | b_enable[h]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= take_a[h/2] ? a_data : b_data;
    end

    assign half_data[h] = data;
  end

  // and-or read muxes
  always_comb begin
    response_data = '0;
    outbound_data = '0;
    for (int h = 0; h < HALVES; h++) begin
      response_data = response_data | ({256{response_select[h]}} & half_data[h]);
      outbound_data = outbound_data | ({256{outbound_select[h]}} & half_data[h]);
    end
  end

endmodule
