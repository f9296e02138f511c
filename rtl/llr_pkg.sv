package llr_pkg;

  localparam logic [7:0] GF_POLY_LOW = 8'h1D;
  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;

  // gf(2^8) arithmetic
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < exponent; i++)
      power = gf_mul(power, 8'h02);
    return power;
  endfunction

  // row j selects the bits of a whose xor is bit j of a * factor
  function automatic logic [7:0][7:0] gf_mul_matrix(logic [7:0] factor);
    logic [7:0][7:0] matrix;
    logic [7:0] column;
    for (int i = 0; i < 8; i++) begin
      column = gf_mul(8'(1 << i), factor);
      for (int j = 0; j < 8; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  // log of 0 is left at 0
  function automatic logic [255:0][7:0] gf_log_table();
    logic [255:0][7:0] table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'h01;
    for (int e = 0; e < 255; e++) begin
      table_value[power] = 8'(e);
      power = gf_mul(power, 8'h02);
    end
    return table_value;
  endfunction

  // indexed by log S1 - log S0 as a 9-bit two's complement difference;
  // entry: in range, degree k, beat, lane
  function automatic logic [511:0][15:0] fec_position_table(int codeword, int symbols);
    logic [511:0][15:0] table_value;
    int degree;
    int position;
    table_value = '0;
    for (int index = 0; index < 512; index++) begin
      degree = index < 256 ? index : index - 512 + 255;
      if (degree >= 0 && degree < symbols) begin
        position = codeword + 3 * (symbols - 1 - degree);
        table_value[index] = {1'b1, 7'(degree), 4'(position / 16), 4'(position % 16)};
      end
    end
    return table_value;
  endfunction

  // crc-64 polynomial arithmetic
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'h0);
  endfunction

  // row j selects the bits of v whose xor is bit j of v * x^shift mod P
  function automatic logic [63:0][63:0] crc_shift_matrix(int shift);
    logic [63:0][63:0] matrix;
    logic [63:0] column;
    for (int i = 0; i < 64; i++) begin
      column = 64'h1 << i;
      for (int s = 0; s < shift; s++)
        column = crc_times_x(column);
      for (int j = 0; j < 64; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  // x^(24k + 8 offset) mod P for degree k, zero where the exponent is
  // negative (check symbols) or k is not a symbol of the codeword
  function automatic logic [255:0][63:0] crc_adjust_table(int offset, int symbols);
    logic [255:0][63:0] table_value;
    logic [63:0] power;
    for (int degree = 0; degree < 256; degree++)
      table_value[degree] = '0;
    power = 64'h1;
    for (int e = 0; e < 48 + 8 * offset; e++)
      power = crc_times_x(power);
    for (int degree = 2; degree < symbols; degree++) begin
      table_value[degree] = power;
      for (int s = 0; s < 24; s++)
        power = crc_times_x(power);
    end
    return table_value;
  endfunction

endpackage
