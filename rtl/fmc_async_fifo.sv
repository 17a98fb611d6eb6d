module fmc_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  // write side
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              test_enable,
  input  logic              write_enable,
  input  logic [WIDTH-1:0]  write_data,
  output logic [ADDR_W:0]   write_level,

  // read side
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_enable,
  output logic [WIDTH-1:0]  read_data,
  output logic [ADDR_W:0]   read_level
);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    from_gray[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      from_gray[i] = from_gray[i + 1] ^ gray[i];
    end
  endfunction

  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_gray_seen;
  logic [ADDR_W:0] read_binary;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_gray_seen;
  logic [ADDR_W:0] write_next;
  logic [ADDR_W:0] read_next;

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // write pointer
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  fmc_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_read_gray_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (read_gray),
    .data_out(read_gray_seen)
  );

  assign write_level = write_binary - from_gray(read_gray_seen);

  // storage, one gated bank per entry, clocked in the write domain
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    fmc_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (write_enable && write_binary[ADDR_W-1:0] == ADDR_W'(i)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entries[i] = entry_data;
  end

  // read pointer
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  fmc_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_write_gray_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in (write_gray),
    .data_out(write_gray_seen)
  );

  assign read_level = from_gray(write_gray_seen) - read_binary;

  // the head entry was written two read clocks before its pointer arrived
  assign read_data = entries[read_binary[ADDR_W-1:0]];

  // never past either end
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    write_enable |-> write_level < (ADDR_W + 1)'(DEPTH));

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    read_enable |-> read_level != '0);

endmodule
