module llr_crc_checker
  import llr_pkg::*;
#(
  parameter int COMPARE_CYCLE = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [3:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic [23:0]  syndrome_log0,
  input  logic [23:0]  syndrome_log1,
  input  logic [2:0]   syndrome_zero0,
  input  logic [2:0]   syndrome_zero1,
  input  logic         fix_valid,
  input  logic [23:0]  fix_mag,
  output logic         crc_valid,
  output logic         crc_ok
);

  localparam logic [63:0][63:0] SHIFT_64 = crc_shift_matrix(64);
  localparam logic [63:0][63:0] SHIFT_128 = crc_shift_matrix(128);
  localparam logic [2:0][255:0][63:0] ADJUST = {crc_adjust_table(-5, 85), crc_adjust_table(-4, 85), crc_adjust_table(-6, 86)};

  logic [127:0] message;
  logic [63:0] state;
  logic [63:0] folded;
  logic [63:0] state_next;
  logic [15:0] tail;
  logic [63:0] remainder;
  logic [63:0] crc_state;
  logic [63:0] raw_remainder;
  logic [2:0][63:0] power;
  logic [70:0] product;
  logic [63:0] adjust;

  // the first byte of a beat is the highest term of the message
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign message[8 * (15 - lane) +: 8] = in_data[8 * lane +: 8];
  end

  // 128 bits a beat: (state + high half) x^128 + low half x^64
  assign state = in_beat == 4'd0 ? '1 : crc_state;
  assign folded = state ^ message[127:64];

  for (genvar j = 0; j < 64; j++) begin : g_next
    assign state_next[j] = ^(folded & SHIFT_128[j]) ^ ^(message[63:0] & SHIFT_64[j]);
  end

  // last beat: bytes 240 and 241 enter the crc, bytes 242 to 249 are the
  // received value
  assign tail = state[63:48] ^ message[127:112];

  for (genvar j = 0; j < 64; j++) begin : g_remainder
    assign remainder[j] = ^(tail & SHIFT_64[j][15:0]) ^ (j >= 16 ? state[j - 16] : 1'b0) ^ message[48 + j];
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      crc_state <= state_next;
    if (in_valid && in_beat == 4'd15)
      raw_remainder <= remainder;
  end

  // x^(24k + 8d) mod P for each codeword, looked up a cycle ahead of the
  // magnitude. k = (log S1 - log S0) mod 255, where a negative difference
  // takes the one's complement sum. A codeword without a correctable error
  // keeps a zero power, so its magnitude needs no gate.
  for (genvar c = 0; c < 3; c++) begin : g_power
    logic nonzero;
    logic [8:0] difference;
    logic [7:0] wrapped;
    logic [7:0] degree;

    assign nonzero = !syndrome_zero0[c] && !syndrome_zero1[c];
    assign difference = {1'b0, syndrome_log1[8 * c +: 8]} - {1'b0, syndrome_log0[8 * c +: 8]};
    assign wrapped = syndrome_log1[8 * c +: 8] + ~syndrome_log0[8 * c +: 8];
    assign degree = difference[8] ? wrapped : difference[7:0];

    always_ff @(posedge clk) begin
      power[c] <= nonzero ? ADJUST[c][degree] : 64'h0;
    end
  end

  // e(x) times the power for the three codewords, summed before the single
  // reduction
  for (genvar m = 0; m < 71; m++) begin : g_product
    logic [23:0] terms;
    for (genvar c = 0; c < 3; c++) begin : g_codeword
      for (genvar i = 0; i < 8; i++) begin : g_bit
        if (m - i >= 0 && m - i < 64) begin : g_term
          assign terms[8 * c + i] = fix_mag[8 * c + i] & power[c][m - i];
        end else begin : g_none
          assign terms[8 * c + i] = 1'b0;
        end
      end
    end
    assign product[m] = ^terms;
  end

  for (genvar j = 0; j < 64; j++) begin : g_adjust
    assign adjust[j] = product[j] ^ ^(product[70:64] & SHIFT_64[j][6:0]);
  end

  // the compare can move to cycle 6, behind a register of the 64-bit
  // difference, where the adjustment does not fit cycle 5
  if (COMPARE_CYCLE == 5) begin : g_compare5
    always_ff @(posedge clk) begin
      if (!rst_n)
        crc_valid <= 1'b0;
      else
        crc_valid <= fix_valid;
    end

    always_ff @(posedge clk) begin
      if (fix_valid)
        crc_ok <= raw_remainder == adjust;
    end
  end else begin : g_compare6
    logic difference_valid;
    logic [63:0] difference;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        difference_valid <= 1'b0;
        crc_valid <= 1'b0;
      end else begin
        difference_valid <= fix_valid;
        crc_valid <= difference_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (fix_valid)
        difference <= raw_remainder ^ adjust;
      if (difference_valid)
        crc_ok <= difference == 64'h0;
    end
  end

endmodule
