module fmc_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage_west_valid;
  logic [511:0] stage_west_data;
  logic         stage_east_valid;
  logic [511:0] stage_east_data;

  // west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_west_valid <= 1'b0;
      stage_west_data <= '0;
    end else begin
      stage_west_valid <= in_valid;
      stage_west_data <= in_data;
    end
  end

  // east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_east_valid <= 1'b0;
      stage_east_data <= '0;
    end else begin
      stage_east_valid <= stage_west_valid;
      stage_east_data <= stage_west_data;
    end
  end

  assign out_valid = stage_east_valid;
  assign out_data = stage_east_data;

  // two cycles pin to pin
  assert property (@(posedge clk)
    $past(rst_n) && $past(rst_n, 2) |-> out_valid == $past(in_valid, 2) && out_data == $past(in_data, 2));

endmodule
