package fmc_secded;

  typedef struct packed {
    logic [55:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // code position of every data bit, the integers from 3 up that are not powers of two
  function automatic logic [55:0][5:0] data_positions();
    logic [55:0][5:0] positions;
    int position;
    position = 3;
    for (int j = 0; j < 56; j++) begin
      if ((position & (position - 1)) == 0)
        position = position + 1;
      positions[j] = 6'(position);
      position = position + 1;
    end
    return positions;
  endfunction

  localparam logic [55:0][5:0] DATA_POSITION = data_positions();

  // data bits covered by each of check bits 0 to 5
  function automatic logic [5:0][55:0] check_masks();
    logic [5:0][55:0] masks;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 56; j++) begin
        masks[i][j] = DATA_POSITION[j][i];
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][55:0] CHECK_MASK = check_masks();

  // check byte of a remap word; bit 7 is always zero
  function automatic logic [7:0] secded_check_byte(logic [55:0] data);
    logic [6:0] check;
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & CHECK_MASK[i]);
    end
    check[6] = ^{data, check[5:0]};
    return {1'b0, check};
  endfunction

  function automatic secded_result_t secded_decode(logic [63:0] word);
    secded_result_t result;
    logic [5:0] syndrome;
    logic parity;
    for (int i = 0; i < 6; i++) begin
      syndrome[i] = ^(word[55:0] & CHECK_MASK[i]) ^ word[56 + i];
    end
    parity = ^word[62:0];

    // odd parity with syndrome 63 is the only odd case that names no bit
    result.uncorrectable = parity ? &syndrome : |syndrome;
    result.corrected = parity & ~&syndrome;

    for (int j = 0; j < 56; j++) begin
      result.data[j] = word[j] ^ (parity & (syndrome == DATA_POSITION[j]));
    end
    return result;
  endfunction

endpackage
