module fmc_table_init
  import fmc_pkg::*;
#(
  parameter int CREDITS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [SET_W-1:0] first,
  input  logic [SET_W:0]   count,
  input  logic             enable,
  input  logic             line_taken,
  input  logic             response,
  output logic             busy,
  output logic             line_valid,
  output logic [SET_W-4:0] line_index,
  output logic [7:0]       word_enable
);

  logic        running;
  logic        first_line;
  logic [20:0] lines_left;
  logic [7:0]  first_enable;
  logic [7:0]  last_enable;
  logic [4:0]  outstanding;
  logic [20:0] span_lines;
  logic [2:0]  last_word;

  // lines touched by the range, and the words of its first and last line
  assign span_lines = 21'((24'(first[2:0]) + 24'(count) + 24'd7) >> 3);
  assign last_word = first[2:0] + count[2:0] - 3'd1;

  assign busy = running || (outstanding != '0);
  assign line_valid = running && enable && (outstanding < 5'(CREDITS));
  assign word_enable = (first_line ? first_enable : 8'hFF) & ((lines_left == 21'd1) ? last_enable : 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_line <= 1'b0;
      lines_left <= '0;
      line_index <= '0;
      first_enable <= '0;
      last_enable <= '0;
    end else if (start && !busy) begin
      running <= count != '0;
      first_line <= 1'b1;
      lines_left <= span_lines;
      line_index <= first[SET_W-1:3];
      first_enable <= 8'hFF << first[2:0];
      last_enable <= 8'hFF >> (3'd7 - last_word);
    end else if (line_taken) begin
      running <= lines_left != 21'd1;
      first_line <= 1'b0;
      lines_left <= lines_left - 21'd1;
      line_index <= line_index + 1'b1;
    end
  end

  // near write responses still to come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(line_taken) - 5'(response);
    end
  end

  // checks
  taken_when_offered: assert property (@(posedge clk) disable iff (!rst_n)
    line_taken |-> line_valid);

  response_expected: assert property (@(posedge clk) disable iff (!rst_n)
    response |-> (outstanding != '0));

endmodule
