module fmc_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requests above the last grant come first
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] above_next;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  fmc_first_one #(
    .WIDTH(WIDTH)
  ) u_masked (
    .bits (request & above),
    .first(masked_grant)
  );

  fmc_first_one #(
    .WIDTH(WIDTH)
  ) u_plain (
    .bits (request),
    .first(plain_grant)
  );

  assign grant = ((request & above) != '0) ? masked_grant : plain_grant;

  assign above_next[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_above
    assign above_next[i] = |grant[i-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= above_next;
    end
  end

endmodule
