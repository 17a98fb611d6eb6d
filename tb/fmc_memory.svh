class fmc_memory;

  bit far;
  bit [511:0] lines[bit [29:0]];

  function new(bit far);
    this.far = far;
  endfunction

  function bit [511:0] initial_line(bit [29:0] physical);
    bit [511:0] data;
    if (!far && physical[27:0] >= fmc_address_map::TABLE_LINE) begin
      bit [21:0] first;
      first = 22'((physical[27:0] - fmc_address_map::TABLE_LINE) << 3);
      for (int w = 0; w < 8; w++) data[64*w +: 64] = fmc_remap_code::identity_word(first + 22'(w));
      return data;
    end
    return fmc_address_map::pattern(fmc_address_map::logical_of(far, physical, fmc_remap_code::identity_vector()));
  endfunction

  function bit [511:0] read(bit [29:0] physical);
    if (lines.exists(physical)) return lines[physical];
    return initial_line(physical);
  endfunction

  function void write(bit [29:0] physical, bit [511:0] data, bit [63:0] mask = '1);
    bit [511:0] merged;
    merged = read(physical);
    for (int b = 0; b < 64; b++) if (mask[b]) merged[8*b +: 8] = data[8*b +: 8];
    lines[physical] = merged;
  endfunction

  // remap table words, near memory only
  function bit [63:0] table_word(bit [21:0] set);
    bit [511:0] data;
    data = read(30'(fmc_address_map::table_line(set)));
    return data[64 * set[2:0] +: 64];
  endfunction

  function void set_table_word(bit [21:0] set, bit [63:0] value);
    bit [511:0] data;
    data = '0;
    data[64 * set[2:0] +: 64] = value;
    write(30'(fmc_address_map::table_line(set)), data, 64'hFF << (8 * set[2:0]));
  endfunction

endclass
