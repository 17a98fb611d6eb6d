class fmc_remap_code;

  typedef enum int {CLEAN, CORRECTED, UNCORRECTABLE} outcome_t;

  // position of data bit j: the j-th integer from 3 up that is not a power of two
  static function int position(int j);
    int value;
    int count;
    value = 2;
    count = -1;
    while (count < j) begin
      value++;
      if ((value & (value - 1)) != 0) count++;
    end
    return value;
  endfunction

  static function bit [5:0] syndrome_bits(bit [55:0] data);
    bit [5:0] check;
    check = '0;
    for (int j = 0; j < 56; j++) begin
      int p;
      p = position(j);
      for (int i = 0; i < 6; i++) if (p[i]) check[i] ^= data[j];
    end
    return check;
  endfunction

  static function bit [63:0] encode(bit [55:0] data);
    bit [5:0] check;
    bit parity;
    check = syndrome_bits(data);
    parity = ^data ^ ^check;
    return {1'b0, parity, check, data};
  endfunction

  static function bit [23:0] identity_vector();
    bit [23:0] vector;
    for (int s = 0; s < 8; s++) vector[3*s +: 3] = 3'(s);
    return vector;
  endfunction

  static function bit [63:0] word(bit [21:0] set, bit [23:0] vector, bit valid = 1'b1);
    bit [55:0] data;
    data = '0;
    data[55] = valid;
    data[54:41] = set[21:8];
    data[40:17] = vector;
    return encode(data);
  endfunction

  static function bit [63:0] identity_word(bit [21:0] set);
    return word(set, identity_vector());
  endfunction

  // syndrome decode, then the valid and tag rule
  static function outcome_t decode(bit [63:0] stored, bit [21:0] set, output bit [55:0] data);
    bit [5:0] syndrome;
    bit parity;
    outcome_t outcome;
    data = stored[55:0];
    syndrome = syndrome_bits(stored[55:0]) ^ stored[61:56];
    parity = ^stored[62:0];
    outcome = CLEAN;
    if (parity == 1'b0 && syndrome != 0) begin
      outcome = UNCORRECTABLE;
    end else if (parity == 1'b1) begin
      outcome = CORRECTED;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
        int hit;
        hit = -1;
        for (int j = 0; j < 56; j++) if (position(j) == int'(syndrome)) hit = j;
        if (hit < 0) outcome = UNCORRECTABLE;
        else data[hit] = ~data[hit];
      end
    end
    if (outcome != UNCORRECTABLE && (data[55] == 1'b0 || data[54:41] != set[21:8])) outcome = UNCORRECTABLE;
    return outcome;
  endfunction

  static function bit [23:0] vector_of(bit [55:0] data);
    return data[40:17];
  endfunction

endclass
