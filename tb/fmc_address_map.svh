class fmc_address_map;

  localparam int MAPPED_SETS = (1 << 22) - (1 << 14);
  localparam bit [27:0] TABLE_LINE = fmc_pkg::TABLE_BASE_LINE;
  localparam bit [29:0] FAR_LINES = 30'(7 * MAPPED_SETS * 32);

  // logical line address fields (byte address bits 35:6)
  static function bit [21:0] set_of(bit [29:0] line);
    return line[29:8];
  endfunction

  static function bit [2:0] segment_of(bit [29:0] line);
    return line[7:5];
  endfunction

  static function bit [29:0] line_address(bit [21:0] set, bit [2:0] segment, bit [4:0] line);
    return {set, segment, line};
  endfunction

  static function bit mapped(bit [29:0] line);
    return line[29:22] != 8'hFF;
  endfunction

  static function bit [27:0] table_line(bit [21:0] set);
    return TABLE_LINE + 28'(set >> 3);
  endfunction

  // physical places
  static function bit [27:0] near_line(bit [21:0] set, bit [4:0] line);
    return {1'b0, set, line};
  endfunction

  static function bit [29:0] far_line(bit [21:0] set, bit [2:0] slot, bit [4:0] line);
    return 30'((7 * longint'(set) + longint'(slot) - 1) * 32 + longint'(line));
  endfunction

  // where a logical line lives under a vector; far is 0 for the near slot
  static function void place(bit [29:0] line, bit [23:0] vector, output bit far, output bit [29:0] physical);
    bit [2:0] slot;
    slot = vector[3 * line[7:5] +: 3];
    far = slot != 0;
    if (far) physical = far_line(line[29:8], slot, line[4:0]);
    else physical = 30'(near_line(line[29:8], line[4:0]));
  endfunction

  // set, slot and line of a physical line
  static function void locate(bit far, bit [29:0] physical, output bit [21:0] set, output bit [2:0] slot, output bit [4:0] line);
    line = physical[4:0];
    if (far) begin
      set = 22'(physical[29:5] / 7);
      slot = 3'(physical[29:5] % 7 + 1);
    end else begin
      set = physical[26:5];
      slot = 3'd0;
    end
  endfunction

  static function bit [29:0] logical_of(bit far, bit [29:0] physical, bit [23:0] vector);
    bit [21:0] set;
    bit [2:0] slot;
    bit [4:0] line;
    bit [2:0] segment;
    locate(far, physical, set, slot, line);
    segment = 3'd0;
    for (int s = 0; s < 8; s++) if (vector[3*s +: 3] == slot) segment = 3'(s);
    return {set, segment, line};
  endfunction

  // contents that name their logical line; no four words match, so no data flit looks like a link marker
  static function bit [511:0] pattern(bit [29:0] line);
    bit [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = {line, 2'b01} ^ (32'h9E37_79B9 * (w + 1));
    return data;
  endfunction

endclass
