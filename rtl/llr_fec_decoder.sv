module llr_fec_decoder
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [3:0]   in_beat,
  input  logic [127:0] in_data,
  output logic         fix_valid,
  output logic         fix_uncorrectable,
  output logic [2:0]   fix_en,
  output logic [11:0]  fix_beat,
  output logic [11:0]  fix_lane,
  output logic [23:0]  fix_mag,
  output logic [20:0]  fix_degree,
  output logic [23:0]  syndrome_log0,
  output logic [23:0]  syndrome_log1,
  output logic [2:0]   syndrome_zero0,
  output logic [2:0]   syndrome_zero1,
  output logic         hdr_valid,
  output logic [31:0]  hdr
);

  // lanes r, r+3, ... of a beat belong to one codeword; within that group
  // lane r+3t is weighted by alpha^(size - 1 - t)
  function automatic logic [2:0][7:0][127:0] group_masks();
    logic [2:0][7:0][127:0] masks;
    logic [7:0][7:0] matrix;
    int size;
    masks = '0;
    for (int group = 0; group < 3; group++) begin
      size = group == 0 ? 6 : 5;
      for (int t = 0; t < size; t++) begin
        matrix = gf_mul_matrix(gf_pow(size - 1 - t));
        for (int j = 0; j < 8; j++)
          masks[group][j][8 * (group + 3 * t) +: 8] = matrix[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [7:0] scale(logic [7:0] value, logic [7:0][7:0] matrix);
    logic [7:0] result;
    for (int j = 0; j < 8; j++)
      result[j] = ^(value & matrix[j]);
    return result;
  endfunction

  localparam logic [2:0][7:0][127:0] GROUP_MASK = group_masks();
  localparam logic [7:0][7:0] ALPHA5 = gf_mul_matrix(gf_pow(5));
  localparam logic [7:0][7:0] ALPHA6 = gf_mul_matrix(gf_pow(6));
  localparam logic [255:0][7:0] GF_LOG = gf_log_table();

  logic first_beat;
  logic last_beat;
  logic [2:0][7:0] group_xor;
  logic [2:0][7:0] group_sum;
  logic [2:0][7:0] slot0;
  logic [2:0][7:0] slot1;
  logic [2:0][7:0] slot0_next;
  logic [2:0][7:0] slot1_next;
  logic [2:0][7:0] log0;
  logic [2:0][7:0] log1;
  logic [2:0] zero0;
  logic [2:0] zero1;
  logic syndrome_valid;
  logic [31:0] header_raw;
  logic [31:0] header_hold;
  logic [2:0] correctable;
  logic [2:0] uncorrectable;
  logic [2:0][15:0] position;
  logic [31:0] header_fix;

  assign first_beat = in_beat == 4'd0;
  assign last_beat = in_beat == 4'd15;

  // group sums of a beat
  for (genvar group = 0; group < 3; group++) begin : g_group
    for (genvar j = 0; j < 8; j++) begin : g_bit
      assign group_sum[group][j] = ^(in_data & GROUP_MASK[group][j]);
    end
    always_comb begin
      group_xor[group] = '0;
      for (int lane = group; lane < 16; lane += 3)
        group_xor[group] = group_xor[group] ^ in_data[8 * lane +: 8];
    end
  end

  // syndromes by horner's rule. slot q takes group q of every beat, and the
  // partial syndromes move down one slot a beat, because a codeword's group
  // moves down by one from beat to beat. 15 is a multiple of 3, so after the
  // last beat codeword c sits in slot c.
  for (genvar q = 0; q < 3; q++) begin : g_slot
    logic [7:0] s0_kept;
    logic [7:0] s1_kept;

    assign s0_kept = first_beat ? 8'h00 : slot0[(q + 1) % 3];
    assign s1_kept = first_beat ? 8'h00 : slot1[(q + 1) % 3];
    assign slot0_next[q] = s0_kept ^ group_xor[q];
    assign slot1_next[q] = scale(s1_kept, q == 0 ? ALPHA6 : ALPHA5) ^ group_sum[q];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        slot0[q] <= slot0_next[q];
        slot1[q] <= slot1_next[q];
      end
    end
  end

  // logarithms in the same cycle, valid only after the last beat
  for (genvar c = 0; c < 3; c++) begin : g_log
    always_ff @(posedge clk) begin
      log0[c] <= GF_LOG[slot0_next[c]];
      log1[c] <= GF_LOG[slot1_next[c]];
      zero0[c] <= slot0_next[c] == 8'h00;
      zero1[c] <= slot1_next[c] == 8'h00;
    end
  end

  // for the crc checker's table lookup in the next cycle
  assign syndrome_log0 = log0;
  assign syndrome_log1 = log1;
  assign syndrome_zero0 = zero0;
  assign syndrome_zero1 = zero1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= in_valid && last_beat;
  end

  // header bytes, held past the next flit's first beat
  always_ff @(posedge clk) begin
    if (in_valid && first_beat)
      header_raw <= in_data[31:0];
    if (in_valid && last_beat)
      header_hold <= header_raw;
  end

  // error position, magnitude and degree
  for (genvar c = 0; c < 3; c++) begin : g_locate
    localparam logic [511:0][15:0] POSITION = fec_position_table(c, c == 0 ? 86 : 85);
    logic both;
    logic [8:0] difference;

    assign both = !zero0[c] && !zero1[c];
    assign difference = {1'b0, log1[c]} - {1'b0, log0[c]};
    assign position[c] = POSITION[difference];
    assign correctable[c] = both && position[c][15];
    assign uncorrectable[c] = (zero0[c] != zero1[c]) || (both && !position[c][15]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fix_valid <= 1'b0;
    else
      fix_valid <= syndrome_valid;
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      fix_uncorrectable <= |uncorrectable;
      fix_en <= correctable;
      for (int c = 0; c < 3; c++) begin
        fix_degree[7 * c +: 7] <= position[c][14:8];
        fix_beat[4 * c +: 4] <= position[c][7:4];
        fix_lane[4 * c +: 4] <= position[c][3:0];
        fix_mag[8 * c +: 8] <= slot0[c];
      end
    end
  end

  // corrected header
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fix_en[lane % 3] && fix_beat[4 * (lane % 3) +: 4] == 4'd0 && fix_lane[4 * (lane % 3) +: 4] == 4'(lane))
        header_fix[8 * lane +: 8] = fix_mag[8 * (lane % 3) +: 8];
      else
        header_fix[8 * lane +: 8] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_valid <= 1'b0;
    else
      hdr_valid <= fix_valid;
  end

  always_ff @(posedge clk) begin
    if (fix_valid)
      hdr <= header_hold ^ header_fix;
  end

endmodule
