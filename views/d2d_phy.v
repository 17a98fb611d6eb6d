`timescale 1ns/1ps

module d2d_phy #(
  parameter real PERIOD_NS = 1.0,
  parameter real LANE0_SKEW_NS = 0.0,
  parameter real LANE1_SKEW_NS = 0.0,
  parameter real LANE2_SKEW_NS = 0.0,
  parameter real LANE3_SKEW_NS = 0.0
) (
  // block side
  output reg          d2d_tx_clk,
  input  wire [31:0]  d2d_tx0_data,
  input  wire [31:0]  d2d_tx1_data,
  input  wire [31:0]  d2d_tx2_data,
  input  wire [31:0]  d2d_tx3_data,
  input  wire         d2d_tx0_valid,
  input  wire         d2d_tx1_valid,
  input  wire         d2d_tx2_valid,
  input  wire         d2d_tx3_valid,
  input  wire         d2d_tx0_fwd_clk,
  input  wire         d2d_tx1_fwd_clk,
  input  wire         d2d_tx2_fwd_clk,
  input  wire         d2d_tx3_fwd_clk,
  output reg          d2d_rx0_clk,
  output reg          d2d_rx1_clk,
  output reg          d2d_rx2_clk,
  output reg          d2d_rx3_clk,
  output reg  [31:0]  d2d_rx0_data,
  output reg  [31:0]  d2d_rx1_data,
  output reg  [31:0]  d2d_rx2_data,
  output reg  [31:0]  d2d_rx3_data,
  output reg          d2d_rx0_valid,
  output reg          d2d_rx1_valid,
  output reg          d2d_rx2_valid,
  output reg          d2d_rx3_valid,

  // far side
  output wire         link_clk,
  output reg  [3:0]   far_in_valid,
  output reg  [127:0] far_in_flit,
  input  wire         far_out_valid,
  input  wire [127:0] far_out_flit
);

  assign link_clk = d2d_tx_clk;

  // The testbench can hold every clock of the PHY for whole periods
  // (hold_clocks), so that the block's transmit FIFO fills. Each clock skips
  // the same number of edges and so keeps its phase to the others.
  integer skip_tx = 0;
  integer skip_rx0 = 0;
  integer skip_rx1 = 0;
  integer skip_rx2 = 0;
  integer skip_rx3 = 0;

  task hold_clocks(input integer periods);
    begin
      skip_tx = skip_tx + 2 * periods;
      skip_rx0 = skip_rx0 + 2 * periods;
      skip_rx1 = skip_rx1 + 2 * periods;
      skip_rx2 = skip_rx2 + 2 * periods;
      skip_rx3 = skip_rx3 + 2 * periods;
    end
  endtask

  // the PHY's own clock; each receive lane clock is a delayed copy of it
  initial begin
    d2d_tx_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      if (skip_tx > 0) skip_tx = skip_tx - 1;
      else d2d_tx_clk = ~d2d_tx_clk;
    end
  end

  initial begin
    d2d_rx0_clk = 1'b0;
    #(LANE0_SKEW_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      if (skip_rx0 > 0) skip_rx0 = skip_rx0 - 1;
      else d2d_rx0_clk = ~d2d_rx0_clk;
    end
  end

  initial begin
    d2d_rx1_clk = 1'b0;
    #(LANE1_SKEW_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      if (skip_rx1 > 0) skip_rx1 = skip_rx1 - 1;
      else d2d_rx1_clk = ~d2d_rx1_clk;
    end
  end

  initial begin
    d2d_rx2_clk = 1'b0;
    #(LANE2_SKEW_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      if (skip_rx2 > 0) skip_rx2 = skip_rx2 - 1;
      else d2d_rx2_clk = ~d2d_rx2_clk;
    end
  end

  initial begin
    d2d_rx3_clk = 1'b0;
    #(LANE3_SKEW_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      if (skip_rx3 > 0) skip_rx3 = skip_rx3 - 1;
      else d2d_rx3_clk = ~d2d_rx3_clk;
    end
  end

  // receive data is launched on the falling edge of its lane clock, which needs a skew below half a period
  initial begin
    if (LANE0_SKEW_NS < 0.0 || LANE0_SKEW_NS >= PERIOD_NS / 2.0 || LANE1_SKEW_NS < 0.0 || LANE1_SKEW_NS >= PERIOD_NS / 2.0 ||
        LANE2_SKEW_NS < 0.0 || LANE2_SKEW_NS >= PERIOD_NS / 2.0 || LANE3_SKEW_NS < 0.0 || LANE3_SKEW_NS >= PERIOD_NS / 2.0)
      $error("d2d_phy: every lane skew must lie from 0 to below half a period");
  end

  // receive lanes
  reg [127:0] out_flit;
  reg         out_valid;

  initial begin
    out_flit = 128'b0;
    out_valid = 1'b0;
    d2d_rx0_data = 32'b0;
    d2d_rx1_data = 32'b0;
    d2d_rx2_data = 32'b0;
    d2d_rx3_data = 32'b0;
    d2d_rx0_valid = 1'b0;
    d2d_rx1_valid = 1'b0;
    d2d_rx2_valid = 1'b0;
    d2d_rx3_valid = 1'b0;
  end

  always @(posedge d2d_tx_clk) begin
    out_flit <= far_out_flit;
    out_valid <= far_out_valid;
  end

  always @(negedge d2d_rx0_clk) begin
    d2d_rx0_data <= out_flit[31:0];
    d2d_rx0_valid <= out_valid;
  end

  always @(negedge d2d_rx1_clk) begin
    d2d_rx1_data <= out_flit[63:32];
    d2d_rx1_valid <= out_valid;
  end

  always @(negedge d2d_rx2_clk) begin
    d2d_rx2_data <= out_flit[95:64];
    d2d_rx2_valid <= out_valid;
  end

  always @(negedge d2d_rx3_clk) begin
    d2d_rx3_data <= out_flit[127:96];
    d2d_rx3_valid <= out_valid;
  end

  // transmit lanes: sampled mid-cycle on each forwarded clock; a lane whose clock
  // did not toggle since the last flit delivers nothing
  reg [32:0] lane0, lane1, lane2, lane3;
  reg [7:0]  edges0, edges1, edges2, edges3;
  reg [7:0]  taken0, taken1, taken2, taken3;

  initial begin
    lane0 = 33'b0;
    lane1 = 33'b0;
    lane2 = 33'b0;
    lane3 = 33'b0;
    edges0 = 8'd0;
    edges1 = 8'd0;
    edges2 = 8'd0;
    edges3 = 8'd0;
    taken0 = 8'd0;
    taken1 = 8'd0;
    taken2 = 8'd0;
    taken3 = 8'd0;
    far_in_valid = 4'b0;
    far_in_flit = 128'b0;
  end

  always @(negedge d2d_tx0_fwd_clk) begin
    lane0 <= {d2d_tx0_valid, d2d_tx0_data};
    edges0 <= edges0 + 8'd1;
  end

  always @(negedge d2d_tx1_fwd_clk) begin
    lane1 <= {d2d_tx1_valid, d2d_tx1_data};
    edges1 <= edges1 + 8'd1;
  end

  always @(negedge d2d_tx2_fwd_clk) begin
    lane2 <= {d2d_tx2_valid, d2d_tx2_data};
    edges2 <= edges2 + 8'd1;
  end

  always @(negedge d2d_tx3_fwd_clk) begin
    lane3 <= {d2d_tx3_valid, d2d_tx3_data};
    edges3 <= edges3 + 8'd1;
  end

  always @(posedge d2d_tx_clk) begin
    far_in_valid <= {lane3[32] & (edges3 != taken3), lane2[32] & (edges2 != taken2),
                     lane1[32] & (edges1 != taken1), lane0[32] & (edges0 != taken0)};
    far_in_flit <= {lane3[31:0], lane2[31:0], lane1[31:0], lane0[31:0]};
    taken0 <= edges0;
    taken1 <= edges1;
    taken2 <= edges2;
    taken3 <= edges3;
  end

endmodule
