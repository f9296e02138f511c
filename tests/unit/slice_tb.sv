`timescale 1ns / 1ps

module slice_tb;

  import llr_pkg::*;

  localparam int SYNC_SEQ = -1;
  localparam int STALE_SYNC = -2;
  localparam int START_SEQ = 1000;
  localparam int STALE_SEQ = START_SEQ - 7;
  localparam int LANDING = 6;
  localparam int TIMEOUT_RESET = 1024;

  typedef logic [7:0] flit_t [256];

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  logic         rx_valid;
  logic         rx_first;
  logic [127:0] rx_data;
  logic         txl_ack_valid;
  logic [9:0]   txl_ack_seq;
  logic         txl_nak_valid;
  logic [9:0]   txl_nak_seq;
  logic         txl_sync_req;
  logic         eg_valid;
  logic         eg_first;
  logic         eg_last;
  logic         eg_cfg;
  logic [7:0]   eg_uplinks;
  logic [127:0] eg_data;
  logic         eg_credit;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [6:0]   cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic [3:0]   scan_out;

  llr_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_data       (rx_data),
    .txl_ack_valid (txl_ack_valid),
    .txl_ack_seq   (txl_ack_seq),
    .txl_nak_valid (txl_nak_valid),
    .txl_nak_seq   (txl_nak_seq),
    .txl_sync_req  (txl_sync_req),
    .eg_valid      (eg_valid),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .eg_cfg        (eg_cfg),
    .eg_uplinks    (eg_uplinks),
    .eg_data       (eg_data),
    .eg_credit     (eg_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // edge number, free of races with the cycle counter
  function automatic int now();
    return int'($realtime);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // flit contents
  function automatic logic [63:0] crc64(flit_t flit);
    logic [63:0] value;
    logic top;
    value = '1;
    for (int i = 0; i < 242; i++) begin
      for (int k = 7; k >= 0; k--) begin
        top = value[63] ^ flit[i][k];
        value = {value[62:0], 1'b0} ^ (top ? CRC_POLY : 64'h0);
      end
    end
    return value;
  endfunction

  function automatic flit_t build_flit(int seq_abs, int kind);
    flit_t flit;
    logic [9:0] seq;
    logic [63:0] crc;
    logic [7:0] feedback;
    logic [7:0] r1;
    logic [7:0] r0;
    int n;
    seq = 10'(seq_abs);
    for (int i = 0; i < 256; i++)
      flit[i] = 8'((seq_abs * 37 + i * 11 + (i >> 3)) ^ (i * seq_abs));
    flit[0] = kind == 2 ? 8'hF8 : (kind == 1 ? 8'hF0 : 8'h01);
    flit[1] = seq[7:0];
    flit[2] = {6'd0, seq[9:8]};
    flit[3] = {2'd0, 6'(seq_abs % 64)};
    crc = crc64(flit);
    for (int i = 0; i < 8; i++)
      flit[242 + i] = crc[63 - 8 * i -: 8];
    for (int c = 0; c < 3; c++) begin
      n = c == 0 ? 86 : 85;
      r1 = 8'h00;
      r0 = 8'h00;
      for (int j = 0; j < n - 2; j++) begin
        feedback = flit[c + 3 * j] ^ r1;
        r1 = r0 ^ gf_mul(feedback, 8'h03);
        r0 = gf_mul(feedback, 8'h02);
      end
      flit[c + 3 * (n - 2)] = r1;
      flit[c + 3 * (n - 1)] = r0;
    end
    return flit;
  endfunction

  function automatic int kind_of(int seq_abs);
    return (seq_abs % 23 == 7) ? 1 : 0;
  endfunction

  // transmitter
  int tx_next;
  int tx_oldest;
  int tx_limit;
  int resend [$];
  int fail_plan [int];
  int correct_plan [int];
  flit_t tx_flit;
  int tx_beat;
  bit tx_busy;
  int tx_phase;
  bit tx_enable;
  int naks [$];
  int nak_cycles [$];
  int acks_seen;
  int last_ack;
  int sync_requests;
  int sync_edges [$];
  int ignore_sync;
  int reset_edge = -1;
  int last_beat_edge;
  bit trace;

  function automatic int absolute(logic [9:0] number);
    return tx_oldest + int'(10'(number - 10'(tx_oldest)));
  endfunction

  task automatic start_flit();
    int seq_abs;
    int kind;
    bit found;
    found = 1'b0;
    while (resend.size() != 0 && !found) begin
      seq_abs = resend.pop_front();
      if (seq_abs == SYNC_SEQ || seq_abs == STALE_SYNC || (seq_abs >= tx_oldest && seq_abs < tx_next))
        found = 1'b1;
    end
    if (!found) begin
      if (tx_next - tx_oldest < 64 && tx_next < tx_limit) begin
        seq_abs = tx_next;
        tx_next++;
        found = 1'b1;
      end
    end
    if (!found)
      return;
    if (seq_abs == SYNC_SEQ) begin
      tx_flit = build_flit(tx_oldest, 2);
    end else if (seq_abs == STALE_SYNC) begin
      tx_flit = build_flit(STALE_SEQ, 2);
    end else begin
      kind = kind_of(seq_abs);
      tx_flit = build_flit(seq_abs, kind);
      if (fail_plan.exists(seq_abs) && fail_plan[seq_abs] > 0) begin
        fail_plan[seq_abs]--;
        tx_flit[40] = tx_flit[40] ^ 8'h5A;
        tx_flit[43] = tx_flit[43] ^ 8'h21;
      end else if (correct_plan.exists(seq_abs)) begin
        tx_flit[correct_plan[seq_abs]] = tx_flit[correct_plan[seq_abs]] ^ 8'hC3;
        tx_flit[correct_plan[seq_abs] ^ 1] = tx_flit[correct_plan[seq_abs] ^ 1] ^ 8'h11;
      end
    end
    tx_busy = 1'b1;
    tx_beat = 0;
    if (trace)
      $display("cycle %0d send %0d", cycle, seq_abs);
  endtask

  // receiver side of the link
  always @(posedge clk) begin
    int a;
    if (dut.reset_n && reset_edge < 0)
      reset_edge = now();
    if (rst_n) begin
      if (txl_ack_valid) begin
        a = absolute(txl_ack_seq);
        check(a == last_ack + 1, $sformatf("ack %0d follows %0d", a, last_ack));
        last_ack = a;
        acks_seen++;
        if (a >= tx_oldest && a < tx_next)
          tx_oldest = a + 1;
      end
      if (txl_nak_valid) begin
        a = absolute(txl_nak_seq);
        naks.push_back(a);
        nak_cycles.push_back(cycle);
        if (a >= tx_oldest && a < tx_next)
          resend.push_back(a);
      end
      if (txl_sync_req) begin
        check(!txl_ack_valid && !txl_nak_valid, "sync request alone");
        sync_requests++;
        sync_edges.push_back(now());
        if (ignore_sync > 0) begin
          ignore_sync--;
        end else begin
          resend.delete();
          resend.push_back(SYNC_SEQ);
          for (int s = tx_oldest; s < tx_next; s++)
            resend.push_back(s);
        end
      end
    end
  end

  // beats to the slice, at most seven in eight cycles
  always @(negedge clk) begin
    rx_valid = 1'b0;
    rx_first = 1'bx;
    rx_data = 'x;
    tx_phase = (tx_phase + 1) % 8;
    if (tx_enable && tx_phase != 7) begin
      if (!tx_busy)
        start_flit();
      if (tx_busy) begin
        rx_valid = 1'b1;
        rx_first = tx_beat == 0;
        for (int i = 0; i < 16; i++)
          rx_data[8 * i +: 8] = tx_flit[16 * tx_beat + i];
        tx_beat++;
        if (tx_beat == 16) begin
          tx_busy = 1'b0;
          last_beat_edge = int'($time + 0.5);
        end
      end
    end
  end

  // egress landing buffer and credits
  int landing_held;
  int credit_delay [$];
  bit stall;
  int credit_lag = 2;
  int stall_until;
  int expect_next;
  int delivered;
  int eg_beat;
  flit_t eg_flit;
  logic [7:0] eg_flit_uplinks;
  logic eg_flit_cfg;
  logic [7:0] route_model [64];
  int first_beat_cycle [int];

  always @(negedge clk) begin
    eg_credit = 1'b0;
    if (!stall && cycle >= stall_until && credit_delay.size() != 0 && credit_delay[0] <= cycle) begin
      void'(credit_delay.pop_front());
      eg_credit = 1'b1;
      landing_held--;
    end
  end

  always @(posedge clk) begin
    flit_t reference;
    int seq_abs;
    if (rst_n && eg_valid) begin
      landing_held++;
      check(landing_held <= LANDING, "landing buffer overrun");
      credit_delay.push_back(cycle + credit_lag);
      check(eg_first == (eg_beat == 0), "eg_first on beat 0 only");
      check(eg_last == (eg_beat == 15), "eg_last on beat 15 only");
      if (eg_beat == 0) begin
        eg_flit_uplinks = eg_uplinks;
        eg_flit_cfg = eg_cfg;
        first_beat_cycle[delivered] = int'($time);
      end
      check(eg_uplinks == eg_flit_uplinks && eg_cfg == eg_flit_cfg, "uplink set steady over the flit");
      for (int i = 0; i < 16; i++)
        eg_flit[16 * eg_beat + i] = eg_data[8 * i +: 8];
      eg_beat++;
      if (eg_beat == 16) begin
        eg_beat = 0;
        seq_abs = expect_next;
        reference = build_flit(seq_abs, kind_of(seq_abs));
        check(eg_flit == reference, $sformatf("flit %0d delivered in order with its bytes (got seq %0d)", seq_abs, {eg_flit[2][1:0], eg_flit[1]}));
        if (kind_of(seq_abs) == 1)
          check(eg_flit_cfg && eg_flit_uplinks == 8'h00, $sformatf("flit %0d is a configuration request", seq_abs));
        else
          check(!eg_flit_cfg && eg_flit_uplinks == route_model[seq_abs % 64], $sformatf("flit %0d uplinks %02x", seq_abs, eg_flit_uplinks));
        expect_next++;
        delivered++;
      end
    end
  end

  always @(posedge clk)
    cycle++;

  // hold rule on the engine's own signals: a flit waits behind a drain only
  // while the engine is not refused and the ring holds at most 32 beats
  bit held_before;
  bit stop_on_hold;
  bit resume_on_store;
  int held_to_cut;
  int held_to_store_refused;
  int held_to_store_ring;

  always @(posedge clk) begin
    bit held;
    held = 1'b0;
    if (rst_n && dut.reset_n) begin
      if (dut.u_engine.ring_over != (dut.ring_count > 6'd32))
        check(1'b0, $sformatf("hold limit flag %0d with %0d beats in the ring", dut.u_engine.ring_over, dut.ring_count));
      held = dut.u_engine.hold && !dut.u_engine.is_next;
      if (held && !held_before && stop_on_hold) begin
        stall_until = cycle + 60;
        stop_on_hold = 1'b0;
      end
      if (held)
        check(!dut.u_engine.stalled && dut.ring_count <= 6'd32,
              $sformatf("flit held with the engine refused (%0d) or %0d beats in the ring", dut.u_engine.stalled, dut.ring_count));
      if (held_before && dut.u_engine.start_store) begin
        if (dut.u_engine.stalled && resume_on_store) begin
          stall_until = cycle;
          resume_on_store = 1'b0;
        end
        if (dut.u_engine.stalled)
          held_to_store_refused++;
        else if (dut.ring_count > 6'd32)
          held_to_store_ring++;
        else
          check(1'b0, "held flit stored with the engine moving and the ring within 32 beats");
      end
      if (held_before && (dut.u_engine.start_cut || (dut.u_engine.hold && dut.u_engine.is_next)))
        held_to_cut++;
    end
    held_before = held;
  end

  // configuration bus
  task automatic cfg_access(bit write, logic [6:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr = addr;
    cfg_req_wdata = wdata;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    check(!cfg_rsp_valid, "no response one cycle after the request");
    @(negedge clk);
    check(cfg_rsp_valid, $sformatf("response two cycles after the request to %02x", addr));
    rdata = cfg_rsp_rdata;
    if (write) begin
      check(rdata == 32'd0, "write returns zero");
      if (addr < 7'h40)
        route_model[addr] = wdata[7:0];
    end
  endtask

  task automatic wait_delivered(int count, int limit);
    int start;
    start = cycle;
    while (delivered < count && cycle - start < limit)
      @(posedge clk);
    check(delivered >= count, $sformatf("%0d flits delivered by cycle %0d (have %0d)", count, cycle, delivered));
  endtask

  function automatic string nak_list();
    string text;
    text = "";
    foreach (naks[i])
      text = {text, $sformatf(" %0d", naks[i])};
    return text;
  endfunction

  function automatic bit naks_are(int expected [$]);
    if (naks.size() != expected.size())
      return 1'b0;
    foreach (expected[i])
      if (naks[i] != expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] failed_before;
    logic [31:0] failed_after;
    int mark;
    int latency;
    int base;
    int stale;
    int naks_before;

    rst_n = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    eg_credit = 1'b0;
    rx_valid = 1'b0;
    tx_enable = 1'b0;
    tx_next = START_SEQ;
    tx_oldest = START_SEQ;
    tx_limit = START_SEQ;
    last_ack = START_SEQ - 1;
    expect_next = START_SEQ;
    for (int i = 0; i < 64; i++)
      route_model[i] = 8'(1 << (i % 8));

    // quiet time after reset: a stale sync flit and 40 flits arrive and are
    // dropped, the first sync request is lost, the second is answered
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    resend.push_back(STALE_SYNC);
    tx_limit = START_SEQ + 40;
    ignore_sync = 1;
    wait (reset_edge >= 0);
    @(negedge clk);
    tx_enable = 1'b1;
    while (now() - reset_edge < TIMEOUT_RESET - 60)
      @(negedge clk);
    check(sync_requests == 0, "no sync request in the quiet time");
    cfg_access(1'b0, 7'h40, 0, rdata);
    check(rdata[20] == 1'b0, "unsynchronized in the quiet time, the stale sync flit dropped");
    cfg_access(1'b0, 7'h4F, 0, rdata);
    check(rdata == 32'd41, $sformatf("41 flits dropped in the quiet time, sync flit included (%0d)", rdata));
    check(delivered == 0 && naks.size() == 0 && acks_seen == 0, "nothing forwarded, acked or naked in the quiet time");
    wait (sync_requests == 1);
    check(sync_edges[0] - reset_edge == TIMEOUT_RESET,
          $sformatf("first sync request %0d cycles after reset", sync_edges[0] - reset_edge));
    wait (sync_requests == 2);
    check(sync_edges[1] - sync_edges[0] == TIMEOUT_RESET,
          $sformatf("sync request repeated after %0d cycles", sync_edges[1] - sync_edges[0]));

    // after the handshake the first flit fails, and 1022 and 1023 fail while
    // its nak is outstanding, so both are taken as replays and are found
    // by the hole walk that follows flit 0
    fail_plan[START_SEQ] = 1;
    fail_plan[1022] = 1;
    fail_plan[1023] = 1;
    correct_plan[START_SEQ + 3] = 20;
    correct_plan[START_SEQ + 4] = 250;
    correct_plan[START_SEQ + 5] = 1;
    wait_delivered(40, 4000);
    check(naks_are('{START_SEQ, START_SEQ, START_SEQ, 1022, 1023}), {"naks after the handshake:", nak_list()});
    check(sync_requests == 2, "no sync request once synchronized");
    cfg_access(1'b0, 7'h40, 0, rdata);
    check(rdata[9:0] == 10'(START_SEQ + 40) && rdata[19:10] == 10'(START_SEQ + 40) && rdata[20],
          $sformatf("status after the wrap %08x", rdata));

    // a failed flit and a failed replay
    naks.delete();
    nak_cycles.delete();
    fail_plan[START_SEQ + 45] = 1;
    fail_plan[START_SEQ + 50] = 2;
    tx_limit = START_SEQ + 80;
    wait_delivered(80, 4000);
    check(naks.size() >= 3, $sformatf("naks for the failed flits (%0d)", naks.size()));
    if (naks.size() >= 1)
      check(naks[0] == START_SEQ + 45, $sformatf("first nak %0d", naks[0]));

    // fail 5, fail its replay, fail 10
    naks.delete();
    nak_cycles.delete();
    mark = cycle;
    fail_plan[START_SEQ + 85] = 3;
    fail_plan[START_SEQ + 88] = 1;
    tx_limit = START_SEQ + 120;
    wait_delivered(120, 4000);
    for (int i = 0; i < naks.size(); i++)
      $display("nak %0d at cycle %0d", naks[i], nak_cycles[i]);
    check(naks.size() >= 1 && naks[0] == START_SEQ + 85, "first nak is flit 85");
    for (int i = 0; i < naks.size(); i++)
      if (naks[i] == START_SEQ + 88)
        check(nak_cycles[i] - mark < 900, "flit 88 is naked before any retry");
    check(naks.size() == 5 && naks[4] == START_SEQ + 88, "naks 85, 85, 85, 85, 88");

    // end of a burst: flit k fails, its replay follows k + 1, and k + 2,
    // with nothing behind it, is held while the engine drains k + 1; in
    // the second round the credits stop as the hold begins, so the engine
    // is refused and the held flit goes to its slot
    for (int round = 0; round < 2; round++) begin
      base = START_SEQ + 120 + 3 * round;
      mark = round == 0 ? held_to_cut : held_to_store_refused;
      stop_on_hold = round == 1;
      fail_plan[base] = 1;
      tx_limit = base + 3;
      wait_delivered(base + 3 - START_SEQ, 3000);
      repeat (100) @(negedge clk);
      if (round == 0)
        check(held_to_cut == mark + 1, "flit held at the end of a burst and then cut through");
      else
        check(held_to_store_refused == mark + 1, "held flit stored when the engine is refused");
    end

    // hold limit: the second round again, but the credits return as soon as
    // k + 2 goes to its slot and the burst goes on. k + 3 reaches the head
    // late, behind the writes of k + 2, and is held while the engine reads
    // all of k + 2 from the slot, so the ring passes 32 beats during the hold
    base = START_SEQ + 126;
    mark = held_to_store_ring;
    stop_on_hold = 1'b1;
    resume_on_store = 1'b1;
    fail_plan[base] = 1;
    tx_limit = base + 6;
    wait_delivered(base + 6 - START_SEQ, 3000);
    repeat (100) @(negedge clk);
    check(held_to_store_ring == mark + 1, "held flit stored as the ring passes 32 beats while the engine moves");

    // egress stall until the window is full, then a stale failed copy of a
    // stored flit: dropped without a nak, next_new unchanged
    tx_limit = START_SEQ + 250;
    wait_delivered(140, 2000);
    stall = 1'b1;
    mark = cycle;
    status = '0;
    // the window is full against the last ACK, which the stall holds back
    // from next_fwd by up to two flits
    while (10'(status[19:10] - 10'(last_ack + 1)) != 10'd64 && cycle - mark < 3000)
      cfg_access(1'b0, 7'h40, 0, status);
    check(10'(status[19:10] - 10'(last_ack + 1)) == 10'd64, $sformatf("window full in the stall (status %08x, last ack %0d)", status, last_ack));
    check(10'(status[9:0] - 10'(last_ack + 1)) <= 10'd2, $sformatf("next_fwd at most two above the last ACK (status %08x, last ack %0d)", status, last_ack));
    stale = absolute(status[9:0]) + 5;
    check(stale >= tx_oldest && stale < tx_next, $sformatf("flit %0d stored and unacknowledged", stale));
    cfg_access(1'b0, 7'h4A, 0, failed_before);
    cfg_access(1'b0, 7'h4B, 0, rdata);
    failed_before = failed_before + rdata;
    naks_before = naks.size();
    fail_plan[stale] = 1;
    resend.push_back(stale);
    repeat (120) @(negedge clk);
    cfg_access(1'b0, 7'h4A, 0, failed_after);
    cfg_access(1'b0, 7'h4B, 0, rdata);
    failed_after = failed_after + rdata;
    check(failed_after == failed_before + 1, $sformatf("stale copy of %0d arrived failed", stale));
    check(naks.size() == naks_before, {"no nak for a failed flit with the window full:", nak_list()});
    cfg_access(1'b0, 7'h40, 0, rdata);
    check(rdata == status, $sformatf("next_fwd and next_new unchanged (%08x, was %08x)", rdata, status));
    repeat (300) @(negedge clk);
    stall = 1'b0;
    wait_delivered(250, 8000);
    check(naks.size() == naks_before, {"no nak after the window-full drop:", nak_list()});

    // configuration
    cfg_access(1'b0, 7'h40, 0, rdata);
    check(rdata[9:0] == 10'(START_SEQ + 250) && rdata[19:10] == 10'(START_SEQ + 250) && rdata[20] && !rdata[21],
          $sformatf("status %08x", rdata));
    cfg_access(1'b1, 7'h41, 32'd10, rdata);
    cfg_access(1'b0, 7'h41, 0, rdata);
    check(rdata == 32'd64, $sformatf("retry timeout floor %0d", rdata));
    cfg_access(1'b0, 7'h05, 0, rdata);
    check(rdata == 32'h20, $sformatf("route 5 reset %02x", rdata));
    cfg_access(1'b1, 7'h05, 32'hA5, rdata);
    cfg_access(1'b1, 7'h06, 32'h00, rdata);
    cfg_access(1'b0, 7'h05, 0, rdata);
    check(rdata == 32'hA5, "route 5 written");
    cfg_access(1'b0, 7'h48, 0, rdata);
    check(rdata == 32'(delivered), $sformatf("forwarded %0d", rdata));
    cfg_access(1'b0, 7'h4C, 0, rdata);
    $display("naks counted %0d", rdata);
    cfg_access(1'b0, 7'h49, 0, rdata);
    check(rdata >= 3, $sformatf("corrected %0d", rdata));
    cfg_access(1'b0, 7'h4A, 0, rdata);
    $display("uncorrectable %0d", rdata);
    cfg_access(1'b0, 7'h4B, 0, rdata);
    $display("crc failed %0d", rdata);
    cfg_access(1'b0, 7'h4F, 0, rdata);
    check(rdata == 32'd41, $sformatf("unsynced %0d", rdata));
    cfg_access(1'b0, 7'h50, 0, rdata);
    check(rdata == 0, "unmapped reads zero");

    // cut-through latency on an idle link
    repeat (50) @(negedge clk);
    tx_limit = START_SEQ + 251;
    mark = delivered;
    while (first_beat_cycle.exists(mark) == 0)
      @(posedge clk);
    latency = first_beat_cycle[mark] - last_beat_edge;
    $display("first beat seen %0d edges after the slice took the last beat", latency);
    check(latency <= 6, $sformatf("cut-through latency %0d", latency));
    wait_delivered(251, 200);

    // last flit of a burst fails while a nak is outstanding: it is taken as
    // a replay, and the retry timer naks next_new once the replay has come
    naks.delete();
    nak_cycles.delete();
    base = START_SEQ + 251;
    fail_plan[base] = 1;
    fail_plan[base + 1] = 1;
    tx_limit = base + 2;
    wait_delivered(base + 2 - START_SEQ, 3000);
    check(naks_are('{base, base, base + 1}), {"naks for the failed last flit:", nak_list()});
    if (nak_cycles.size() == 3)
      check(nak_cycles[2] - nak_cycles[1] >= 64, $sformatf("last flit naked by the retry timer, %0d cycles after the replay nak", nak_cycles[2] - nak_cycles[1]));

    repeat (200) @(negedge clk);
    check(delivered == tx_limit - START_SEQ, $sformatf("all %0d flits delivered once (%0d)", tx_limit - START_SEQ, delivered));
    $display("held flits: %0d cut through, %0d stored on a refusal, %0d stored past 32 beats",
             held_to_cut, held_to_store_refused, held_to_store_ring);
    check(held_to_cut > 0, "a held flit is cut through");
    check(held_to_store_refused > 0, "a held flit is stored on an egress refusal");
    check(held_to_store_ring > 0, "a held flit is stored as the ring passes 32 beats");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "slice bench failed");
    $finish;
  end

  initial begin
    #200000;
    $display("timeout at cycle %0d, delivered %0d", cycle, delivered);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "slice bench timed out");
  end

endmodule
