package llr_tb_pkg;

  typedef bit [2047:0] flit_t;
  typedef bit [127:0] beat_t;

  localparam bit [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;

  typedef struct {
    bit    good;
    bit    fec_fail;
    bit    crc_fail;
    int    corrected;
    flit_t data;
  } verdict_t;

  // failure patterns of the error injector
  typedef enum int {
    FAIL_EQUAL_PAIR  = 0,
    FAIL_FAR_PAIR    = 1,
    FAIL_MISCORRECT  = 2,
    FAIL_CRC_ONLY    = 3
  } fail_kind_t;

  bit [7:0]  gf_exp [0:509];
  int        gf_log [0:255];
  bit [63:0] crc_table [0:255];
  bit [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic void init_tables();
    bit [8:0] x;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8])
        x = x ^ 9'h11D;
    end
    gf_log[0] = -1;

    for (int b = 0; b < 256; b++) begin
      bit [63:0] r;
      r = {b[7:0], 56'd0};
      for (int k = 0; k < 8; k++)
        r = r[63] ? ((r << 1) ^ CRC_POLY) : (r << 1);
      crc_table[b] = r;
    end
  endfunction

  function automatic void seed(bit [63:0] value);
    rng_state = value ^ 64'h9E3779B97F4A7C15;
    if (rng_state == 0)
      rng_state = 1;
    for (int i = 0; i < 8; i++)
      void'(rnd());
  endfunction

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  // inclusive range
  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] get_byte(flit_t f, int i);
    return f[8*i +: 8];
  endfunction

  function automatic int codeword_length(int c);
    return (c == 0) ? 86 : 85;
  endfunction

  // byte index of symbol j of codeword c
  function automatic int symbol_byte(int c, int j);
    return c + 3 * j;
  endfunction

  function automatic bit [63:0] crc_update(bit [63:0] crc, bit [7:0] data);
    return (crc << 8) ^ crc_table[crc[63:56] ^ data];
  endfunction

  function automatic bit [63:0] crc64(flit_t f);
    bit [63:0] crc;
    crc = '1;
    for (int i = 0; i < 242; i++)
      crc = crc_update(crc, f[8*i +: 8]);
    return crc;
  endfunction

  function automatic bit [63:0] stored_crc(flit_t f);
    bit [63:0] crc;
    for (int i = 0; i < 8; i++)
      crc[63 - 8*i -: 8] = f[8*(242 + i) +: 8];
    return crc;
  endfunction

  function automatic flit_t rs_encode(flit_t f);
    for (int c = 0; c < 3; c++) begin
      int n;
      bit [7:0] r1;
      bit [7:0] r0;
      n = codeword_length(c);
      r1 = 0;
      r0 = 0;
      for (int j = 0; j < n - 2; j++) begin
        bit [7:0] feedback;
        feedback = f[8*symbol_byte(c, j) +: 8] ^ r1;
        r1 = r0 ^ gf_mul(feedback, 8'h03);
        r0 = gf_mul(feedback, 8'h02);
      end
      f[8*symbol_byte(c, n - 2) +: 8] = r1;
      f[8*symbol_byte(c, n - 1) +: 8] = r0;
    end
    return f;
  endfunction

  // CRC first, then the check symbols
  function automatic flit_t seal(flit_t f);
    bit [63:0] crc;
    crc = crc64(f);
    for (int i = 0; i < 8; i++)
      f[8*(242 + i) +: 8] = crc[63 - 8*i -: 8];
    return rs_encode(f);
  endfunction

  function automatic void syndromes(flit_t f, int c, output bit [7:0] s0, output bit [7:0] s1);
    int n;
    n = codeword_length(c);
    s0 = 0;
    s1 = 0;
    for (int j = 0; j < n; j++) begin
      bit [7:0] symbol;
      symbol = f[8*symbol_byte(c, j) +: 8];
      s0 = s0 ^ symbol;
      s1 = gf_mul(s1, 8'h02) ^ symbol;
    end
  endfunction

  function automatic verdict_t decode(flit_t received);
    verdict_t v;
    v.data = received;
    v.fec_fail = 0;
    v.crc_fail = 0;
    v.corrected = 0;
    for (int c = 0; c < 3; c++) begin
      bit [7:0] s0;
      bit [7:0] s1;
      int n;
      int k;
      n = codeword_length(c);
      syndromes(received, c, s0, s1);
      if (s0 == 0 && s1 == 0)
        continue;
      if (s0 != 0 && s1 != 0) begin
        k = (gf_log[s1] - gf_log[s0] + 255) % 255;
        if (k < n) begin
          int position;
          position = c + 3 * (n - 1 - k);
          v.data[8*position +: 8] = v.data[8*position +: 8] ^ s0;
          v.corrected++;
        end else begin
          v.fec_fail = 1;
        end
      end else begin
        v.fec_fail = 1;
      end
    end
    if (!v.fec_fail)
      v.crc_fail = crc64(v.data) != stored_crc(v.data);
    v.good = !v.fec_fail && !v.crc_fail;
    return v;
  endfunction

  function automatic bit [7:0] nonzero_byte();
    return 8'(rnd_range(1, 255));
  endfunction

  // one symbol error in each codeword picked by mask
  function automatic flit_t add_correctable(flit_t f, bit [2:0] mask);
    for (int c = 0; c < 3; c++) begin
      if (mask[c]) begin
        int position;
        position = symbol_byte(c, rnd_range(0, codeword_length(c) - 1));
        f[8*position +: 8] = f[8*position +: 8] ^ nonzero_byte();
      end
    end
    return f;
  endfunction

  // an error pattern that fails the flit in the intended way
  function automatic flit_t add_failure(flit_t f, fail_kind_t kind);
    flit_t trial;
    verdict_t v;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int c;
      int n;
      int a;
      int b;
      bit [7:0] e;
      c = rnd_range(0, 2);
      n = codeword_length(c);
      a = symbol_byte(c, rnd_range(0, n - 1));
      b = symbol_byte(c, rnd_range(0, n - 1));
      if (a == b)
        continue;
      trial = f;
      e = nonzero_byte();
      case (kind)
        FAIL_EQUAL_PAIR: begin
          trial[8*a +: 8] = trial[8*a +: 8] ^ e;
          trial[8*b +: 8] = trial[8*b +: 8] ^ e;
        end
        FAIL_FAR_PAIR, FAIL_MISCORRECT: begin
          trial[8*a +: 8] = trial[8*a +: 8] ^ e;
          trial[8*b +: 8] = trial[8*b +: 8] ^ nonzero_byte();
        end
        default: begin
          int position;
          position = rnd_range(0, 241);
          trial[8*position +: 8] = trial[8*position +: 8] ^ e;
          trial = rs_encode(trial);
        end
      endcase
      v = decode(trial);
      if (v.good)
        continue;
      if (kind == FAIL_MISCORRECT && (v.fec_fail || v.corrected == 0))
        continue;
      if (kind == FAIL_FAR_PAIR && !v.fec_fail)
        continue;
      if (kind == FAIL_CRC_ONLY && (v.fec_fail || v.corrected != 0))
        continue;
      return trial;
    end
    $fatal(1, "error injector found no pattern of kind %0d", kind);
    return f;
  endfunction

  function automatic bit [63:0] crc_of_text(string text);
    bit [63:0] crc;
    crc = '1;
    for (int i = 0; i < text.len(); i++)
      crc = crc_update(crc, text[i]);
    return crc;
  endfunction

  function automatic flit_t random_payload();
    flit_t f;
    for (int w = 0; w < 64; w++)
      f[32*w +: 32] = rnd();
    return f;
  endfunction

  function automatic bit [9:0] seq_add(bit [9:0] a, int b);
    return 10'((int'(a) + b + 4096) % 1024);
  endfunction

  function automatic int seq_diff(bit [9:0] a, bit [9:0] b);
    return (int'(a) - int'(b) + 1024) % 1024;
  endfunction

endpackage
