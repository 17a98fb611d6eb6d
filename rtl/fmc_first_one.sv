module fmc_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  // a reduction per bit keeps the depth logarithmic
  assign first[0] = bits[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign first[i] = bits[i] & ~(|bits[i-1:0]);
  end

endmodule
