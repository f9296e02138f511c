module llr_beat_fix (
  input  logic [127:0] beat,
  input  logic [3:0]   beat_index,
  input  logic [2:0]   fix_en,
  input  logic [11:0]  fix_beat,
  input  logic [11:0]  fix_lane,
  input  logic [23:0]  fix_mag,
  output logic [127:0] fixed
);

  logic [2:0] hit;

  for (genvar c = 0; c < 3; c++) begin : g_codeword
    assign hit[c] = fix_en[c] && fix_beat[4 * c +: 4] == beat_index;
  end

  // the codewords of one flit never correct the same byte
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [7:0] flip;

    always_comb begin
      flip = '0;
      for (int c = 0; c < 3; c++) begin
        if (hit[c] && fix_lane[4 * c +: 4] == 4'(lane))
          flip = flip | fix_mag[8 * c +: 8];
      end
    end

    assign fixed[8 * lane +: 8] = beat[8 * lane +: 8] ^ flip;
  end

endmodule
