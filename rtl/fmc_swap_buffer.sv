module fmc_swap_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [255:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data
);

  fmc_swap_ram u_swap_ram0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[63:0])
  );

  fmc_swap_ram u_swap_ram1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[127:64])
  );

  fmc_swap_ram u_swap_ram2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[191:128]),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[191:128])
  );

  fmc_swap_ram u_swap_ram3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[255:192]),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[255:192])
  );

endmodule
