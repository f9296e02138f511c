module fec_crc_tb #(
  parameter int CRC_CYCLE = 5
);

  typedef logic [7:0] flit_t [256];

  typedef struct {
    flit_t received;
    flit_t corrected;
    int last_edge;
    logic [2:0] en;
    logic uncorrectable;
    int position [3];
    int degree [3];
    logic [7:0] magnitude [3];
    logic crc_ok;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [3:0] in_beat = '0;
  logic [127:0] in_data = '0;

  logic fix_valid;
  logic fix_uncorrectable;
  logic [2:0] fix_en;
  logic [11:0] fix_beat;
  logic [11:0] fix_lane;
  logic [23:0] fix_mag;
  logic [20:0] fix_degree;
  logic [23:0] syndrome_log0;
  logic [23:0] syndrome_log1;
  logic [2:0] syndrome_zero0;
  logic [2:0] syndrome_zero1;
  logic hdr_valid;
  logic [31:0] hdr;
  logic crc_valid;
  logic crc_ok;

  logic [15:0][127:0] check_beats;
  logic [15:0][127:0] fixed_beats;

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int flit_count = 4000;
  int seed = 1;
  expect_t staged [$];
  expect_t sent [$];
  expect_t pending;
  logic pending_valid = 1'b0;
  logic flit_bad;
  int clean_flits = 0;
  int corrected_flits = 0;
  int uncorrectable_flits = 0;
  int crc_failed_flits = 0;
  int check_symbol_fixes = 0;
  int crc_field_fixes = 0;
  int header_fixes = 0;
  int done = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  llr_fec_decoder u_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_beat           (in_beat),
    .in_data           (in_data),
    .fix_valid         (fix_valid),
    .fix_uncorrectable (fix_uncorrectable),
    .fix_en            (fix_en),
    .fix_beat          (fix_beat),
    .fix_lane          (fix_lane),
    .fix_mag           (fix_mag),
    .fix_degree        (fix_degree),
    .syndrome_log0     (syndrome_log0),
    .syndrome_log1     (syndrome_log1),
    .syndrome_zero0    (syndrome_zero0),
    .syndrome_zero1    (syndrome_zero1),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr)
  );

  llr_crc_checker #(.COMPARE_CYCLE(CRC_CYCLE)) u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_data        (in_data),
    .syndrome_log0  (syndrome_log0),
    .syndrome_log1  (syndrome_log1),
    .syndrome_zero0 (syndrome_zero0),
    .syndrome_zero1 (syndrome_zero1),
    .fix_valid      (fix_valid),
    .fix_mag        (fix_mag),
    .crc_valid      (crc_valid),
    .crc_ok         (crc_ok)
  );

  for (genvar b = 0; b < 16; b++) begin : g_fix
    llr_beat_fix u_fix (
      .beat       (check_beats[b]),
      .beat_index (4'(b)),
      .fix_en     (fix_en),
      .fix_beat   (fix_beat),
      .fix_lane   (fix_lane),
      .fix_mag    (fix_mag),
      .fixed      (fixed_beats[b])
    );
  end

  // reference arithmetic, written apart from the design's package
  function automatic logic [7:0] gmul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 7; i >= 0; i--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
      if (b[i])
        product = product ^ a;
    end
    return product;
  endfunction

  function automatic logic [7:0] gpow(int exponent);
    logic [7:0] value = 8'h01;
    for (int i = 0; i < exponent; i++)
      value = gmul(value, 8'h02);
    return value;
  endfunction

  function automatic int glog(logic [7:0] value);
    for (int e = 0; e < 255; e++)
      if (gpow(e) == value)
        return e;
    return -1;
  endfunction

  function automatic logic [63:0] crc64(flit_t data, int length);
    logic [63:0] crc = '1;
    logic feedback;
    for (int i = 0; i < length; i++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[63] ^ data[i][bit_index];
        crc = {crc[62:0], 1'b0} ^ (feedback ? 64'h42F0E1EBA9EA3693 : 64'h0);
      end
    end
    return crc;
  endfunction

  function automatic int symbols(int codeword);
    return codeword == 0 ? 86 : 85;
  endfunction

  function automatic int byte_of(int codeword, int degree);
    return codeword + 3 * (symbols(codeword) - 1 - degree);
  endfunction

  function automatic void encode(inout flit_t flit);
    logic [63:0] crc;
    logic [7:0] r1;
    logic [7:0] r0;
    logic [7:0] feedback;
    crc = crc64(flit, 242);
    for (int i = 0; i < 8; i++)
      flit[242 + i] = crc[63 - 8 * i -: 8];
    for (int c = 0; c < 3; c++) begin
      r1 = 8'h00;
      r0 = 8'h00;
      for (int j = 0; j < symbols(c) - 2; j++) begin
        feedback = flit[c + 3 * j] ^ r1;
        r1 = r0 ^ gmul(feedback, 8'h03);
        r0 = gmul(feedback, 8'h02);
      end
      flit[byte_of(c, 1)] = r1;
      flit[byte_of(c, 0)] = r0;
    end
  endfunction

  function automatic void syndromes(flit_t flit, int c, output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'h00;
    s1 = 8'h00;
    for (int k = 0; k < symbols(c); k++) begin
      s0 = s0 ^ flit[byte_of(c, k)];
      s1 = s1 ^ gmul(flit[byte_of(c, k)], gpow(k));
    end
  endfunction

  // error positions: any symbol, or one of the check symbols, the last data
  // byte, the crc field and the header
  function automatic int pick_degree(int c);
    int special [$];
    if ($urandom_range(1) == 0)
      return $urandom_range(symbols(c) - 1);
    for (int k = 0; k < symbols(c); k++) begin
      if (k < 3 || byte_of(c, k) < 4 || (byte_of(c, k) >= 242 && byte_of(c, k) <= 249))
        special.push_back(k);
    end
    return special[$urandom_range(special.size() - 1)];
  endfunction

  function automatic logic [7:0] nonzero();
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic void inject(inout flit_t flit, int c, int count);
    int k1;
    int k2;
    logic [7:0] e1;
    logic [7:0] e2;
    if (count == 0)
      return;
    k1 = pick_degree(c);
    e1 = nonzero();
    flit[byte_of(c, k1)] ^= e1;
    if (count == 1)
      return;
    do
      k2 = $urandom_range(symbols(c) - 1);
    while (k2 == k1);
    case ($urandom_range(9))
      0: e2 = e1;
      1: e2 = gmul(e1, gpow((k1 - k2 + 255) % 255));
      default: e2 = nonzero();
    endcase
    flit[byte_of(c, k2)] ^= e2;
  endfunction

  function automatic void predict(ref expect_t x);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [63:0] crc;
    int k;
    x.corrected = x.received;
    x.uncorrectable = 1'b0;
    for (int c = 0; c < 3; c++) begin
      syndromes(x.received, c, s0, s1);
      x.en[c] = 1'b0;
      x.magnitude[c] = s0;
      if (s0 != 0 && s1 != 0) begin
        k = (glog(s1) - glog(s0) + 255) % 255;
        if (k < symbols(c)) begin
          x.en[c] = 1'b1;
          x.degree[c] = k;
          x.position[c] = byte_of(c, k);
          x.corrected[x.position[c]] ^= s0;
        end else begin
          x.uncorrectable = 1'b1;
        end
      end else if (s0 != 0 || s1 != 0) begin
        x.uncorrectable = 1'b1;
      end
    end
    crc = crc64(x.corrected, 242);
    x.crc_ok = 1'b1;
    for (int i = 0; i < 8; i++)
      if (x.corrected[242 + i] != crc[63 - 8 * i -: 8])
        x.crc_ok = 1'b0;
  endfunction

  function automatic void fail(string message);
    if (!flit_bad)
      $display("edge %0d: %s", edge_count, message);
    flit_bad = 1'b1;
  endfunction

  // stimulus, changed just after an edge like a register output; random
  // gaps, never more than 7 beats in 8 cycles
  initial begin
    flit_t flit;
    flit_t clean;
    expect_t x;
    logic [6:0] history;
    int density;
    int total;
    logic clean_flit;
    int errors;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("flits=%d", flit_count))
      $display("flits %0d", flit_count);
    void'($urandom(seed));

    for (int i = 0; i < 9; i++)
      flit[i] = 8'(8'h31 + i);
    if (crc64(flit, 9) == 64'h9D13A61C0E5B0FF5) begin
      passed++;
    end else begin
      failed++;
      $display("reference crc of 123456789 is %h", crc64(flit, 9));
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    history = '0;

    for (int n = 0; n < flit_count; n++) begin
      for (int i = 0; i < 256; i++)
        flit[i] = 8'($urandom);
      flit[2][7:2] = '0;
      flit[3][7:6] = '0;
      encode(flit);
      clean = flit;
      for (int c = 0; c < 3; c++) begin
        logic [7:0] s0;
        logic [7:0] s1;
        syndromes(clean, c, s0, s1);
        if (s0 != 0 || s1 != 0)
          $fatal(1, "reference encoder: codeword %0d has nonzero syndromes", c);
      end
      total = 0;
      clean_flit = $urandom_range(4) == 0;
      for (int c = 0; c < 3; c++) begin
        errors = clean_flit ? 0 : $urandom_range(2);
        inject(flit, c, errors);
        total += errors;
      end
      if (total == 0)
        clean_flits++;
      x.received = flit;
      predict(x);
      density = $urandom_range(3);

      for (int b = 0; b < 16; b++) begin
        while (&history || (density != 0 && $urandom_range(7) < density && !(b == 0 && $urandom_range(1) == 0))) begin
          @(posedge clk);
          #1;
          in_valid = 1'b0;
          in_beat = 4'($urandom);
          in_data = {$urandom, $urandom, $urandom, $urandom};
          history = {history[5:0], 1'b0};
        end
        @(posedge clk);
        #1;
        in_valid = 1'b1;
        in_beat = 4'(b);
        for (int i = 0; i < 16; i++)
          in_data[8 * i +: 8] = flit[16 * b + i];
        history = {history[5:0], 1'b1};
        if (b == 15)
          staged.push_back(x);
      end
    end

    @(posedge clk);
    #1;
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    done = 1;
  end

  // checks, sampled between edges
  always @(negedge clk) begin
    if (in_valid && in_beat == 4'd15) begin
      expect_t x;
      x = staged.pop_front();
      x.last_edge = edge_count;
      sent.push_back(x);
    end

    if (fix_valid) begin
      if (sent.size() == 0) begin
        failed++;
        $display("edge %0d: fix_valid without a flit", edge_count);
      end else begin
        pending = sent.pop_front();
        pending_valid = 1'b1;
        flit_bad = 1'b0;
        if (edge_count != pending.last_edge + 2)
          fail($sformatf("fix_valid at edge %0d, last beat at edge %0d", edge_count, pending.last_edge));
        if (fix_uncorrectable !== pending.uncorrectable)
          fail($sformatf("fix_uncorrectable %b, expected %b", fix_uncorrectable, pending.uncorrectable));
        if (fix_en !== pending.en)
          fail($sformatf("fix_en %b, expected %b", fix_en, pending.en));
        for (int c = 0; c < 3; c++) begin
          if (pending.en[c]) begin
            if (fix_beat[4 * c +: 4] !== 4'(pending.position[c] / 16) || fix_lane[4 * c +: 4] !== 4'(pending.position[c] % 16))
              fail($sformatf("codeword %0d at beat %0d lane %0d, expected byte %0d", c, fix_beat[4 * c +: 4], fix_lane[4 * c +: 4], pending.position[c]));
            if (fix_mag[8 * c +: 8] !== pending.magnitude[c])
              fail($sformatf("codeword %0d magnitude %h, expected %h", c, fix_mag[8 * c +: 8], pending.magnitude[c]));
            if (fix_degree[7 * c +: 7] !== 7'(pending.degree[c]))
              fail($sformatf("codeword %0d degree %0d, expected %0d", c, fix_degree[7 * c +: 7], pending.degree[c]));
          end
        end
        for (int b = 0; b < 16; b++)
          for (int i = 0; i < 16; i++)
            check_beats[b][8 * i +: 8] = pending.received[16 * b + i];
        #1;
        for (int b = 0; b < 16; b++)
          for (int i = 0; i < 16; i++)
            if (fixed_beats[b][8 * i +: 8] !== pending.corrected[16 * b + i])
              fail($sformatf("corrected byte %0d is %h, expected %h", 16 * b + i, fixed_beats[b][8 * i +: 8], pending.corrected[16 * b + i]));
      end
    end

    if (hdr_valid) begin
      if (!pending_valid) begin
        failed++;
        $display("edge %0d: hdr_valid without a flit", edge_count);
      end else begin
        if (edge_count != pending.last_edge + 3)
          fail($sformatf("hdr_valid at edge %0d, last beat at edge %0d", edge_count, pending.last_edge));
        for (int i = 0; i < 4; i++)
          if (hdr[8 * i +: 8] !== pending.corrected[i])
            fail($sformatf("header byte %0d is %h, expected %h", i, hdr[8 * i +: 8], pending.corrected[i]));
      end
    end

    if (crc_valid) begin
      if (!pending_valid) begin
        failed++;
        $display("edge %0d: crc_valid without a flit", edge_count);
      end else begin
        pending_valid = 1'b0;
        if (edge_count != pending.last_edge + CRC_CYCLE - 2)
          fail($sformatf("crc_valid at edge %0d, last beat at edge %0d", edge_count, pending.last_edge));
        if (crc_ok !== pending.crc_ok)
          fail($sformatf("crc_ok %b, expected %b", crc_ok, pending.crc_ok));
        if (flit_bad)
          failed++;
        else
          passed++;
        if (pending.uncorrectable)
          uncorrectable_flits++;
        else if (!pending.crc_ok)
          crc_failed_flits++;
        else if (pending.en != 0)
          corrected_flits++;
        for (int c = 0; c < 3; c++) begin
          if (pending.en[c] && pending.degree[c] < 2)
            check_symbol_fixes++;
          if (pending.en[c] && pending.position[c] >= 242 && pending.position[c] <= 249)
            crc_field_fixes++;
          if (pending.en[c] && pending.position[c] < 4)
            header_fixes++;
        end
      end
    end

    if (done == 1) begin
      done = 2;
      if (sent.size() != 0 || pending_valid) begin
        failed++;
        $display("%0d flits without a result", sent.size() + int'(pending_valid));
      end
      $display("flits: %0d clean, %0d corrected and good, %0d uncorrectable, %0d failing the crc", clean_flits, corrected_flits, uncorrectable_flits, crc_failed_flits);
      $display("corrections: %0d in check symbols, %0d in the crc field, %0d in the header", check_symbol_fixes, crc_field_fixes, header_fixes);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "fec_crc_tb failed");
      $finish;
    end
  end

endmodule
