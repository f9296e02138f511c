module llr_cluster_tb;
  import llr_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int UPLINKS = 8;
  localparam int SOURCES = 9;
  localparam int WINDOW = 64;
  localparam int MODEL_LAG = 1;
  localparam int FWD_BOUND = 12;
  localparam int NAK_BOUND = 9;
  // the NAK of a failed flit goes before any hole or retry NAK, always this late
  localparam int NAK_LATENCY = 8;
  localparam int RETRY_HISTORY = 96;
  localparam int RESET_RETRY = 1024;
  localparam int QUIET_MARGIN = 8;
  localparam int QUIET_SLACK = 3;
  // A slice register access falls 13 or more cycles after the request's last
  // beat at the PCS pins, 5 or more after the response of the port's previous
  // request, 16 or more after the earliest access of that request, and 5 or
  // more before its own response at the uplink pins.
  localparam int ACCESS_AFTER_LAST_BEAT = 13;
  localparam int ACCESS_AFTER_RESPONSE = 5;
  localparam int ACCESS_AFTER_ACCESS = 16;
  localparam int RESPONSE_AFTER_ACCESS = 5;
  // the route lookup is 5 cycles after a flit's last beat, and an access reads
  // the decision from 6 cycles after it and its hole bit from 8
  localparam int LOOKUP_CYCLE = 5;
  localparam int DECISION_SEEN = 6;
  localparam int HOLE_SEEN = 8;
  localparam int COUNT_SLACK = 2;
  // a flit's ACK is on txl_ack_* this long after its last beat on up_* of the
  // last uplink of its set
  localparam int ACK_AFTER_DELIVERY = 2;
  // a credit at the pins leaves a beat on the uplink pins 3 cycles later
  localparam int CREDIT_TO_BEAT = 3;
  // a cut-through flit's first beat reaches the uplink pins 10 cycles after
  // its last beat at the PCS pins
  localparam int CUT_THROUGH = 10;
  // the decision falls in the cycle of the route lookup, and a beat on the
  // uplink pins was on the slice's egress pins three cycles before
  localparam int DECISION_CYCLE = LOOKUP_CYCLE;
  localparam int SLICE_TO_UPLINK = 3;
  localparam int UPLINK_HISTORY = 16384;
  // beats that the egress queue and landing buffer take once an uplink stops
  localparam int EGRESS_HELD = 12;
  // cycles from the last beat on pcs_* of the flit that ack_reset cuts
  // through to the reset, when 4 of its beats have left on uplink 3
  localparam int ACK_RESET_AFTER = 124;
  // cycles from the last beat on pcs_* of the request that request_reset
  // sends to its reset
  localparam int REQUEST_RESET_AFTER = 49;
  // a retry is on the pins RETRY_TIMEOUT and this many cycles after the last
  // beat of the flit whose decision restarted the timer
  localparam int RETRY_LATENCY = 8;
  // a beat read from the wait buffer once a flit's 16 beats have been written
  // there, a cycle apart from its decision, reaches the uplink pins no sooner
  // than this after that flit's last beat on pcs_*
  localparam int AFTER_WRITES = CUT_THROUGH + 16;
  // a stored flit whose writes meet no read is in its slot 22 cycles after its
  // last beat on pcs_*, and this long with room for a ring that an earlier
  // overtake has left behind
  localparam int STORED_WRITTEN = 32;
  // drain limit per stored flit, and its margin
  localparam int DRAIN_PER_FLIT = 128;
  localparam int DRAIN_MARGIN = 256;
  localparam longint NEVER = 64'sh3FFFFFFFFFFFFFFF;

  localparam bit [7:0] TYPE_CONFIG = 8'hF0;
  localparam bit [7:0] TYPE_RESPONSE = 8'hF1;
  localparam bit [7:0] TYPE_SYNC = 8'hF8;

  // design under test

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    pcs_valid = '0;
  logic [7:0]    pcs_first = '0;
  logic [1023:0] pcs_data = '0;
  logic [7:0]    txl_ack_valid;
  logic [79:0]   txl_ack_seq;
  logic [7:0]    txl_nak_valid;
  logic [79:0]   txl_nak_seq;
  logic [7:0]    txl_sync_req;
  logic [7:0]    up_valid;
  logic [7:0]    up_first;
  logic [7:0]    up_last;
  logic [31:0]   up_port;
  logic [1023:0] up_data;
  logic [7:0]    up_credit = '0;
  logic          up_reset;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  llr_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pcs_valid     (pcs_valid),
    .pcs_first     (pcs_first),
    .pcs_data      (pcs_data),
    .txl_ack_valid (txl_ack_valid),
    .txl_ack_seq   (txl_ack_seq),
    .txl_nak_valid (txl_nak_valid),
    .txl_nak_seq   (txl_nak_seq),
    .txl_sync_req  (txl_sync_req),
    .up_valid      (up_valid),
    .up_first      (up_first),
    .up_last       (up_last),
    .up_port       (up_port),
    .up_data       (up_data),
    .up_credit     (up_credit),
    .up_reset      (up_reset),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // records

  typedef struct {
    int       port;
    bit [9:0] seq;
    bit       is_sync;
    bit       spurious;
    flit_t    bits;
    verdict_t verdict;
    longint   first_cycle;
    longint   last_cycle;
  } sent_t;

  typedef struct {
    bit [9:0] seq;
    bit       is_config;
    int       route;
    flit_t    data;
    bit [7:0] set_old;
    bit [7:0] set_new;
    bit [7:0] delivered;
    longint   last_cycle;
    longint   first_up;
    longint   done_up;
    bit       complete;
  } fwd_t;

  typedef enum int {
    TIMED,
    HELD_BY_EARLIER,
    EARLIER_UNSEEN,
    OTHER_SOURCE,
    NO_CREDIT
  } excuse_t;

  typedef struct {
    bit [9:0] seq;
    bit       walk;
    longint   created;
    longint   last_cycle;
  } nak_expect_t;

  typedef struct {
    bit       write;
    int       target;
    int       addr;
    bit [31:0] wdata;
    bit [31:0] tag;
    int       uplink;
  } cfg_op_t;

  typedef struct {
    cfg_op_t  op;
    bit [9:0] seq;
    longint   last_cycle;
  } cfg_expect_t;

  typedef struct {
    int       port;
    cfg_op_t  op;
    bit [31:0] rdata;
    longint   cycle;
    longint   last_cycle;
    longint   access_from;
    longint   access_to;
  } cfg_result_t;

  typedef struct {
    longint   from;
    bit       synced;
    bit [9:0] next_new;
    bit       hole;
    bit [9:0] sync_seq;
  } status_step_t;

  typedef struct {
    longint   cycle;
    int       source;
  } uplink_beat_t;

  typedef struct {
    longint   from;
    longint   corrected;
    longint   uncorrectable;
    longint   crc_failed;
    longint   duplicates;
    longint   out_of_window;
    longint   unsynced;
  } count_step_t;

  typedef struct {
    longint   due;
    bit [9:0] seq;
    bit       is_sync;
  } tx_event_t;

  // bench state

  string    test_name;
  longint   trace_from = -1;
  longint   trace_length = 200;
  longint   cycle = 0;
  longint   watchdog_limit = 200000;
  int       error_count = 0;
  int       error_limit = 12;
  bit       finished = 0;

  longint   reset_assert_cycle = -1;
  longint   reset_release_cycle = -1;
  longint   live_from = NEVER;
  longint   quiet_end = 0;
  longint   monitor_from = NEVER;
  bit       credit_junk = 0;

  // transmitter
  bit [9:0] tx_next [PORTS];
  bit [9:0] tx_oldest [PORTS];
  int       tx_unacked [PORTS];
  flit_t    tx_store [PORTS][1024];
  int       tx_resend [PORTS][$];
  bit       tx_queued [PORTS][1024];
  bit       tx_sync_due [PORTS];
  bit       tx_enable [PORTS];
  int       tx_budget [PORTS];
  int       tx_nak_delay [PORTS];
  int       tx_resend_idle [PORTS];
  bit       tx_gap_done [PORTS];
  tx_event_t tx_events [PORTS][$];
  int       tx_routes [PORTS][$];
  cfg_op_t  tx_cfg [PORTS][$];
  flit_t    tx_spurious [PORTS][$];
  longint   tx_sent_new [PORTS];
  int       tx_gap [PORTS][1024];
  bit [9:0] tx_released_seq [PORTS][$];
  bit [63:0] tx_released_crc [PORTS][$];
  bit       whole_crc [bit [63:0]];

  // error injector
  int       err_corr_pct [PORTS];
  int       err_fail_pct [PORTS];
  int       err_fail_count [PORTS][1024];
  int       err_fail_sync [PORTS];
  int       err_kind [PORTS];

  // pcs driver
  bit       pcs_busy [PORTS];
  sent_t    pcs_flit [PORTS];
  int       pcs_beat [PORTS];
  bit [6:0] pcs_history [PORTS];
  int       pcs_mode [PORTS];
  int       pcs_phase [PORTS];
  int       pcs_valid_pct [PORTS];
  int       pcs_idle [PORTS];
  longint   pcs_start [PORTS];

  // receiver model
  sent_t    rm_queue [PORTS][$];
  bit       rm_synced [PORTS];
  longint   rm_synced_at [PORTS];
  longint   rm_sync_first [PORTS];
  bit [9:0] rm_next_fwd [PORTS];
  bit [9:0] rm_next_new [PORTS];
  bit       rm_claimed [PORTS][1024];
  fwd_t     rm_slot [PORTS][64];
  bit       rm_replay_taken [PORTS];
  bit       rm_retried [PORTS];
  bit [9:0] rm_cleared_seq [PORTS];
  longint   rm_cleared_at [PORTS];
  nak_expect_t rm_naks [PORTS][$];
  longint   rm_retry_ok [PORTS][1024];
  int       rm_arrivals [PORTS];
  longint   rm_last_sync_req [PORTS];
  int       ack_last [PORTS];
  int       ack_count [PORTS];
  longint   ack_cycle [PORTS];
  longint   ack_log [PORTS][$];
  int       ack_unchecked [PORTS][$];

  longint   cnt_forwarded [PORTS];
  longint   cnt_corrected [PORTS];
  longint   cnt_uncorrectable [PORTS];
  longint   cnt_crc_failed [PORTS];
  longint   cnt_quiet [PORTS];
  longint   cnt_window_full [PORTS];
  longint   cnt_naks [PORTS];
  longint   cnt_duplicates [PORTS];
  longint   cnt_out_of_window [PORTS];
  longint   cnt_unsynced [PORTS];
  longint   cnt_retries [PORTS];
  int       cnt_sync_req [PORTS];
  longint   sync_offset [PORTS];
  int       rm_stored [PORTS];
  int       rm_stored_max [PORTS];

  // forwarding order and delivery
  fwd_t     fwd_list [PORTS][$];
  int       fwd_ptr [PORTS][UPLINKS];
  int       fwd_done [PORTS];
  int       fwd_epoch [PORTS];

  // registers
  bit [7:0] route_cur [PORTS][64];
  bit [7:0] route_new [PORTS][64];
  bit       route_pending [PORTS][64];
  int       retry_timeout [PORTS];
  cfg_expect_t cfg_expect [PORTS][$];
  cfg_result_t cfg_results [$];
  longint   response_cycles [UPLINKS][$];
  longint   last_response [PORTS];
  longint   last_access_from [PORTS];
  bit [31:0] naks_base [PORTS];
  event     naks_preload_point;

  // register history since reset, by the first cycle in which an access reads it
  status_step_t status_log [PORTS][$];
  count_step_t count_log [PORTS][$];
  longint   ack_pins [PORTS][$];
  bit [9:0] ack_pins_seq [PORTS][$];

  // beats on the uplink pins, kept while a test looks at the arbitration
  bit       beat_log_on = 0;
  uplink_beat_t beat_log [UPLINKS][$];
  longint   credit_pulse [UPLINKS];

  // source of the beat and credits left on every uplink, by cycle
  int       up_source_log [UPLINKS][UPLINK_HISTORY];
  int       up_credit_log [UPLINKS][UPLINK_HISTORY];

  // central crossbar
  int       xb_total [UPLINKS];
  int       xb_dut [UPLINKS];
  int       xb_start [UPLINKS];
  longint   xb_owed [UPLINKS][$];
  bit       xb_withhold [UPLINKS];
  bit       xb_half_rate [UPLINKS];
  longint   xb_limit [UPLINKS];
  int       xb_hold [UPLINKS];
  int       xb_hold_jitter [UPLINKS];
  longint   xb_beats [UPLINKS];
  beat_t    ra_beats [UPLINKS][SOURCES][16];
  int       ra_count [UPLINKS][SOURCES];
  longint   ra_first [UPLINKS][SOURCES];

  // figures
  bit       lat_check [PORTS];
  bit       drain_watch [PORTS];
  int       drain_from [PORTS];
  int       drain_flits [PORTS];
  int       drain_samples [PORTS];
  int       lat_samples [PORTS];
  longint   force_sync_at [PORTS];
  longint   nak_log_cycle [PORTS][$];
  int       nak_log_seq [PORTS][$];
  longint   fail_sent_cycle [PORTS][1024];
  bit       nak_check [PORTS];
  int       fwd_latency_max = -1;
  int       nak_latency_max = -1;
  int       fwd_latency_count = 0;
  int       fwd_excused [NO_CREDIT + 1];
  int       ack_nak_cycles = 0;
  int       fail_naks_in_walk = 0;
  int       nak_latency_count = 0;
  bit       rate_on [PORTS];
  longint   rate_done [PORTS][$];
  int       awaited_latency [72];
  int       awaited_done;
  int       overtaken_latency [44];
  bit       overtaken_counted [44];
  int       overtaken_done;
  int       late_hole_latency [450];
  int       late_hole_margin [450];
  int       late_hole_done;

  // reporting

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit && !finished)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d check failures in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic bit [9:0] field_seq(flit_t f);
    return {f[17:16], f[15:8]};
  endfunction

  // registers and routes

  function automatic void reset_registers();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 64; i++) begin
        route_cur[p][i] = 8'(1 << (i % 8));
        route_new[p][i] = route_cur[p][i];
        route_pending[p][i] = 0;
      end
      retry_timeout[p] = RESET_RETRY;
    end
  endfunction

  // flit building

  function automatic flit_t build_data(bit [9:0] seq, int route);
    flit_t f;
    bit [7:0] kind;
    f = random_payload();
    do
      kind = 8'(rnd());
    while (kind == TYPE_CONFIG || kind == TYPE_SYNC);
    f[7:0] = kind;
    f[15:8] = seq[7:0];
    f[23:16] = {6'd0, seq[9:8]};
    f[31:24] = {2'd0, 6'(route)};
    return seal(f);
  endfunction

  function automatic flit_t build_config(bit [9:0] seq, cfg_op_t op);
    flit_t f;
    f = random_payload();
    f[7:0] = TYPE_CONFIG;
    f[15:8] = seq[7:0];
    f[23:16] = {6'd0, seq[9:8]};
    f[31:24] = {2'd0, 6'(rnd())};
    f[39:32] = {7'd0, op.write};
    f[47:40] = {5'd0, 3'(op.target)};
    f[55:48] = {1'b0, 7'(op.addr)};
    f[63:56] = {5'd0, 3'(op.uplink)};
    f[95:64] = op.wdata;
    f[127:96] = op.tag;
    return seal(f);
  endfunction

  function automatic flit_t build_sync(bit [9:0] seq);
    flit_t f;
    f = random_payload();
    f[7:0] = TYPE_SYNC;
    f[15:8] = seq[7:0];
    f[23:16] = {6'd0, seq[9:8]};
    f[31:24] = 8'd0;
    return seal(f);
  endfunction

  function automatic flit_t with_failure(int p, flit_t f);
    fail_kind_t kind;
    kind = fail_kind_t'(err_kind[p]);
    err_kind[p] = (err_kind[p] + 1) % 4;
    return add_failure(f, kind);
  endfunction

  // transmitter

  function automatic bit tx_is_unacked(int p, bit [9:0] seq);
    return seq_diff(seq, tx_oldest[p]) < tx_unacked[p];
  endfunction

  function automatic bit tx_fetch(int p, output sent_t s);
    flit_t clean;
    flit_t noisy;
    bit [9:0] seq;
    bit is_sync;
    bit spurious;
    bit scripted;
    is_sync = 0;
    spurious = 0;
    scripted = 0;

    if (tx_sync_due[p]) begin
      seq = (tx_unacked[p] > 0) ? tx_oldest[p] : tx_next[p];
      clean = build_sync(seq);
      is_sync = 1;
      tx_sync_due[p] = 0;
      foreach (tx_resend[p][i])
        tx_queued[p][tx_resend[p][i]] = 0;
      tx_resend[p].delete();
      for (int i = 0; i < tx_unacked[p]; i++) begin
        bit [9:0] n;
        n = seq_add(tx_oldest[p], i);
        tx_resend[p].push_back(int'(n));
        tx_queued[p][n] = 1;
      end
      tx_gap_done[p] = 1;
    end else if (tx_spurious[p].size() > 0) begin
      clean = tx_spurious[p].pop_front();
      seq = field_seq(clean);
      spurious = 1;
    end else begin
      bit found;
      found = 0;
      while (tx_resend[p].size() > 0 && !found) begin
        if (tx_resend_idle[p] > 0 && !tx_gap_done[p]) begin
          pcs_idle[p] = tx_resend_idle[p];
          tx_gap_done[p] = 1;
          return 0;
        end
        seq = 10'(tx_resend[p].pop_front());
        tx_queued[p][seq] = 0;
        tx_gap_done[p] = 0;
        if (tx_is_unacked(p, seq)) begin
          clean = tx_store[p][seq];
          found = 1;
        end
      end
      if (!found) begin
        if (!tx_enable[p] || tx_unacked[p] >= WINDOW)
          return 0;
        if (tx_cfg[p].size() == 0 && tx_budget[p] == 0)
          return 0;
        seq = tx_next[p];
        if (tx_gap[p][seq] > 0) begin
          pcs_idle[p] = tx_gap[p][seq];
          tx_gap[p][seq] = 0;
          return 0;
        end
        if (tx_cfg[p].size() > 0) begin
          clean = build_config(seq, tx_cfg[p].pop_front());
        end else begin
          int route;
          route = tx_routes[p][rnd_range(0, tx_routes[p].size() - 1)];
          clean = build_data(seq, route);
          if (tx_budget[p] > 0)
            tx_budget[p]--;
        end
        tx_store[p][seq] = clean;
        if (tx_unacked[p] == 0)
          tx_oldest[p] = seq;
        tx_unacked[p]++;
        tx_next[p] = seq_add(seq, 1);
        tx_sent_new[p]++;
      end
    end

    noisy = clean;
    if (is_sync) begin
      if (err_fail_sync[p] > 0) begin
        err_fail_sync[p]--;
        noisy = with_failure(p, clean);
        scripted = 1;
      end
    end else if (!spurious) begin
      if (err_fail_count[p][seq] > 0) begin
        err_fail_count[p][seq]--;
        noisy = with_failure(p, clean);
        scripted = 1;
      end else if (chance(err_fail_pct[p])) begin
        noisy = with_failure(p, clean);
        scripted = 1;
      end
    end
    if (!scripted && chance(err_corr_pct[p]))
      noisy = add_correctable(clean, 3'(rnd_range(1, 7)));

    s.port = p;
    s.seq = seq;
    s.is_sync = is_sync;
    s.spurious = spurious;
    s.bits = noisy;
    s.verdict = decode(noisy);
    s.first_cycle = cycle;
    s.last_cycle = cycle;
    if (s.verdict.good && s.verdict.data != clean)
      $display("NOTE cycle %0d: port %0d seq %0d miscorrected into a good flit", cycle, p, seq);
    return 1;
  endfunction

  function automatic void tx_ack(int p, bit [9:0] a);
    int d;
    d = seq_diff(a, tx_oldest[p]);
    if (d < tx_unacked[p]) begin
      for (int i = 0; i <= d; i++) begin
        bit [9:0] n;
        n = seq_add(tx_oldest[p], i);
        tx_released_seq[p].push_back(n);
        tx_released_crc[p].push_back(stored_crc(tx_store[p][n]));
      end
      tx_unacked[p] -= d + 1;
      tx_oldest[p] = seq_add(a, 1);
    end else begin
      fail($sformatf("port %0d: ACK %0d outside the transmitter's unacknowledged range %0d+%0d",
                     p, a, tx_oldest[p], tx_unacked[p]));
    end
  endfunction

  function automatic void tx_nak(int p, bit [9:0] n);
    if (!tx_is_unacked(p, n))
      return;
    if (tx_queued[p][n])
      return;
    tx_resend[p].push_back(int'(n));
    tx_queued[p][n] = 1;
  endfunction

  function automatic void tx_process_events(int p);
    while (tx_events[p].size() > 0 && tx_events[p][0].due <= cycle) begin
      tx_event_t e;
      e = tx_events[p].pop_front();
      if (e.is_sync)
        tx_sync_due[p] = 1;
      else
        tx_nak(p, e.seq);
    end
  endfunction

  // receiver model

  function automatic bit rm_hole(int p);
    return rm_next_fwd[p] != rm_next_new[p];
  endfunction

  function automatic void rm_mark_retry(int p);
    if (!rm_synced[p])
      return;
    if (rm_hole(p))
      rm_retry_ok[p][rm_next_fwd[p]] = cycle + RETRY_HISTORY;
    else if (rm_replay_taken[p])
      rm_retry_ok[p][rm_next_new[p]] = cycle + RETRY_HISTORY;
  endfunction

  // the window is measured from next_ack, one above the port's last ACK
  function automatic bit window_full(int p);
    return seq_diff(rm_next_new[p], seq_add(10'(ack_last[p]), 1)) >= WINDOW;
  endfunction

  function automatic void rm_expect_nak(int p, bit [9:0] seq, bit walk, longint last_cycle);
    nak_expect_t e;
    e.seq = seq;
    e.walk = walk;
    e.created = cycle;
    e.last_cycle = last_cycle;
    rm_naks[p].push_back(e);
  endfunction

  function automatic void advance_done(int p);
    while (fwd_done[p] < fwd_list[p].size() && fwd_list[p][fwd_done[p]].complete)
      fwd_done[p]++;
  endfunction

  function automatic void rm_forward(int p, fwd_t r);
    if (r.is_config) begin
      cfg_expect_t e;
      e.seq = r.seq;
      e.op.write = r.data[32];
      e.op.target = int'(r.data[42:40]);
      e.op.addr = int'(r.data[54:48]);
      e.op.uplink = int'(r.data[58:56]);
      e.op.wdata = r.data[95:64];
      e.op.tag = r.data[127:96];
      e.last_cycle = r.last_cycle;
      cfg_expect[p].push_back(e);
      r.complete = 1;
    end
    if (!r.is_config && (r.set_old == 0 || r.set_new == 0))
      r.complete = 1;
    fwd_list[p].push_back(r);
    advance_done(p);
    cnt_forwarded[p]++;
    rm_claimed[p][r.seq] = 0;
    rm_next_fwd[p] = seq_add(r.seq, 1);
  endfunction

  function automatic void rm_decide(int p, sent_t s);
    verdict_t v;
    bit [7:0] kind;
    bit [9:0] seq;
    int d;
    bit hole_before;
    fwd_t r;
    v = s.verdict;
    rm_arrivals[p]++;
    rm_mark_retry(p);
    if (v.good)
      cnt_corrected[p] += v.corrected;
    else if (v.fec_fail)
      cnt_uncorrectable[p]++;
    else
      cnt_crc_failed[p]++;

    if (!rm_synced[p]) begin
      bit quiet;
      quiet = s.last_cycle + QUIET_MARGIN < quiet_end;
      if (v.good && v.data[7:0] == TYPE_SYNC && s.last_cycle + QUIET_MARGIN > quiet_end - 8
          && s.last_cycle + QUIET_MARGIN < quiet_end + 8)
        fail($sformatf("port %0d: bench placed a sync flit %0d cycles from the end of the quiet time",
                       p, quiet_end - s.last_cycle));
      if (v.good && v.data[7:0] == TYPE_SYNC && !quiet) begin
        rm_synced[p] = 1;
        rm_synced_at[p] = cycle;
        rm_sync_first[p] = s.first_cycle;
        rm_next_fwd[p] = field_seq(v.data);
        rm_next_new[p] = field_seq(v.data);
        rm_replay_taken[p] = 0;
        rm_retried[p] = 0;
        ack_last[p] = int'(seq_add(field_seq(v.data), -1));
      end else begin
        cnt_unsynced[p]++;
        if (quiet)
          cnt_quiet[p]++;
      end
      return;
    end

    if (!v.good) begin
      if (rm_hole(p)) begin
        rm_expect_nak(p, rm_next_fwd[p], 0, s.last_cycle);
        rm_replay_taken[p] = 1;
      end else if (window_full(p)) begin
        cnt_window_full[p]++;
        $display("port %0d: failed flit (seq field %0d) dropped with the window full at %0d to %0d",
                 p, field_seq(s.bits), seq_add(10'(ack_last[p]), 1), rm_next_new[p]);
      end else begin
        rm_expect_nak(p, rm_next_new[p], 0, s.last_cycle);
        rm_next_new[p] = seq_add(rm_next_new[p], 1);
        rm_retried[p] = 0;
      end
      rm_mark_retry(p);
      return;
    end

    kind = v.data[7:0];
    seq = field_seq(v.data);
    if (kind == TYPE_SYNC)
      return;
    d = seq_diff(seq, rm_next_fwd[p]);
    if (rm_claimed[p][seq] || d >= 1024 - WINDOW) begin
      cnt_duplicates[p]++;
      return;
    end
    if (d >= WINDOW) begin
      cnt_out_of_window[p]++;
      return;
    end
    hole_before = rm_hole(p);

    if (d >= seq_diff(rm_next_new[p], rm_next_fwd[p])) begin
      for (bit [9:0] n = rm_next_new[p]; n != seq; n = seq_add(n, 1))
        rm_expect_nak(p, n, 1, s.last_cycle);
      if (seq != rm_next_new[p] || !rm_retried[p]) begin
        if (rm_replay_taken[p]) begin
          rm_cleared_seq[p] = seq;
          rm_cleared_at[p] = s.last_cycle;
        end
        rm_replay_taken[p] = 0;
      end
      rm_next_new[p] = seq_add(seq, 1);
      rm_retried[p] = 0;
    end

    r.seq = seq;
    r.is_config = kind == TYPE_CONFIG;
    r.route = int'(v.data[29:24]);
    r.data = v.data;
    r.delivered = 0;
    r.first_up = 0;
    r.done_up = 0;
    r.last_cycle = s.last_cycle;
    r.complete = 0;
    if (r.is_config) begin
      r.set_old = 0;
      r.set_new = 0;
      if (v.data[32] && v.data[54:48] < 64) begin
        int target;
        int addr;
        target = int'(v.data[42:40]);
        addr = int'(v.data[54:48]);
        route_pending[target][addr] = 1;
        route_new[target][addr] = v.data[71:64];
      end
    end else begin
      r.set_old = route_cur[p][r.route];
      r.set_new = route_pending[p][r.route] ? route_new[p][r.route] : route_cur[p][r.route];
    end
    if (drain_watch[p] && d == 0 && !hole_before && fwd_list[p].size() - fwd_done[p] <= 1) begin
      drain_watch[p] = 0;
      drain_flits[p] = rm_arrivals[p] - drain_from[p];
      drain_samples[p] = lat_samples[p];
    end

    if (d == 0) begin
      rm_forward(p, r);
      while (rm_claimed[p][rm_next_fwd[p]]) begin
        rm_forward(p, rm_slot[p][rm_next_fwd[p] % 64]);
        rm_stored[p]--;
      end
    end else begin
      rm_claimed[p][seq] = 1;
      rm_slot[p][seq % 64] = r;
      rm_stored[p]++;
      if (rm_stored[p] > rm_stored_max[p])
        rm_stored_max[p] = rm_stored[p];
    end
    rm_mark_retry(p);
  endfunction

  function automatic void rm_reset_port(int p);
    rm_synced[p] = 0;
    rm_replay_taken[p] = 0;
    rm_retried[p] = 0;
    rm_cleared_at[p] = -1;
    for (int n = 0; n < 1024; n++) begin
      rm_claimed[p][n] = 0;
      rm_retry_ok[p][n] = -1;
    end
    rm_naks[p].delete();
    rm_queue[p].delete();
    rm_stored[p] = 0;
    ack_last[p] = -1;
    ack_count[p] = 0;
    ack_unchecked[p].delete();
    for (int u = 0; u < UPLINKS; u++)
      fwd_ptr[p][u] = fwd_list[p].size();
    fwd_done[p] = fwd_list[p].size();
    fwd_epoch[p] = fwd_list[p].size();
    cfg_expect[p].delete();
    last_response[p] = -NEVER;
    last_access_from[p] = -NEVER;
    naks_base[p] = 0;
    status_log[p].delete();
    count_log[p].delete();
    ack_pins[p].delete();
    ack_pins_seq[p].delete();
    rm_last_sync_req[p] = -1;
    cnt_sync_req[p] = 0;
    sync_offset[p] = -1;
    cnt_forwarded[p] = 0;
    cnt_corrected[p] = 0;
    cnt_uncorrectable[p] = 0;
    cnt_crc_failed[p] = 0;
    cnt_quiet[p] = 0;
    cnt_window_full[p] = 0;
    cnt_naks[p] = 0;
    cnt_duplicates[p] = 0;
    cnt_out_of_window[p] = 0;
    cnt_unsynced[p] = 0;
  endfunction

  // txl monitor

  function automatic bit retry_valid(int p, bit [9:0] n);
    if (rm_synced[p]) begin
      if (rm_hole(p) && n == rm_next_fwd[p])
        return 1;
      if (!rm_hole(p) && rm_replay_taken[p] && n == rm_next_new[p])
        return 1;
    end
    return rm_retry_ok[p][n] >= cycle;
  endfunction

  function automatic void on_nak(int p, bit [9:0] n);
    int first_fail;
    int first_walk;
    cnt_naks[p]++;
    nak_log_cycle[p].push_back(cycle);
    nak_log_seq[p].push_back(int'(n));
    tx_events[p].push_back('{due: cycle + tx_nak_delay[p], seq: n, is_sync: 0});
    if (!rm_synced[p] && cycle - rm_synced_at[p] > 16) begin
      fail($sformatf("port %0d: NAK %0d while unsynchronized", p, n));
      return;
    end
    first_fail = -1;
    first_walk = -1;
    foreach (rm_naks[p][i]) begin
      if (!rm_naks[p][i].walk && first_fail < 0)
        first_fail = i;
      if (rm_naks[p][i].walk && first_walk < 0)
        first_walk = i;
    end
    if (first_fail >= 0 && rm_naks[p][first_fail].seq == n) begin
      int latency;
      latency = int'(cycle - rm_naks[p][first_fail].last_cycle);
      if (latency != NAK_LATENCY)
        fail($sformatf("port %0d: NAK %0d of a failed flit %0d cycles after its last beat, expected %0d",
                       p, n, latency, NAK_LATENCY));
      if (first_walk >= 0)
        fail_naks_in_walk++;
      if (nak_check[p]) begin
        nak_latency_count++;
        if (latency > nak_latency_max)
          nak_latency_max = latency;
        if (latency > NAK_BOUND)
          fail($sformatf("port %0d: NAK %0d of a failed flit %0d cycles after its last beat, bound %0d",
                         p, n, latency, NAK_BOUND));
      end
      rm_naks[p].delete(first_fail);
      return;
    end
    if (first_walk >= 0 && rm_naks[p][first_walk].seq == n) begin
      rm_naks[p].delete(first_walk);
      return;
    end
    if (retry_valid(p, n)) begin
      cnt_retries[p]++;
      rm_note_retry(p, n);
      return;
    end
    fail($sformatf("port %0d: unexpected NAK %0d (next_fwd %0d next_new %0d replay taken %0d, expected %s)",
                   p, n, rm_next_fwd[p], rm_next_new[p], rm_replay_taken[p], describe_naks(p)));
  endfunction

  // The model decides a flit 5 cycles before the port, and sees a retry 2
  // cycles after the port gives it.  A retry of a number that the model has
  // just taken as a new flit at next_new therefore came before the port's
  // decision, which then left replay taken set.
  function automatic void rm_note_retry(int p, bit [9:0] n);
    if (!rm_synced[p] || rm_hole(p))
      return;
    if (rm_replay_taken[p] && n == rm_next_new[p])
      rm_retried[p] = 1;
    else if (!rm_replay_taken[p] && n == rm_cleared_seq[p] && rm_cleared_at[p] >= cycle - NAK_LATENCY)
      rm_replay_taken[p] = 1;
  endfunction

  function automatic string describe_naks(int p);
    string text;
    text = "";
    foreach (rm_naks[p][i])
      text = {text, $sformatf("%0d%s ", rm_naks[p][i].seq, rm_naks[p][i].walk ? "w" : "f")};
    return (text == "") ? "none" : text;
  endfunction

  function automatic void on_ack(int p, bit [9:0] a);
    tx_ack(p, a);
    if (ack_last[p] < 0) begin
      fail($sformatf("port %0d: ACK %0d before the port is synchronized", p, a));
      return;
    end
    if (a != seq_add(10'(ack_last[p]), 1))
      fail($sformatf("port %0d: ACK %0d after ACK %0d, expected one ACK a flit in order", p, a, ack_last[p]));
    if (seq_diff(a, rm_next_fwd[p]) < 1024 - WINDOW)
      fail($sformatf("port %0d: ACK %0d for a flit not yet forwardable (next_fwd %0d)", p, a, rm_next_fwd[p]));
    ack_last[p] = int'(a);
    ack_count[p]++;
    ack_cycle[p] = cycle;
    ack_log[p].push_back(cycle);
    ack_pins[p].push_back(cycle);
    ack_pins_seq[p].push_back(a);
    rm_ack_place(p, a);
  endfunction

  // A configuration request is acknowledged only after its response is on
  // up_*.  A data flit's delivery is judged at the end of the cycle, since its
  // last beat may be on up_* in the cycle of the ACK.
  function automatic void rm_ack_place(int p, bit [9:0] a);
    int i;
    i = fwd_epoch[p] + ack_count[p] - 1;
    if (i >= fwd_list[p].size() || fwd_list[p][i].seq != a) begin
      fail($sformatf("port %0d: ACK %0d is not the next forwarded flit in order", p, a));
      return;
    end
    if (!fwd_list[p][i].is_config) begin
      ack_unchecked[p].push_back(i);
      return;
    end
    foreach (cfg_expect[p][k])
      if (cfg_expect[p][k].seq == a)
        fail($sformatf("port %0d: ACK %0d of a configuration request before the response to %0d",
                       p, a, cfg_expect[p][k].seq));
  endfunction

  function automatic void rm_ack_delivered();
    for (int p = 0; p < PORTS; p++) begin
      foreach (ack_unchecked[p][k]) begin
        fwd_t r;
        r = fwd_list[p][ack_unchecked[p][k]];
        if (!r.complete)
          fail($sformatf("port %0d: ACK %0d before the flit's last beat was on up_* of every uplink of its set (delivered %08b of %08b)",
                         p, r.seq, r.delivered, r.set_new));
        else if (r.done_up > 0 && cycle != r.done_up + ACK_AFTER_DELIVERY)
          fail($sformatf("port %0d: ACK %0d %0d cycles after the flit's last beat on up_*, expected %0d",
                         p, r.seq, cycle - r.done_up, ACK_AFTER_DELIVERY));
      end
      ack_unchecked[p].delete();
    end
  endfunction

  function automatic void on_sync_req(int p);
    tx_events[p].push_back('{due: cycle + tx_nak_delay[p], seq: 10'd0, is_sync: 1});
    if (rm_synced[p] && cycle - rm_synced_at[p] > 16)
      fail($sformatf("port %0d: sync request while synchronized", p));
    if (rm_last_sync_req[p] >= 0 && !rm_synced[p]) begin
      longint interval;
      interval = cycle - rm_last_sync_req[p];
      if (interval < retry_timeout[p] - 2 || interval > retry_timeout[p] + 2)
        fail($sformatf("port %0d: sync requests %0d cycles apart, RETRY_TIMEOUT is %0d", p, interval, retry_timeout[p]));
    end
    // the pins show the request in the cycle after the edge that drives it
    if (rm_last_sync_req[p] < 0 && live_from != NEVER) begin
      longint offset;
      offset = cycle - 1 - live_from;
      sync_offset[p] = offset;
      if (offset < RESET_RETRY - QUIET_SLACK || offset > RESET_RETRY + QUIET_SLACK)
        fail($sformatf("port %0d: first sync request %0d cycles after the cluster left reset, expected %0d",
                       p, offset, RESET_RETRY));
    end
    rm_last_sync_req[p] = cycle;
    cnt_sync_req[p]++;
  endfunction

  function automatic void monitor_txl();
    for (int p = 0; p < PORTS; p++) begin
      bit ack;
      bit nak;
      bit sync;
      ack = txl_ack_valid[p] === 1'b1;
      nak = txl_nak_valid[p] === 1'b1;
      sync = txl_sync_req[p] === 1'b1;
      if (in_reset()) begin
        if (ack || nak || sync)
          fail($sformatf("port %0d: txl pulse while the cluster is in reset", p));
        continue;
      end
      if (sync && (ack || nak))
        fail($sformatf("port %0d: sync request in the same cycle as an ACK or NAK", p));
      if (ack && nak)
        ack_nak_cycles++;
      if (sync)
        on_sync_req(p);
      if (ack)
        on_ack(p, txl_ack_seq[10*p +: 10]);
      if (nak)
        on_nak(p, txl_nak_seq[10*p +: 10]);
    end
  endfunction

  function automatic void check_deadlines();
    for (int p = 0; p < PORTS; p++) begin
      if (rm_naks[p].size() > 0) begin
        nak_expect_t e;
        e = rm_naks[p][0];
        if (cycle - e.created > (e.walk ? 160 : 80)) begin
          fail($sformatf("port %0d: expected NAK %0d (%s) not sent within %0d cycles",
                         p, e.seq, e.walk ? "hole" : "failed flit", e.walk ? 160 : 80));
          rm_naks[p].pop_front();
        end
      end
    end
  endfunction

  // reset windows

  function automatic bit in_reset();
    if (reset_assert_cycle < 0)
      return 0;
    if (cycle < reset_assert_cycle + 4)
      return 0;
    return reset_release_cycle < reset_assert_cycle || cycle <= reset_release_cycle + 3;
  endfunction

  // uplink monitor and crossbar

  function automatic void match_flit(int u, int p, beat_t beats [16], longint first_cycle);
    flit_t data;
    for (int b = 0; b < 16; b++)
      data[128*b +: 128] = beats[b];
    while (fwd_ptr[p][u] < fwd_list[p].size()) begin
      int i;
      bit has_old;
      bit has_new;
      i = fwd_ptr[p][u];
      has_old = fwd_list[p][i].set_old[u];
      has_new = fwd_list[p][i].set_new[u];
      if (!has_old && !has_new) begin
        fwd_ptr[p][u]++;
        continue;
      end
      if (has_old != has_new && fwd_list[p][i].data != data) begin
        fwd_ptr[p][u]++;
        continue;
      end
      fwd_ptr[p][u]++;
      if (fwd_list[p][i].data != data) begin
        report_mismatch(u, p, fwd_list[p][i], data);
        return;
      end
      mark_delivered(p, i, u, first_cycle);
      return;
    end
    fail($sformatf("uplink %0d: flit from port %0d (seq field %0d) with no forwarded flit left to match",
                   u, p, field_seq(data)));
  endfunction

  function automatic void report_mismatch(int u, int p, fwd_t r, flit_t data);
    int first_byte;
    first_byte = -1;
    for (int i = 0; i < 256 && first_byte < 0; i++)
      if (r.data[8*i +: 8] != data[8*i +: 8])
        first_byte = i;
    fail($sformatf("uplink %0d port %0d: expected seq %0d, got a flit with seq field %0d; first difference in byte %0d (%02h, expected %02h)",
                   u, p, r.seq, field_seq(data), first_byte, data[8*first_byte +: 8], r.data[8*first_byte +: 8]));
  endfunction

  function automatic void note_latency(int latency);
    fwd_latency_count++;
    if (latency > fwd_latency_max)
      fwd_latency_max = latency;
  endfunction

  function automatic int credit_at(int u, longint t);
    int left;
    left = up_credit_log[u][(t - CREDIT_TO_BEAT) % UPLINK_HISTORY];
    for (longint c = t - CREDIT_TO_BEAT + 1; c < t; c++)
      if (up_source_log[u][c % UPLINK_HISTORY] >= 0)
        left--;
    return left;
  endfunction

  // A flit is timed, replayed or stored ones included, unless the run shows
  // what held it: an earlier flit of its port whose last beat reached the
  // uplink pins too late for the flit to meet the bound, or another source's
  // beat or no credit on one of its uplinks in a cycle in which its first
  // beat could have met the bound.  A flit behind a configuration request or
  // a flit with no uplink is not timed, as the uplinks do not show when that
  // one left.
  function automatic excuse_t latency_excuse(int p, int i);
    longint bound;
    longint from;
    bound = fwd_list[p][i].last_cycle + FWD_BOUND;
    from = fwd_list[p][i].last_cycle + CUT_THROUGH;
    if (i > fwd_epoch[p]) begin
      if (fwd_list[p][i - 1].is_config || fwd_list[p][i - 1].delivered == 0)
        return EARLIER_UNSEEN;
      if (!fwd_list[p][i - 1].complete || fwd_list[p][i - 1].done_up >= bound)
        return HELD_BY_EARLIER;
      if (fwd_list[p][i - 1].done_up >= from)
        from = fwd_list[p][i - 1].done_up + 1;
    end
    if (cycle - from >= UPLINK_HISTORY - CREDIT_TO_BEAT)
      fail($sformatf("port %0d seq %0d: delivered beyond the %0d cycles of uplink history", p, fwd_list[p][i].seq, UPLINK_HISTORY));
    for (int u = 0; u < UPLINKS; u++) begin
      if (!fwd_list[p][i].delivered[u])
        continue;
      for (longint t = from; t <= bound; t++) begin
        int source;
        source = up_source_log[u][t % UPLINK_HISTORY];
        if (source >= 0 && source != p)
          return OTHER_SOURCE;
        if (credit_at(u, t) <= 0)
          return NO_CREDIT;
      end
    end
    return TIMED;
  endfunction

  function automatic void log_uplinks();
    int k;
    k = int'(cycle % UPLINK_HISTORY);
    for (int u = 0; u < UPLINKS; u++) begin
      up_source_log[u][k] = (up_valid[u] === 1'b1 && !in_reset()) ? int'(up_port[4*u +: 4]) : -1;
      up_credit_log[u][k] = xb_dut[u];
    end
  endfunction

  function automatic void mark_delivered(int p, int i, int u, longint first_cycle);
    fwd_list[p][i].delivered[u] = 1;
    if (fwd_list[p][i].first_up == 0 || first_cycle < fwd_list[p][i].first_up)
      fwd_list[p][i].first_up = first_cycle;
    if (fwd_list[p][i].delivered == fwd_list[p][i].set_old || fwd_list[p][i].delivered == fwd_list[p][i].set_new) begin
      fwd_list[p][i].complete = 1;
      fwd_list[p][i].done_up = cycle;
      if (lat_check[p]) begin
        excuse_t excuse;
        excuse = latency_excuse(p, i);
        if (excuse == TIMED) begin
          int latency;
          latency = int'(fwd_list[p][i].first_up - fwd_list[p][i].last_cycle);
          note_latency(latency);
          lat_samples[p]++;
          if (latency > FWD_BOUND)
            fail($sformatf("port %0d seq %0d: forward latency %0d cycles, bound %0d (last beat at cycle %0d, the earlier flit off the uplinks at %0d)",
                           p, fwd_list[p][i].seq, latency, FWD_BOUND, fwd_list[p][i].last_cycle,
                           (i > fwd_epoch[p]) ? fwd_list[p][i - 1].done_up : -1));
        end else begin
          fwd_excused[excuse]++;
        end
      end
      if (rate_on[p])
        rate_done[p].push_back(cycle);
    end
    advance_done(p);
  endfunction

  function automatic void check_response(int u, beat_t beat);
    int q;
    cfg_expect_t e;
    bit [31:0] rdata;
    bit [31:0] expected [$];
    bit ok;
    longint access_from;
    longint access_to;
    q = int'(beat[15:8]);
    if (beat[7:0] != TYPE_RESPONSE) begin
      fail($sformatf("uplink %0d: configuration response with type %02h", u, beat[7:0]));
      return;
    end
    if (q >= PORTS || cfg_expect[q].size() == 0) begin
      fail($sformatf("uplink %0d: configuration response for port %0d with no request outstanding", u, q));
      return;
    end
    e = cfg_expect[q].pop_front();
    rdata = beat[95:64];
    access_from = e.last_cycle + ACCESS_AFTER_LAST_BEAT;
    if (last_response[q] + ACCESS_AFTER_RESPONSE > access_from)
      access_from = last_response[q] + ACCESS_AFTER_RESPONSE;
    if (last_access_from[q] + ACCESS_AFTER_ACCESS > access_from)
      access_from = last_access_from[q] + ACCESS_AFTER_ACCESS;
    access_to = cycle - RESPONSE_AFTER_ACCESS;
    if (access_to < access_from)
      fail($sformatf("port %0d: response at cycle %0d, before an access from cycle %0d allows it",
                     q, cycle, access_from));
    if (u != e.op.uplink)
      fail($sformatf("port %0d: response on uplink %0d, request named %0d", q, u, e.op.uplink));
    if (beat[23:16] != 8'(e.op.write) || beat[31:24] != 8'(e.op.target) || beat[39:32] != 8'(e.op.addr)
        || beat[47:40] != e.seq[7:0] || beat[55:48] != {6'd0, e.seq[9:8]} || beat[63:56] != 0 || beat[127:96] != e.op.tag)
      fail($sformatf("port %0d: response fields %032h do not match request seq %0d write %0d target %0d addr %02h tag %08h",
                     q, beat, e.seq, e.op.write, e.op.target, e.op.addr, e.op.tag));
    if (e.op.write) begin
      if (rdata != 0)
        fail($sformatf("port %0d: write response with read data %08h", q, rdata));
      apply_write(e.op);
    end else if (e.op.tag[31]) begin
      predict_read(q, e, access_from, access_to, expected);
      ok = 0;
      foreach (expected[i])
        if (expected[i] == rdata)
          ok = 1;
      if (!ok)
        fail($sformatf("port %0d: read of port %0d register %02h returned %08h, expected %08h%s",
                       q, e.op.target, e.op.addr, rdata, expected[0],
                       expected.size() > 1 ? $sformatf(" or one of %0d more", expected.size() - 1) : ""));
    end
    cfg_results.push_back('{port: q, op: e.op, rdata: rdata, cycle: cycle, last_cycle: e.last_cycle,
                            access_from: access_from, access_to: access_to});
    response_cycles[u].push_back(cycle);
    last_response[q] = cycle;
    last_access_from[q] = access_from;
  endfunction

  function automatic void apply_write(cfg_op_t op);
    if (op.addr < 64) begin
      route_cur[op.target][op.addr] = op.wdata[7:0];
      route_new[op.target][op.addr] = op.wdata[7:0];
      route_pending[op.target][op.addr] = 0;
    end else if (op.addr == 8'h41) begin
      retry_timeout[op.target] = (op.wdata[15:0] < 64) ? 64 : int'(op.wdata[15:0]);
    end
  endfunction

  // decisions as the port's registers show them, DECISION_SEEN cycles after
  // the flit's last beat
  function automatic void note_status(int p, longint last_cycle);
    status_step_t entry;
    int n;
    n = status_log[p].size();
    entry.from = last_cycle + DECISION_SEEN;
    entry.synced = rm_synced[p];
    entry.next_new = rm_synced[p] ? rm_next_new[p] : 10'd0;
    entry.hole = rm_synced[p] && rm_hole(p);
    entry.sync_seq = (n > 0 && status_log[p][n - 1].synced) ? status_log[p][n - 1].sync_seq : rm_next_fwd[p];
    if (n > 0 && status_log[p][n - 1].synced == entry.synced && status_log[p][n - 1].next_new == entry.next_new
        && status_log[p][n - 1].hole == entry.hole)
      return;
    status_log[p].push_back(entry);
  endfunction

  function automatic void note_counts(int p, longint last_cycle);
    count_step_t entry;
    entry.from = last_cycle + DECISION_SEEN;
    entry.corrected = cnt_corrected[p];
    entry.uncorrectable = cnt_uncorrectable[p];
    entry.crc_failed = cnt_crc_failed[p];
    entry.duplicates = cnt_duplicates[p];
    entry.out_of_window = cnt_out_of_window[p];
    entry.unsynced = cnt_unsynced[p];
    count_log[p].push_back(entry);
  endfunction

  // a flit's counter step as the port's registers show it, within
  // COUNT_SLACK cycles of its decision
  function automatic bit [31:0] count_at(int t, int addr, longint c);
    count_step_t now;
    int n;
    n = count_log[t].size();
    while (n > 0 && count_log[t][n - 1].from > c)
      n--;
    if (n == 0)
      return 32'd0;
    now = count_log[t][n - 1];
    case (addr)
      8'h49: return 32'(now.corrected);
      8'h4A: return 32'(now.uncorrectable);
      8'h4B: return 32'(now.crc_failed);
      8'h4D: return 32'(now.duplicates);
      8'h4E: return 32'(now.out_of_window);
      default: return 32'(now.unsynced);
    endcase
  endfunction

  // NAKS counts a NAK within COUNT_SLACK cycles of its cycle on the pins
  function automatic bit [31:0] naks_at(int t, longint c);
    int later;
    later = 0;
    for (int i = nak_log_cycle[t].size() - 1; i >= 0 && nak_log_cycle[t][i] > c; i--)
      later++;
    return naks_base[t] + 32'(cnt_naks[t] - later);
  endfunction

  function automatic status_step_t status_step_at(int t, longint c);
    int n;
    status_step_t none;
    none = '{from: 0, synced: 0, next_new: 0, hole: 0, sync_seq: 0};
    n = status_log[t].size();
    while (n > 0 && status_log[t][n - 1].from > c)
      n--;
    return (n > 0) ? status_log[t][n - 1] : none;
  endfunction

  function automatic int acks_by(int t, longint c);
    int n;
    n = ack_pins[t].size();
    while (n > 0 && ack_pins[t][n - 1] > c)
      n--;
    return n;
  endfunction

  // FORWARDED steps in the cycle in which the ACK is on the txl pins.
  // next_fwd reads one above the last ACK up to cycle c + 1, or two above once
  // the engine has advanced past the next flit, which it does 6 or more
  // cycles before that flit's ACK.
  function automatic void register_at(int t, int addr, longint c, ref bit [31:0] values [$]);
    status_step_t now;
    status_step_t earlier;
    bit [9:0] next_fwd;
    bit [31:0] value;
    int acked;
    bit next_soon;
    bit next_known;
    if (addr == 8'h48) begin
      add_value(values, 32'(acks_by(t, c)));
      return;
    end
    now = status_step_at(t, c);
    earlier = status_step_at(t, c - (HOLE_SEEN - DECISION_SEEN));
    acked = acks_by(t, c + 1);
    if (acked > 0)
      next_fwd = seq_add(ack_pins_seq[t][acked - 1], 1);
    else
      next_fwd = now.synced ? now.sync_seq : 10'd0;
    next_soon = acked < ack_pins[t].size() && ack_pins[t][acked] <= c + 5;
    next_known = now.synced && fwd_epoch[t] + acked < fwd_list[t].size();
    value = {10'd0, earlier.hole, now.synced, now.next_new, next_fwd};
    if (!next_soon)
      add_value(values, value);
    if (next_soon || next_known)
      add_value(values, {value[31:10], seq_add(next_fwd, 1)});
  endfunction

  function automatic void add_value(ref bit [31:0] values [$], input bit [31:0] value);
    foreach (values[i])
      if (values[i] == value)
        return;
    values.push_back(value);
  endfunction

  // STATUS and FORWARDED as they stand in some cycle of the access window
  function automatic void predict_read(int q, cfg_expect_t e, longint access_from, longint access_to,
                                       ref bit [31:0] expected [$]);
    int t;
    t = e.op.target;
    expected.delete();
    if (e.op.addr < 64) begin
      expected.push_back({24'd0, route_cur[t][e.op.addr]});
      if (route_pending[t][e.op.addr])
        expected.push_back({24'd0, route_new[t][e.op.addr]});
      return;
    end
    case (e.op.addr)
      8'h40, 8'h48: begin
        for (longint c = access_from; c <= access_to; c++)
          register_at(t, e.op.addr, c, expected);
      end
      8'h41: expected.push_back(32'(retry_timeout[t]));
      8'h49, 8'h4A, 8'h4B, 8'h4D, 8'h4E, 8'h4F: begin
        for (longint c = access_from - COUNT_SLACK; c <= access_to + COUNT_SLACK; c++)
          add_value(expected, count_at(t, e.op.addr, c));
      end
      8'h4C: begin
        for (longint c = access_from - COUNT_SLACK; c <= access_to + COUNT_SLACK; c++)
          add_value(expected, naks_at(t, c));
      end
      default: expected.push_back(32'd0);
    endcase
  endfunction

  function automatic void monitor_uplinks();
    bit reset_now;
    reset_now = up_reset === 1'b1;
    if (reset_now !== in_reset())
      fail($sformatf("up_reset is %0b, expected %0b (rst_n low at cycle %0d, high at cycle %0d)",
                     up_reset, in_reset(), reset_assert_cycle, reset_release_cycle));
    if (in_reset()) begin
      for (int u = 0; u < UPLINKS; u++) begin
        if (up_valid[u] !== 1'b0)
          fail($sformatf("uplink %0d: beat while up_reset is high", u));
        xb_owed[u].delete();
        xb_dut[u] = 0;
        xb_start[u] = 0;
        for (int s = 0; s < SOURCES; s++)
          ra_count[u][s] = 0;
      end
      return;
    end
    for (int u = 0; u < UPLINKS; u++) begin
      int source;
      beat_t beat;
      if (up_valid[u] !== 1'b1)
        continue;
      source = int'(up_port[4*u +: 4]);
      beat = up_data[128*u +: 128];
      if (beat_log_on)
        beat_log[u].push_back('{cycle: cycle, source: source});
      xb_beats[u]++;
      if (xb_dut[u] <= 0)
        fail($sformatf("uplink %0d: beat with no credit (overrun)", u));
      xb_dut[u]--;
      xb_owed[u].push_back(cycle + xb_hold[u] + ((xb_hold_jitter[u] > 0) ? rnd_range(0, xb_hold_jitter[u]) : 0));
      if (source >= SOURCES) begin
        fail($sformatf("uplink %0d: source %0d", u, source));
        continue;
      end
      if (source == 8) begin
        if (up_first[u] !== 1'b1 || up_last[u] !== 1'b1)
          fail($sformatf("uplink %0d: configuration response without first and last", u));
        check_response(u, beat);
        continue;
      end
      if (up_first[u] === 1'b1) begin
        if (ra_count[u][source] != 0)
          fail($sformatf("uplink %0d port %0d: first beat after %0d beats of an unfinished flit", u, source, ra_count[u][source]));
        ra_count[u][source] = 0;
        ra_first[u][source] = cycle;
      end else if (ra_count[u][source] == 0) begin
        fail($sformatf("uplink %0d port %0d: beat without a first beat", u, source));
        continue;
      end
      ra_beats[u][source][ra_count[u][source]] = beat;
      ra_count[u][source]++;
      if ((up_last[u] === 1'b1) != (ra_count[u][source] == 16)) begin
        fail($sformatf("uplink %0d port %0d: last flag on beat %0d", u, source, ra_count[u][source] - 1));
        ra_count[u][source] = 0;
        continue;
      end
      if (ra_count[u][source] == 16) begin
        ra_count[u][source] = 0;
        match_flit(u, source, ra_beats[u][source], ra_first[u][source]);
      end
    end
  endfunction

  function automatic void drive_credits();
    for (int u = 0; u < UPLINKS; u++) begin
      bit credit;
      credit = 0;
      // the counters take credits from edge 3, one cycle before up_reset
      // falls (Current-LLR interface, Reset timing)
      if (cycle == live_from)
        xb_start[u] = xb_total[u];
      if (cycle >= live_from) begin
        if (xb_start[u] > 0) begin
          credit = 1;
          xb_start[u]--;
          xb_dut[u]++;
        end else if (credit_pulse[u] == cycle && xb_owed[u].size() > 0) begin
          void'(xb_owed[u].pop_front());
          credit = 1;
          xb_dut[u]++;
        end else if (!xb_withhold[u] && !(xb_half_rate[u] && cycle % 2 == 1)
                     && (xb_limit[u] < 0 || xb_beats[u] + xb_dut[u] < xb_limit[u])
                     && xb_owed[u].size() > 0 && xb_owed[u][0] <= cycle) begin
          void'(xb_owed[u].pop_front());
          credit = 1;
          xb_dut[u]++;
        end
      end else if (credit_junk && reset_assert_cycle >= 0 && cycle >= reset_assert_cycle + 4) begin
        // the last cycle whose credit is ignored always has one
        credit = (cycle % 3) != 0 || cycle + 1 == live_from;
      end
      up_credit[u] <= credit;
    end
  endfunction

  // pcs driver

  function automatic void push_model(sent_t s);
    if (!s.verdict.good && !s.is_sync)
      fail_sent_cycle[s.port][s.seq] = s.last_cycle;
    if (live_from == NEVER || s.first_cycle < live_from)
      return;
    rm_queue[s.port].push_back(s);
  endfunction

  function automatic void drive_pcs();
    logic [7:0] valid;
    logic [7:0] first;
    logic [1023:0] data;
    valid = '0;
    first = '0;
    data = pcs_data;
    for (int p = 0; p < PORTS; p++) begin
      bit allow;
      allow = pcs_history[p] != 7'h7F;
      case (pcs_mode[p])
        0: if ((cycle + pcs_phase[p]) % 8 == 0) allow = 0;
        1: if (!chance(pcs_valid_pct[p])) allow = 0;
        2: if (cycle < pcs_start[p]) allow = 0;
        default: allow = 0;
      endcase
      if (pcs_idle[p] > 0) begin
        pcs_idle[p]--;
        allow = 0;
      end
      if (allow && !pcs_busy[p]) begin
        sent_t s;
        if (tx_fetch(p, s)) begin
          pcs_flit[p] = s;
          pcs_busy[p] = 1;
          pcs_beat[p] = 0;
        end
        if (pcs_idle[p] > 0)
          allow = 0;
      end
      if (allow && pcs_busy[p]) begin
        valid[p] = 1;
        first[p] = pcs_beat[p] == 0;
        data[128*p +: 128] = pcs_flit[p].bits[128*pcs_beat[p] +: 128];
        if (pcs_beat[p] == 0)
          pcs_flit[p].first_cycle = cycle;
        if (pcs_beat[p] == 15) begin
          pcs_flit[p].last_cycle = cycle;
          pcs_busy[p] = 0;
          push_model(pcs_flit[p]);
        end
        pcs_beat[p]++;
      end
      pcs_history[p] = {pcs_history[p][5:0], valid[p]};
    end
    pcs_valid <= valid;
    pcs_first <= first;
    pcs_data <= data;
  endfunction

  // one cycle

  event cycle_done;

  always @(negedge clk) begin
    cycle_engine();
    -> cycle_done;
  end

  function automatic void cycle_engine();
    cycle++;
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + trace_length)
      $display("trace %0d: rst_n %b pcs %b/%b up %b/%b/%b port %h credit %b reset %b ack %b nak %b sync %b",
               cycle, rst_n, pcs_valid, pcs_first, up_valid, up_first, up_last, up_port, up_credit, up_reset,
               txl_ack_valid, txl_nak_valid, txl_sync_req);
    if (reset_assert_cycle >= 0 && cycle == reset_assert_cycle + 4) begin
      for (int p = 0; p < PORTS; p++)
        rm_reset_port(p);
      reset_registers();
    end
    for (int p = 0; p < PORTS; p++)
      if (cycle == force_sync_at[p]) begin
        tx_sync_due[p] = 1;
        pcs_history[p] = 0;
        pcs_idle[p] = 0;
      end
    for (int p = 0; p < PORTS; p++)
      while (rm_queue[p].size() > 0 && rm_queue[p][0].last_cycle + MODEL_LAG <= cycle) begin
        sent_t s;
        s = rm_queue[p].pop_front();
        rm_decide(p, s);
        note_status(p, s.last_cycle);
        note_counts(p, s.last_cycle);
      end
    if (cycle >= monitor_from) begin
      monitor_txl();
      monitor_uplinks();
      rm_ack_delivered();
      check_deadlines();
    end
    for (int p = 0; p < PORTS; p++)
      tx_process_events(p);
    drive_pcs();
    drive_credits();
    log_uplinks();
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
  endfunction

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // reset control

  task automatic assert_reset();
    rst_n <= 1'b0;
    reset_assert_cycle = cycle;
    live_from = NEVER;
    if (monitor_from == NEVER)
      monitor_from = reset_assert_cycle + 4;
    step();
  endtask

  task automatic release_reset();
    rst_n <= 1'b1;
    reset_release_cycle = cycle;
    live_from = reset_release_cycle + 3;
    quiet_end = live_from + RESET_RETRY;
    step();
  endtask

  // setup helpers

  task automatic init_bench();
    init_tables();
    for (int p = 0; p < PORTS; p++) begin
      tx_next[p] = 0;
      tx_oldest[p] = 0;
      tx_unacked[p] = 0;
      tx_sync_due[p] = 0;
      tx_enable[p] = 0;
      tx_budget[p] = -1;
      tx_nak_delay[p] = 0;
      tx_resend_idle[p] = 0;
      tx_gap_done[p] = 0;
      tx_routes[p].push_back(p);
      for (int n = 0; n < 1024; n++) begin
        tx_queued[p][n] = 0;
        tx_gap[p][n] = 0;
        err_fail_count[p][n] = 0;
      end
      err_corr_pct[p] = 0;
      err_fail_pct[p] = 0;
      err_fail_sync[p] = 0;
      err_kind[p] = p % 4;
      pcs_busy[p] = 0;
      pcs_beat[p] = 0;
      pcs_history[p] = 0;
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      pcs_valid_pct[p] = 80;
      pcs_idle[p] = 0;
      force_sync_at[p] = -1;
      for (int n = 0; n < 1024; n++)
        fail_sent_cycle[p][n] = -1;
      rm_synced_at[p] = -1000;
      drain_watch[p] = 0;
      lat_samples[p] = 0;
      rm_arrivals[p] = 0;
      rm_stored_max[p] = 0;
      cnt_retries[p] = 0;
      lat_check[p] = 0;
      nak_check[p] = 0;
      rate_on[p] = 0;
      rm_reset_port(p);
    end
    for (int u = 0; u < UPLINKS; u++) begin
      xb_total[u] = 16;
      xb_dut[u] = 0;
      xb_start[u] = 0;
      xb_withhold[u] = 0;
      xb_half_rate[u] = 0;
      xb_limit[u] = -1;
      xb_hold[u] = 2;
      xb_hold_jitter[u] = 0;
      xb_beats[u] = 0;
      credit_pulse[u] = -1;
      beat_log[u].delete();
      for (int s = 0; s < SOURCES; s++)
        ra_count[u][s] = 0;
    end
    beat_log_on = 0;
    reset_registers();
  endtask

  function automatic void set_route(int p, int route);
    tx_routes[p].delete();
    tx_routes[p].push_back(route);
  endfunction

  // reset and wait for every port to synchronize
  task automatic startup(int start_seq [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      tx_next[p] = 10'(start_seq[p]);
      tx_oldest[p] = 10'(start_seq[p]);
    end
    assert_reset();
    run(7);
    release_reset();
    wait_synchronized(RESET_RETRY * 2 + 100);
  endtask

  task automatic wait_synchronized(int limit);
    for (int t = 0; t < limit; t++) begin
      bit all;
      all = 1;
      for (int p = 0; p < PORTS; p++)
        if (!rm_synced[p])
          all = 0;
      if (all)
        return;
      step();
    end
    fail("ports not synchronized");
  endtask

  function automatic bit port_idle(int p);
    if (tx_unacked[p] != 0 || tx_resend[p].size() != 0 || tx_sync_due[p] || pcs_busy[p])
      return 0;
    if (tx_cfg[p].size() != 0 || tx_spurious[p].size() != 0)
      return 0;
    if (tx_enable[p] && tx_budget[p] != 0)
      return 0;
    if (rm_queue[p].size() != 0 || cfg_expect[p].size() != 0 || rm_naks[p].size() != 0)
      return 0;
    return fwd_done[p] == fwd_list[p].size();
  endfunction

  task automatic wait_idle(int limit);
    for (int t = 0; t < limit; t++) begin
      bit all;
      all = 1;
      for (int p = 0; p < PORTS; p++)
        if (!port_idle(p))
          all = 0;
      if (all) begin
        run(30);
        return;
      end
      step();
    end
    for (int p = 0; p < PORTS; p++)
      if (!port_idle(p))
        fail($sformatf("port %0d not drained: %0d unacknowledged from %0d, %0d to resend, %0d of %0d forwarded flits delivered, %0d responses and %0d NAKs outstanding",
                       p, tx_unacked[p], tx_oldest[p], tx_resend[p].size(), fwd_done[p], fwd_list[p].size(),
                       cfg_expect[p].size(), rm_naks[p].size()));
  endtask

  task automatic wait_responses(int limit);
    for (int t = 0; t < limit; t++) begin
      bit all;
      all = 1;
      for (int p = 0; p < PORTS; p++)
        if (tx_cfg[p].size() != 0 || cfg_expect[p].size() != 0 || tx_unacked[p] != 0)
          all = 0;
      if (all)
        return;
      step();
    end
    fail("configuration responses missing");
  endtask

  function automatic cfg_op_t op(bit write, int target, int addr, bit [31:0] wdata, int uplink);
    cfg_op_t o;
    o.write = write;
    o.target = target;
    o.addr = addr;
    o.wdata = wdata;
    o.uplink = uplink;
    o.tag = {1'b1, 31'(rnd())};
    return o;
  endfunction

  // send one configuration request and wait for its response
  task automatic config_access(int p, cfg_op_t o);
    tx_cfg[p].push_back(o);
    wait_responses(2000);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      tx_budget[p] = 0;
  endtask

  task automatic all_ports(int enable);
    for (int p = 0; p < PORTS; p++)
      tx_enable[p] = enable[0];
  endtask

  function automatic real rate_gbps(int p);
    int n;
    int m;
    n = rate_done[p].size();
    if (n < 8)
      return 0.0;
    m = ((n - 1) / 7) * 7;
    return real'(m) * 2048.0 * 1.125 / real'(rate_done[p][m] - rate_done[p][0]);
  endfunction

  // final checks every test ends with
  task automatic drain_test(int drain_limit);
    stop_traffic();
    wait_idle(drain_limit);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = fwd_epoch[p]; i < fwd_list[p].size(); i++)
        if (!fwd_list[p][i].complete)
          fail($sformatf("port %0d seq %0d: delivered on uplinks %08b, expected %08b", p, fwd_list[p][i].seq,
                         fwd_list[p][i].delivered, fwd_list[p][i].set_new));
      if (tx_unacked[p] != 0)
        fail($sformatf("port %0d: %0d flits never acknowledged", p, tx_unacked[p]));
    end

    // every flit that an ACK released reached its uplinks whole at least once
    for (int p = 0; p < PORTS; p++) begin
      int lost;
      lost = 0;
      whole_crc.delete();
      foreach (fwd_list[p][i])
        if (fwd_list[p][i].complete)
          whole_crc[stored_crc(fwd_list[p][i].data)] = 1;
      foreach (tx_released_seq[p][k])
        if (!whole_crc.exists(tx_released_crc[p][k])) begin
          lost++;
          if (lost <= 4)
            fail($sformatf("port %0d seq %0d: released by an ACK and never delivered whole", p, tx_released_seq[p][k]));
        end
      if (lost > 4)
        fail($sformatf("port %0d: %0d more flits released by an ACK and never delivered whole", p, lost - 4));
      tx_released_seq[p].delete();
      tx_released_crc[p].delete();
    end
    for (int u = 0; u < UPLINKS; u++)
      for (int s = 0; s < SOURCES; s++)
        if (ra_count[u][s] != 0)
          fail($sformatf("uplink %0d source %0d: unfinished flit of %0d beats", u, s, ra_count[u][s]));
  endtask

  task automatic finish_test(int drain_limit);
    drain_test(drain_limit);
    print_latency_figures();
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  endtask

  // tests

  function automatic void own_uplink_routes(int p);
    tx_routes[p].delete();
    for (int k = 0; k < 8; k++)
      tx_routes[p].push_back(p + 8 * k);
  endfunction

  function automatic void print_latency_figures();
    if (fwd_latency_count > 0)
      $display("FIGURE fwd_latency_cycles %0d", fwd_latency_max);
    if (nak_latency_count > 0)
      $display("FIGURE nak_latency_cycles %0d", nak_latency_max);
    if (fwd_latency_count + nak_latency_count == 0)
      return;
    $display("latency samples: %0d forward, %0d NAK", fwd_latency_count, nak_latency_count);
    $display("flits not timed: %0d held by an earlier flit, %0d behind a flit not seen on the uplinks, %0d against another source, %0d without credit",
             fwd_excused[HELD_BY_EARLIER], fwd_excused[EARLIER_UNSEEN], fwd_excused[OTHER_SOURCE], fwd_excused[NO_CREDIT]);
  endfunction

  task automatic test_workload();
    int starts [PORTS];
    real slowest;
    foreach (starts[p])
      starts[p] = 128 * p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      err_corr_pct[p] = 40;
      lat_check[p] = 1;
      tx_enable[p] = 1;
    end
    run(200);
    for (int p = 0; p < PORTS; p++)
      rate_on[p] = 1;
    run(2800);
    slowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate_on[p] = 0;
      rate = rate_gbps(p);
      $display("port %0d: %0d flits delivered in the window, %.3f Gb/s", p, rate_done[p].size(), rate);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE port_rate_gbps %.3f", slowest);
    if (slowest < 126.0)
      fail($sformatf("slowest port delivered %.3f Gb/s, the PCS offered 126", slowest));
    stop_traffic();
    wait_idle(3000);
  endtask

  task automatic test_latency();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 64 * p + 5;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 1;
      pcs_valid_pct[p] = 85 + p;
      err_corr_pct[p] = 25;
      lat_check[p] = 1;
      nak_check[p] = 1;
      for (int k = 0; k < 4; k++)
        err_fail_count[p][seq_add(tx_next[p], 8 + 22 * k + p)] = 1;
      tx_budget[p] = 100;
      tx_enable[p] = 1;
    end
    wait_idle(4000);
    if (fwd_latency_count == 0 || nak_latency_count == 0)
      fail("no latency samples");
  endtask

  // first NAK of a number after a cycle
  function automatic longint nak_after(int p, int seq, longint after);
    foreach (nak_log_seq[p][i])
      if (nak_log_seq[p][i] == seq && nak_log_cycle[p][i] > after)
        return nak_log_cycle[p][i];
    return -1;
  endfunction

  function automatic string nak_history(int p);
    string text;
    text = "";
    foreach (nak_log_seq[p][i])
      text = {text, $sformatf("%0d@%0d ", nak_log_seq[p][i], nak_log_cycle[p][i])};
    return text;
  endfunction

  task automatic test_replay();
    int starts [PORTS];
    int base [PORTS];
    starts = '{1000, 100, 100, 200, 300, 400, 500, 600};
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      base[p] = int'(tx_next[p]);
      pcs_mode[p] = 1;
      pcs_valid_pct[p] = 90;
      err_corr_pct[p] = 20;
    end

    // wrap at 1023 with random failures, failed replays included
    err_fail_pct[0] = 7;
    tx_nak_delay[0] = 17;
    tx_budget[0] = 110;

    // fail 5, fail its replay, fail 10, with the replay before and after 10
    err_fail_count[1][base[1] + 5] = 2;
    err_fail_count[1][base[1] + 10] = 1;
    tx_budget[1] = 30;
    err_fail_count[2][base[2] + 5] = 2;
    err_fail_count[2][base[2] + 10] = 1;
    tx_nak_delay[2] = 120;
    tx_budget[2] = 30;

    // last flit of a burst fails while a NAK is outstanding
    tx_budget[3] = 0;
    tx_enable[3] = 1;
    config_access(3, op(1, 3, 8'h41, 100, 3));
    base[3] = int'(tx_next[3]);
    err_fail_count[3][base[3] + 5] = 1;
    err_fail_count[3][base[3] + 15] = 1;
    tx_nak_delay[3] = 250;
    tx_budget[3] = 16;

    // the full window: the replay comes after the transmitter has stopped
    err_fail_count[4][base[4] + 3] = 1;
    tx_nak_delay[4] = 1400;
    tx_budget[4] = 90;

    // a flit failing three times, random failures
    err_fail_count[5][base[5] + 7] = 3;
    err_fail_count[5][base[5] + 20] = 2;
    err_fail_pct[5] = 5;
    tx_nak_delay[5] = 30;
    tx_budget[5] = 60;

    tx_budget[6] = 30;
    err_corr_pct[7] = 50;
    for (int k = 0; k < 4; k++)
      err_fail_count[7][base[7] + 5 + 5 * k] = 1;
    tx_budget[7] = 40;

    for (int p = 0; p < PORTS; p++)
      tx_enable[p] = 1;

    // a duplicate and a flit beyond the window on port 6
    while (tx_sent_new[6] < 20 || tx_unacked[6] > 12)
      step();
    tx_spurious[6].push_back(tx_store[6][seq_add(10'(base[6]), 2)]);
    tx_spurious[6].push_back(build_data(seq_add(tx_next[6], 500), 6));

    // a copy of a flit stored behind the hole of port 4 is a duplicate too
    while (!rm_claimed[4][seq_add(10'(base[4]), 10)])
      step();
    tx_spurious[4].push_back(tx_store[4][seq_add(10'(base[4]), 10)]);

    wait_idle(6000);

    for (int p = 1; p <= 2; p++) begin
      longint failed_at;
      longint naked_at;
      failed_at = fail_sent_cycle[p][seq_add(10'(base[p]), 10)];
      naked_at = nak_after(p, int'(seq_add(10'(base[p]), 10)), failed_at);
      $display("port %0d NAKs: %s", p, nak_history(p));
      if (naked_at < 0 || naked_at - failed_at > 100)
        fail($sformatf("port %0d: flit %0d failed at cycle %0d and was not NAKed within 100 cycles",
                       p, seq_add(10'(base[p]), 10), failed_at));
      if (nak_after(p, int'(seq_add(10'(base[p]), 11)), 0) >= 0)
        fail($sformatf("port %0d: NAK of %0d, one above the failed flit", p, seq_add(10'(base[p]), 11)));
    end
    $display("port 3 NAKs: %s", nak_history(3));
    if (nak_after(3, int'(seq_add(10'(base[3]), 15)), 0) < 0)
      fail("port 3: the last flit of the burst was never NAKed by the retry timer");
    if (cnt_retries[3] == 0)
      fail("port 3: no retry NAK seen");

    // counters of the ports with known events
    for (int a = 8'h48; a <= 8'h4F; a++) begin
      tx_cfg[4].push_back(op(0, 4, a, 0, 4));
      tx_cfg[6].push_back(op(0, 6, a, 0, 6));
      tx_cfg[7].push_back(op(0, 7, a, 0, 7));
    end
    wait_responses(3000);
    if (cnt_duplicates[6] == 0 || cnt_out_of_window[6] == 0)
      fail("port 6: duplicate or out-of-window flit not seen by the model");
    if (cnt_duplicates[4] != 1)
      fail($sformatf("port 4: model counted %0d duplicates, expected the stored copy alone", cnt_duplicates[4]));
  endtask

  task automatic test_overtake();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 100 * p + 50;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 0;
      tx_nak_delay[p] = 150;
      tx_enable[p] = 1;
    end
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        tx_resend_idle[p] = 8 * round + p;
        tx_gap_done[p] = 0;
        err_fail_count[p][seq_add(tx_next[p], 2)] = 1;
        tx_budget[p] = 34;
        rm_stored_max[p] = 0;
      end
      wait_idle(3000);
      for (int p = 0; p < PORTS; p++) begin
        $display("round %0d port %0d: replay delayed %0d cycles, %0d flits stored behind the NAK",
                 round, p, tx_resend_idle[p], rm_stored_max[p]);
        if (rm_stored_max[p] < 8)
          fail($sformatf("port %0d: only %0d flits stored behind the NAK", p, rm_stored_max[p]));
      end
    end
  endtask

  task automatic test_contention();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 37 * p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      int u;
      u = p & ~1;
      tx_routes[p].delete();
      tx_routes[p].push_back(u);
      tx_routes[p].push_back(u + 8);
      pcs_mode[p] = 1;
      pcs_valid_pct[p] = 92;
      err_corr_pct[p] = 20;
      err_fail_pct[p] = 3;
      tx_nak_delay[p] = 5 * p;
      tx_enable[p] = 1;
    end
    for (int u = 0; u < UPLINKS; u++)
      xb_hold_jitter[u] = 3;
    run(3000);

    // A flit alone on a free uplink is ACKed 26 cycles after its last beat on
    // pcs_*, and a failed flit right behind it is NAKed 8 cycles after its
    // own, which is 26 cycles after the first flit's when the seven-in-eight
    // pattern spreads the failed flit over 18 cycles.  The ports run the
    // pattern in eight phases, so some port gives the two in one cycle.
    stop_traffic();
    wait_idle(4000);
    for (int u = 0; u < UPLINKS; u++)
      xb_hold_jitter[u] = 0;
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      err_corr_pct[p] = 0;
      err_fail_pct[p] = 0;
      err_fail_count[p][seq_add(tx_next[p], 1)] = 1;
      tx_budget[p] = 2;
    end
    wait_idle(2000);
    $display("cycles with an ACK and a NAK of one port: %0d", ack_nak_cycles);
    if (ack_nak_cycles == 0)
      fail("no ACK and NAK of one port in the same cycle");
  endtask

  task automatic test_recovery();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 90 * p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      err_corr_pct[p] = 10;
      lat_check[p] = 1;
      tx_enable[p] = 1;
      tx_budget[p] = -1;
    end

    // one replay, then 300 flits back to back
    err_fail_count[0][seq_add(tx_next[0], 4)] = 1;
    tx_budget[0] = 305;

    // contention burst of port 3 onto uplink 2, once port 0 has recovered
    while (rm_arrivals[0] < 40)
      step();
    $display("port 0: replay and 40 flits done at cycle %0d, forward latency so far at most %0d", cycle, fwd_latency_max);
    set_route(3, 2);
    tx_budget[3] = -1;
    run(100);
    own_uplink_routes(3);

    // the backlog has drained at the first arrival that finds at most one
    // earlier flit still on its way out, and flits must be timed after it
    for (int p = 2; p <= 3; p++) begin
      drain_watch[p] = 1;
      drain_from[p] = rm_arrivals[p];
      $display("contention burst over at cycle %0d: port %0d has %0d flits forwarded and not delivered",
               cycle, p, fwd_list[p].size() - fwd_done[p]);
    end
    for (int p = 1; p < PORTS; p++)
      tx_budget[p] = 60;
    wait_idle(8000);
    for (int p = 2; p <= 3; p++) begin
      if (drain_watch[p])
        fail($sformatf("port %0d: backlog of the contention burst never drained", p));
      else if (lat_samples[p] == drain_samples[p])
        fail($sformatf("port %0d: no latency sample after the backlog drained", p));
      else
        $display("port %0d: backlog drained %0d flits after the burst, %0d latency samples after it",
                 p, drain_flits[p], lat_samples[p] - drain_samples[p]);
    end
    half_rate_rounds();
  endtask

  // Every uplink returns its credits on even cycles only for 150 cycles and
  // then freely.  The half rate refuses the engine for single cycles, and
  // with every port in the same phase the first refusal of a round falls on
  // the last beat of a cut-through flit, which then leaves from its slot.
  // The port cuts through again when its numbers come round to that slot.
  task automatic half_rate_rounds();
    int phases [2];
    phases = '{2, 1};
    for (int round = 0; round < 2; round++) begin
      wait_idle(4000);
      for (int p = 0; p < PORTS; p++) begin
        own_uplink_routes(p);
        pcs_mode[p] = 0;
        pcs_phase[p] = 0;
        err_corr_pct[p] = 0;
        lat_check[p] = 0;
      end
      while (cycle % 8 != phases[round])
        step();
      for (int p = 0; p < PORTS; p++)
        tx_budget[p] = 72;
      for (int u = 0; u < UPLINKS; u++) begin
        xb_withhold[u] = 1;
        xb_half_rate[u] = 1;
      end
      run(32);
      withhold_all(0);
      run(150);
      for (int u = 0; u < UPLINKS; u++)
        xb_half_rate[u] = 0;
    end
    wait_idle(4000);
  endtask

  task automatic withhold_all(bit value);
    for (int u = 0; u < UPLINKS; u++)
      xb_withhold[u] = value;
  endtask

  // once a stall has stopped the ACKs, next_fwd of every port is its last ACK plus one
  task automatic wait_acks_quiet(int quiet);
    bit settled;
    settled = 0;
    while (!settled) begin
      step();
      settled = 1;
      for (int p = 0; p < PORTS; p++)
        if (cycle - ack_cycle[p] < quiet)
          settled = 0;
    end
  endtask

  // Every slot behind next_fwd gets a good flit of the same slot number from
  // beyond the window, routed to another uplink.  It is dropped at the ring
  // head and must leave the uplink set kept with the stored flit alone.
  task automatic send_slot_aliases();
    for (int p = 0; p < PORTS; p++) begin
      bit [9:0] oldest;
      oldest = seq_add(10'(ack_last[p]), 1);
      $display("port %0d: beyond-window flits for slots %0d to %0d behind next_fwd %0d",
               p, (oldest + 1) % 64, (oldest + 63) % 64, oldest);
      for (int k = 1; k < WINDOW; k++)
        tx_spurious[p].push_back(build_data(seq_add(oldest, 512 + k), (p + 1) % 8));
    end
    for (int p = 0; p < PORTS; p++)
      while (tx_spurious[p].size() > 0 || pcs_busy[p])
        step();
    run(20);
  endtask

  task automatic test_stall();
    int starts [PORTS];
    int failed;
    int index;
    longint stall_from;
    foreach (starts[p])
      starts[p] = 120 * p + 900;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 3 * p;
      err_corr_pct[p] = 15;
      tx_enable[p] = 1;
    end

    // mid-cut-through
    run(300);
    while (ra_count[0][0] != 8)
      step();
    withhold_all(1);
    $display("stall 1 from cycle %0d", cycle);
    stall_from = cycle;

    // A flit 20 to 48 above next_fwd fails twice.  The NAK after its failed
    // replay must name it as the oldest hole, with every number below claimed.
    wait_acks_quiet(40);
    for (int p = 0; p < PORTS; p++) begin
      bit [9:0] hole;
      hole = seq_add(10'(ack_last[p]), 21 + 4 * p);
      if (seq_diff(hole, tx_next[p]) >= WINDOW)
        fail($sformatf("port %0d: flit %0d already sent when the stall settled", p, hole));
      err_fail_count[p][hole] = 2;
    end
    run(1500 - int'(cycle - stall_from));

    // a stale failed copy while the window is full gets no NAK
    for (int p = 1; p < PORTS; p += 4) begin
      if (tx_unacked[p] != WINDOW)
        fail($sformatf("port %0d: transmitter holds %0d flits 1500 cycles into the stall", p, tx_unacked[p]));
      tx_spurious[p].push_back(with_failure(p, tx_store[p][seq_add(tx_oldest[p], 10 * p)]));
    end
    run(500);
    for (int p = 0; p < PORTS; p++)
      if (tx_unacked[p] != WINDOW)
        fail($sformatf("port %0d: transmitter holds %0d flits after the stall, expected a full window", p, tx_unacked[p]));
    for (int p = 1; p < PORTS; p += 4)
      if (cnt_window_full[p] != 1)
        fail($sformatf("port %0d: model saw %0d failed flits with the window full, expected 1", p, cnt_window_full[p]));
    send_slot_aliases();
    withhold_all(0);
    stop_traffic();
    wait_idle(6000);
    for (int p = 1; p < PORTS; p += 4)
      for (int a = 8'h4A; a <= 8'h4C; a++)
        tx_cfg[p].push_back(op(0, p, a, 0, p));
    wait_responses(2000);

    // mid-drain, with the next flit held in the ring
    failed = int'(seq_add(tx_next[0], 3));
    for (int p = 0; p < PORTS; p++) begin
      err_fail_count[p][seq_add(tx_next[p], 3)] = 1;
      tx_nak_delay[p] = 90 + 6 * p;
      tx_budget[p] = -1;
    end
    index = -1;
    while (index < 0) begin
      step();
      for (int i = fwd_epoch[0]; i < fwd_list[0].size(); i++)
        if (fwd_list[0][i].seq == failed && fwd_list[0][i].complete)
          index = i;
    end
    while (ra_count[0][0] != 6)
      step();
    withhold_all(1);
    $display("stall 2 from cycle %0d", cycle);
    run(2000);
    send_slot_aliases();
    withhold_all(0);
    stop_traffic();
    stall_burst_end();
  endtask

  // Each port sends a short burst and has its uplink stalled near the end of
  // it.  Every flit at the ring head while the engine is refused goes to its
  // slot, so once the stall is over the flits left in the port leave the wait
  // buffer back to back, one ACK every 16 cycles.
  task automatic stall_burst_end();
    int first [PORTS];
    int pairs;
    pairs = 0;
    for (int round = 0; round < 4; round++) begin
      wait_idle(2000);
      for (int p = 0; p < PORTS; p++) begin
        err_corr_pct[p] = 0;
        err_fail_pct[p] = 0;
        tx_budget[p] = 6;
      end
      for (int t = 0; t < 20 + 8 * PORTS; t++) begin
        for (int p = 0; p < PORTS; p++)
          if (t == 20 + 8 * p - 4 * round)
            xb_withhold[p] = 1;
        step();
      end
      run(200);
      for (int p = 0; p < PORTS; p++)
        first[p] = ack_log[p].size();
      withhold_all(0);
      wait_idle(2000);
      for (int p = 0; p < PORTS; p++) begin
        string gaps;
        gaps = "";
        for (int i = first[p] + 1; i < ack_log[p].size(); i++) begin
          gaps = {gaps, $sformatf(" %0d", ack_log[p][i] - ack_log[p][i - 1])};
          pairs++;
          if (ack_log[p][i] - ack_log[p][i - 1] != 16)
            fail($sformatf("port %0d: flits stored in a stall ACKed %0d cycles apart after its release",
                           p, ack_log[p][i] - ack_log[p][i - 1]));
        end
        $display("round %0d port %0d: %0d flits left at the release, ACK gaps%s",
                 round, p, ack_log[p].size() - first[p], gaps);
      end
    end
    if (pairs == 0)
      fail("no stall left two flits in a port");
  endtask

  task automatic check_credits_in_use();
    withhold_all(1);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      tx_budget[p] = 12;
      tx_enable[p] = 1;
    end
    run(400);
    for (int u = 0; u < UPLINKS; u++)
      if (xb_dut[u] != 0)
        fail($sformatf("uplink %0d: %0d of %0d credits unused with traffic waiting", u, xb_dut[u], xb_total[u]));

    // one credit to each empty counter, one beat back
    for (int u = 0; u < UPLINKS; u++) begin
      beat_log[u].delete();
      credit_pulse[u] = cycle + 2 + u;
    end
    beat_log_on = 1;
    run(20);
    beat_log_on = 0;
    for (int u = 0; u < UPLINKS; u++)
      if (beat_log[u].size() != 1 || beat_log[u][0].cycle != credit_pulse[u] + CREDIT_TO_BEAT)
        fail($sformatf("uplink %0d: credit at cycle %0d gave %0d beats, the first at cycle %0d, expected one at %0d",
                       u, credit_pulse[u], beat_log[u].size(), (beat_log[u].size() > 0) ? beat_log[u][0].cycle : -1,
                       credit_pulse[u] + CREDIT_TO_BEAT));
    withhold_all(0);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      step();
  endtask

  task automatic test_reset();
    int starts [PORTS];
    bit earlier [PORTS][1024];
    int again [PORTS];
    int again_total;
    bit [9:0] stale;
    starts = '{530, 530, 530, 530, 1013, 1013, 1013, 1013};
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 5 * p;
      err_corr_pct[p] = 20;
      tx_enable[p] = 1;
    end
    run(60);
    for (int u = 0; u < UPLINKS; u++)
      xb_hold[u] = 200;
    while (tx_next[0] != 10'd538 || tx_next[4] != 10'd1021)
      step();
    $display("reset with transmitters at %0d and %0d, %0d and %0d unacknowledged",
             seq_add(tx_next[0], -1), seq_add(tx_next[4], -1), tx_unacked[0], tx_unacked[4]);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 1024; n++)
        earlier[p][n] = 0;
      for (int i = fwd_epoch[p]; i < fwd_list[p].size(); i++)
        earlier[p][fwd_list[p][i].seq] = 1;
    end

    // ports 3 and 4 go quiet to place a sync flit at the edges of reset
    tx_enable[3] = 0;
    tx_enable[4] = 0;
    credit_junk = 1;
    assert_reset();
    run(14);
    while (pcs_busy[3] || pcs_busy[4])
      step();
    err_fail_sync[1] = 1;
    err_fail_count[6][seq_add(tx_next[6], 5)] = 1;
    force_sync_at[3] = cycle + 3;
    force_sync_at[4] = cycle + 2;
    pcs_mode[3] = 1;
    pcs_mode[4] = 1;
    pcs_valid_pct[3] = 100;
    pcs_valid_pct[4] = 100;
    release_reset();
    $display("rst_n high from cycle %0d, first live cycle %0d, quiet time to cycle %0d",
             reset_release_cycle, live_from, quiet_end);
    run(2);
    credit_junk = 0;
    tx_enable[3] = 1;
    tx_enable[4] = 1;
    run(200);
    for (int u = 0; u < UPLINKS; u++)
      xb_hold[u] = 2;

    // stale sync flits inside the quiet time, one with an older number
    wait_until(live_from + 400);
    stale = seq_add(tx_oldest[5], -3);
    tx_spurious[5].push_back(build_sync(stale));
    force_sync_at[7] = live_from + 600;

    // the first flit after the sync flit fails on port 2
    wait_until(live_from + 900);
    err_fail_count[2][(tx_unacked[2] > 0) ? tx_oldest[2] : tx_next[2]] = 1;

    wait_synchronized(3 * RESET_RETRY);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: first sync request %0d cycles after reset, synchronized at cycle %0d after %0d requests, %0d flits dropped in the quiet time",
               p, sync_offset[p], rm_synced_at[p], cnt_sync_req[p], cnt_quiet[p]);
      if (sync_offset[p] < 0)
        fail($sformatf("port %0d: no sync request after reset", p));
      if (cnt_quiet[p] < 20)
        fail($sformatf("port %0d: only %0d flits sent in the quiet time", p, cnt_quiet[p]));
      if (rm_sync_first[p] < quiet_end)
        fail($sformatf("port %0d: synchronized by a flit sent in the quiet time", p));
    end
    if (cnt_sync_req[1] < 2)
      fail("port 1: failed sync flit did not lead to a second sync request");
    run(300);
    for (int p = 0; p < PORTS; p++)
      err_corr_pct[p] = 0;
    stop_traffic();
    wait_idle(4000);

    // counters after the quiet time, read by the next port
    for (int p = 0; p < PORTS; p++)
      for (int a = 8'h48; a <= 8'h4F; a++)
        tx_cfg[(p + 1) % 8].push_back(op(0, p, a, 0, p));
    wait_responses(4000);
    wait_idle(2000);

    again_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      again[p] = 0;
      for (int i = fwd_epoch[p]; i < fwd_list[p].size(); i++)
        if (earlier[p][fwd_list[p][i].seq] && !fwd_list[p][i].is_config)
          again[p]++;
      again_total += again[p];
    end
    $display("flits forwarded before the reset and again after it: %0d (port 0 %0d, port 4 %0d)",
             again_total, again[0], again[4]);
    if (again_total == 0)
      fail("no flit forwarded again after the reset");
    check_credits_in_use();
  endtask

  // Responses held by an uplink without credit leave in consecutive cycles
  // once its credits return, because its allocator grants every cycle.
  task automatic response_burst(int u);
    int count_before;
    // one flit of port u takes all the credits of uplink u
    wait_idle(1000);
    if (xb_dut[u] != xb_total[u] || xb_total[u] != 16)
      fail($sformatf("uplink %0d: %0d credits before the burst, expected 16", u, xb_dut[u]));
    xb_withhold[u] = 1;
    tx_budget[u] = 1;
    while (xb_dut[u] != 0 || fwd_done[u] != fwd_list[u].size())
      step();
    count_before = response_cycles[u].size();
    for (int p = 0; p < 3; p++)
      tx_cfg[p].push_back(op(0, p, 8'h41, 0, u));
    run(200);
    if (response_cycles[u].size() != count_before)
      fail($sformatf("uplink %0d: response sent without credit", u));
    xb_withhold[u] = 0;
    wait_responses(1000);
    if (response_cycles[u].size() != count_before + 3)
      fail($sformatf("uplink %0d: %0d responses, expected 3", u, response_cycles[u].size() - count_before));
    else if (response_cycles[u][count_before + 2] - response_cycles[u][count_before] != 2)
      fail($sformatf("uplink %0d: three waiting responses left at cycles %0d, %0d and %0d", u,
                     response_cycles[u][count_before], response_cycles[u][count_before + 1], response_cycles[u][count_before + 2]));
    wait_idle(2000);
  endtask

  // A route write from port 1 and a data flit of port 2 looking up the same
  // entry, with their last beats a set number of cycles apart; both ports
  // start idle, so the offset fixes the cycle of the lookup against the write.
  task automatic timed_route_write(int entry, int offset, output bit got_new, output longint lead);
    bit [7:0] old_set;
    bit [7:0] new_set;
    int last;
    cfg_op_t write;
    cfg_result_t answer;
    longint access;
    old_set = route_cur[2][entry];
    new_set = (old_set == 8'h0D) ? 8'hF0 : 8'h0D;
    set_route(2, entry);
    write = op(1, 2, entry, {24'd0, new_set}, 1);
    tx_cfg[1].push_back(write);
    tx_budget[2] = 1;
    pcs_mode[1] = 2;
    pcs_mode[2] = 2;
    pcs_start[1] = cycle + 10;
    pcs_start[2] = cycle + 10 + offset;
    wait_responses(1000);
    wait_idle(1000);
    pcs_mode[1] = 0;
    pcs_mode[2] = 0;
    last = fwd_list[2].size() - 1;
    got_new = fwd_list[2][last].delivered == new_set;
    if (fwd_list[2][last].route != entry || (!got_new && fwd_list[2][last].delivered != old_set))
      fail($sformatf("route %0d offset %0d: flit delivered on %08b, old set %08b, new %08b",
                     entry, offset, fwd_list[2][last].delivered, old_set, new_set));

    // the write's access is exact with the configuration unit otherwise idle
    answer = result_of(write);
    access = answer.last_cycle + ACCESS_AFTER_LAST_BEAT;
    if (answer.cycle != access + RESPONSE_AFTER_ACCESS)
      fail($sformatf("route %0d offset %0d: write answered %0d cycles after its last beat, expected %0d",
                     entry, offset, answer.cycle - answer.last_cycle, ACCESS_AFTER_LAST_BEAT + RESPONSE_AFTER_ACCESS));
    lead = fwd_list[2][last].last_cycle + LOOKUP_CYCLE - access;
    if (got_new != (lead > 0))
      fail($sformatf("route %0d: lookup %0d cycles after the write's access got the %s set",
                     entry, lead, got_new ? "new" : "old"));
  endtask

  function automatic cfg_result_t result_of(cfg_op_t o);
    for (int i = cfg_results.size() - 1; i >= 0; i--)
      if (cfg_results[i].op.tag == o.tag)
        return cfg_results[i];
    fail($sformatf("no response with tag %08h", o.tag));
    return cfg_results[cfg_results.size() - 1];
  endfunction

  // The first offset at which the lookup sees the write is found on one
  // entry; every entry must switch at that same offset.
  task automatic route_write_edge();
    int edge_offset;
    int entries [4];
    bit got_new;
    longint lead;
    bit seen_same;
    bit seen_next;
    entries = '{0, 23, 56, 63};
    edge_offset = -1;
    seen_same = 0;
    seen_next = 0;

    // Every set in use leaves out uplink 1, which carries the responses, and
    // the last response from port 1 keeps the unit's offer there.
    config_access(1, op(1, 2, 40, 8'hF0, 1));
    foreach (entries[i])
      config_access(1, op(1, 2, entries[i], 8'hF0, 1));
    for (int d = 0; d < 24 && edge_offset < 0; d++) begin
      timed_route_write(40, d, got_new, lead);
      seen_same |= lead == 0;
      seen_next |= lead == 1;
      if (got_new)
        edge_offset = d;
    end
    $display("route write seen by lookups from offset %0d", edge_offset);
    if (edge_offset < 1) begin
      fail($sformatf("route write seen from offset %0d, which leaves no lookup in its cycle", edge_offset));
      return;
    end
    foreach (entries[i]) begin
      timed_route_write(entries[i], edge_offset - 1, got_new, lead);
      seen_same |= lead == 0;
      if (got_new)
        fail($sformatf("route %0d: lookup in the cycle of its write got the new set", entries[i]));
      timed_route_write(entries[i], edge_offset, got_new, lead);
      seen_next |= lead == 1;
      if (!got_new)
        fail($sformatf("route %0d: lookup after its write got the old set", entries[i]));
    end
    if (!seen_same || !seen_next)
      fail($sformatf("route writes: no lookup %s", !seen_same ? "in the cycle of the write's access" : "in the cycle after it"));
  endtask

  // Three reads of one port wait behind an uplink without credit. Once credit
  // returns, the second is answered 10 cycles after the first, since it waited
  // at the landing head for that response, and the third 16 cycles after the
  // second, since it waited for the second flit's beats to leave.
  task automatic requests_of_one_port(int q, int u);
    int first;
    wait_idle(1000);
    xb_withhold[u] = 1;
    tx_budget[u] = 1;
    while (xb_dut[u] != 0 || fwd_done[u] != fwd_list[u].size())
      step();
    first = cfg_results.size();
    tx_cfg[q].push_back(op(0, q, 8'h48, 0, u));
    tx_cfg[q].push_back(op(0, q, 8'h40, 0, u));
    tx_cfg[q].push_back(op(0, q, 8'h48, 0, u));
    run(200);
    if (cfg_results.size() != first)
      fail($sformatf("uplink %0d: response sent without credit", u));
    xb_withhold[u] = 0;
    wait_responses(1000);
    for (int i = first + 1; i < first + 3 && i < cfg_results.size(); i++) begin
      cfg_result_t r;
      r = cfg_results[i];
      $display("port %0d: request %0d answered %0d cycles after the one ahead, %0d after its last beat",
               q, i - first, r.cycle - cfg_results[i - 1].cycle, r.cycle - r.last_cycle);
      if (r.port != q || cfg_results[i - 1].port != q)
        fail("requests of one port: a response of another port between them");
      else if (r.last_cycle + ACCESS_AFTER_LAST_BEAT >= r.access_from)
        fail($sformatf("port %0d: request %0d did not wait for the one ahead of it", q, i - first));
      else if (r.cycle != r.access_from + RESPONSE_AFTER_ACCESS)
        fail($sformatf("port %0d: request %0d answered at cycle %0d, expected %0d",
                       q, i - first, r.cycle, r.access_from + RESPONSE_AFTER_ACCESS));
    end
    wait_idle(2000);
  endtask

  // A write to FORWARDED of port 2 from port 1, and one data flit of port 2,
  // with their last beats a set number of cycles apart and both ports idle
  // before, so that the offset fixes the flit's count against the write's
  // edge. A read after each write must find the count whole.
  task automatic write_against_increment(int writer, int target);
    int hits;
    wait_idle(2000);
    config_access(writer, op(0, writer, 8'h41, 0, writer));
    pcs_mode[writer] = 2;
    pcs_mode[target] = 2;
    hits = 0;
    for (int d = -16; d <= 0; d++) begin
      cfg_op_t write;
      cfg_result_t answer;
      longint access;
      write = op(1, target, 8'h48, d[0] ? 32'hFFFF_FFFF : 32'h0, writer);
      tx_cfg[writer].push_back(write);
      tx_budget[target] = 1;
      pcs_start[writer] = cycle + 20;
      pcs_start[target] = cycle + 20 + d;
      wait_responses(1000);
      wait_idle(1000);
      answer = result_of(write);
      access = answer.last_cycle + ACCESS_AFTER_LAST_BEAT;
      if (answer.cycle != access + RESPONSE_AFTER_ACCESS)
        fail($sformatf("port %0d: write answered %0d cycles after its last beat, expected %0d",
                       writer, answer.cycle - answer.last_cycle, ACCESS_AFTER_LAST_BEAT + RESPONSE_AFTER_ACCESS));
      if (acks_by(target, access + 1) != acks_by(target, access))
        hits++;
      config_access(writer, op(0, target, 8'h48, 0, writer));
    end
    pcs_mode[writer] = 0;
    pcs_mode[target] = 0;
    $display("port %0d: %0d writes to FORWARDED of port %0d made at the edge of a count", writer, hits, target);
    if (hits == 0)
      fail("no write to FORWARDED met a count of its own");
  endtask

  // Ports 0 to 6 fill uplink 7 while port 7 reads with its responses on
  // uplink 7. The response is the allocator's ninth requester, so from its
  // request to its grant the uplink serves only ports above the last one
  // granted, each once.
  task automatic response_against_data();
    int waited;
    wait_idle(2000);
    config_access(7, op(0, 7, 8'h41, 0, 7));
    for (int p = 0; p < 7; p++) begin
      set_route(p, 7);
      tx_budget[p] = 12;
    end
    beat_log[7].delete();
    beat_log_on = 1;
    run(150);
    waited = 0;
    for (int k = 0; k < 10; k++) begin
      cfg_op_t read;
      cfg_result_t answer;
      longint asked;
      int last_port;
      int between;
      read = op(0, 7, 8'h41, 0, 7);
      config_access_started(7, read);
      answer = result_of(read);

      // the response asks the allocator 3 cycles after its access, and beats
      // reach the pins 2 cycles after their grants
      asked = answer.last_cycle + ACCESS_AFTER_LAST_BEAT + 3;
      last_port = -1;
      between = 0;
      foreach (beat_log[7][i]) begin
        if (beat_log[7][i].cycle >= answer.cycle || beat_log[7][i].source == 8)
          continue;
        if (beat_log[7][i].cycle <= asked + 1) begin
          last_port = beat_log[7][i].source;
        end else begin
          if (beat_log[7][i].source <= last_port)
            fail($sformatf("uplink 7: port %0d served again before the response asked at cycle %0d", beat_log[7][i].source, asked));
          last_port = beat_log[7][i].source;
          between++;
        end
      end
      if (between > waited)
        waited = between;
      run(k);
    end
    beat_log_on = 0;
    for (int p = 0; p < 7; p++)
      own_uplink_routes(p);
    wait_idle(4000);
    $display("uplink 7: a response waited for at most %0d beats of ports", waited);
    if (waited == 0)
      fail("uplink 7: no response met a port's beat");
  endtask

  task automatic config_access_started(int p, cfg_op_t o);
    int count;
    count = cfg_results.size();
    tx_cfg[p].push_back(o);
    while (cfg_results.size() == count)
      step();
  endtask

  // NAKs counted from a preloaded count when make bench-naks deposits one,
  // so that the read crosses bit 27
  task automatic naks_burst();
    bit [31:0] preload;
    bit preloaded;
    wait_idle(2000);
    preloaded = $value$plusargs("naks_preload=%h", preload);
    if (preloaded) begin
      -> naks_preload_point;
      for (int p = 0; p < PORTS; p++) begin
        naks_base[p] = preload;
        cnt_naks[p] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      for (int k = 0; k < 4; k++)
        err_fail_count[p][seq_add(tx_next[p], 2 + k)] = 1;
      tx_budget[p] = 10;
    end
    wait_idle(3000);
    for (int p = 0; p < PORTS; p++)
      tx_cfg[p].push_back(op(0, p, 8'h4C, 0, p));
    wait_responses(2000);
    for (int p = 0; p < PORTS && preloaded; p++) begin
      bit [31:0] reached;
      reached = naks_base[p] + 32'(cnt_naks[p]);
      $display("port %0d: NAKS preloaded to %08h, read back at %08h", p, preload, reached);
      if (reached[27] == preload[27])
        fail($sformatf("port %0d: the NAK burst left bit 27 of NAKS unchanged", p));
    end
  endtask

  task automatic test_config();
    int starts [PORTS];
    int target;
    int entry;
    bit [7:0] old_set;
    bit [7:0] new_set;
    bit switched;
    foreach (starts[p])
      starts[p] = 200 + p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 0;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end

    // eight requests in one cycle
    for (int p = 0; p < PORTS; p++)
      tx_cfg[p].push_back(op(0, (p + 1) % 8, 8'h40, 0, p));
    wait_responses(3000);
    response_burst(7);
    requests_of_one_port(3, 6);
    write_against_increment(1, 2);
    response_against_data();

    // every route entry of every port written and read back twice, the second
    // time inverted, so that every bit is read as 0 and as 1
    for (int p = 0; p < PORTS; p++) begin
      bit [7:0] sets [64];
      pcs_phase[p] = p;
      for (int i = 0; i < 64; i++) begin
        sets[i] = (i == 63) ? 8'hFF : 8'(rnd_range(1, 254));
        tx_cfg[p].push_back(op(1, p, i, {24'(rnd()), sets[i]}, rnd_range(0, 7)));
      end
      for (int i = 0; i < 64; i++)
        tx_cfg[p].push_back(op(0, p, i, 0, rnd_range(0, 7)));
      for (int i = 0; i < 64; i++)
        tx_cfg[p].push_back(op(1, p, i, {24'(rnd()), ~sets[i]}, rnd_range(0, 7)));
      for (int i = 0; i < 64; i++)
        tx_cfg[p].push_back(op(0, p, i, 0, rnd_range(0, 7)));
    end
    wait_responses(20000);

    // retry timeout, read-only and unmapped registers
    for (int p = 0; p < PORTS; p++) begin
      int t;
      t = (p + 3) % 8;
      tx_cfg[p].push_back(op(1, t, 8'h41, 10, p));
      tx_cfg[p].push_back(op(0, t, 8'h41, 0, p));
      tx_cfg[p].push_back(op(1, t, 8'h41, 63, p));
      tx_cfg[p].push_back(op(0, t, 8'h41, 0, p));
      tx_cfg[p].push_back(op(1, t, 8'h41, 32'h0001_0020, p));
      tx_cfg[p].push_back(op(0, t, 8'h41, 0, p));
      tx_cfg[p].push_back(op(1, t, 8'h41, 64, p));
      tx_cfg[p].push_back(op(0, t, 8'h41, 0, p));
      tx_cfg[p].push_back(op(1, t, 8'h41, 16'hFFFF, p));
      tx_cfg[p].push_back(op(0, t, 8'h41, 0, p));
      tx_cfg[p].push_back(op(1, t, 8'h41, 1024, p));
      tx_cfg[p].push_back(op(1, t, 8'h40, 32'hFFFFFFFF, p));
      tx_cfg[p].push_back(op(1, t, 8'h48, 32'h12345678, p));
      tx_cfg[p].push_back(op(1, t, 8'h42, 32'h0000FFFF, p));
      tx_cfg[p].push_back(op(0, t, 8'h42, 0, p));
      tx_cfg[p].push_back(op(0, t, 8'h47, 0, p));
      tx_cfg[p].push_back(op(0, t, 8'h50, 0, p));
      tx_cfg[p].push_back(op(0, t, 8'h7F, 0, p));
    end
    wait_responses(8000);
    wait_idle(2000);

    // route write against lookups of the same entry
    target = 2;
    entry = 9;
    old_set = route_cur[target][entry];
    new_set = old_set ^ 8'h21;
    if (new_set == 0)
      new_set = 8'h20;
    set_route(target, entry);
    tx_budget[target] = 40;
    run(300);
    tx_cfg[3].push_back(op(1, target, entry, {24'd0, new_set}, 3));
    wait_responses(3000);
    wait_idle(3000);
    switched = 0;
    for (int i = fwd_epoch[target]; i < fwd_list[target].size(); i++) begin
      bit [7:0] used;
      if (fwd_list[target][i].route != entry || fwd_list[target][i].is_config)
        continue;
      used = fwd_list[target][i].delivered;
      if (used == new_set)
        switched = 1;
      else if (used != old_set || switched)
        fail($sformatf("port %0d seq %0d: route %0d delivered on %08b, old %08b, new %08b, after switch %0d",
                       target, fwd_list[target][i].seq, entry, used, old_set, new_set, switched));
    end
    if (!switched)
      fail("route-table write never reached the lookups");
    route_write_edge();

    // counters after traffic with corrections and failures
    for (int p = 0; p < PORTS; p++) begin
      tx_routes[p].delete();
      for (int i = 0; i < 8; i++)
        tx_routes[p].push_back(i);
      err_corr_pct[p] = 30;
      err_fail_pct[p] = 4;
      tx_budget[p] = 40;
      pcs_mode[p] = 1;
    end

    // STATUS and FORWARDED of the port itself and of the next one, read
    // between its data flits
    for (int k = 0; k < 8; k++) begin
      run(70);
      for (int p = 0; p < PORTS; p++)
        tx_cfg[p].push_back(op(0, k[0] ? (p + 1) % 8 : p, k[1] ? 8'h48 : 8'h40, 0, rnd_range(0, 7)));
    end
    wait_idle(6000);
    for (int p = 0; p < PORTS; p++) begin
      err_fail_pct[p] = 0;
      err_corr_pct[p] = 0;
      for (int a = 8'h40; a <= 8'h4F; a++)
        if (a == 8'h40 || a == 8'h41 || a >= 8'h48)
          tx_cfg[p].push_back(op(0, (p + 1) % 8, a, 0, rnd_range(0, 7)));
      tx_cfg[p].push_back(op(0, p, 8'h40, 0, p));
      tx_cfg[p].push_back(op(0, p, 8'h48, 0, p));
    end
    wait_responses(6000);
    naks_burst();
  endtask

  task automatic test_starve();
    int starts [PORTS];
    real slowest;
    foreach (starts[p])
      starts[p] = 300 + 50 * p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
      set_route(p, 0);
    end

    // route index 0 away from uplink 0 on every port but port 0
    for (int p = 1; p < PORTS; p++)
      tx_cfg[p].push_back(op(1, p, 0, 32'(1 << p), p));
    wait_responses(2000);

    // port 0 data use up the credits of uplink 0 before the reads go out
    xb_withhold[0] = 1;
    for (int p = 0; p < PORTS; p++) begin
      err_corr_pct[p] = 20;
      tx_budget[p] = -1;
    end
    while (xb_dut[0] != 0)
      step();
    // ports 5 to 7 name their own uplinks, and their responses must pass the
    // starved ones
    for (int p = 0; p < PORTS; p++)
      tx_cfg[p].push_back(op(0, p, 8'h41, 0, (p < 5) ? 0 : p));
    run(300);
    for (int p = 1; p < PORTS; p++)
      rate_on[p] = 1;
    run(9700);
    slowest = 1.0e9;
    for (int p = 1; p < PORTS; p++) begin
      real rate;
      rate_on[p] = 0;
      rate = rate_gbps(p);
      if (p >= 5 && rate < slowest)
        slowest = rate;
    end
    $display("ports 5 to 7 with uplink 0 starved: slowest %.3f Gb/s; port 0 holds %0d flits", slowest, tx_unacked[0]);
    if (slowest < 126.0)
      fail($sformatf("a port whose data and response avoid the starved uplink fell to %.3f Gb/s", slowest));

    // the ACKs of ports 1 to 4 wait behind their requests, so each transmitter
    // stops with a full window
    for (int p = 1; p < 5; p++) begin
      $display("port %0d: %0d flits unacknowledged behind its request", p, tx_unacked[p]);
      if (tx_unacked[p] != WINDOW)
        fail($sformatf("port %0d: %0d flits unacknowledged behind a request whose response waits, expected %0d",
                       p, tx_unacked[p], WINDOW));
    end
    for (int p = 0; p < PORTS; p++)
      if (cfg_expect[p].size() + tx_cfg[p].size() != ((p < 5) ? 1 : 0))
        fail($sformatf("port %0d: %0d configuration requests outstanding, expected %0d",
                       p, cfg_expect[p].size() + tx_cfg[p].size(), (p < 5) ? 1 : 0));
    xb_withhold[0] = 0;
    stop_traffic();
    wait_idle(8000);
  endtask

  // Port 0 sends one read of its own RETRY_TIMEOUT, answered on uplink 6,
  // which has had no credit since the reset.  The cluster is reset for two
  // cycles REQUEST_RESET_AFTER cycles after the request's last beat on pcs_*,
  // while the response still waits, and the central crossbar returns uplink
  // 6's full credit with that reset.  Unless an ACK has released it, the
  // transmitter resends the request after the sync handshake.
  task automatic test_request_reset();
    int starts [PORTS];
    cfg_op_t request;
    int index;
    int answers;
    longint last_beat;
    longint acked;
    foreach (starts[p])
      starts[p] = 400 + 3 * p;
    xb_total[6] = 0;
    startup(starts);
    pcs_mode[0] = 0;
    pcs_phase[0] = 0;
    tx_nak_delay[0] = 2;
    tx_budget[0] = 0;
    tx_enable[0] = 1;
    request = op(0, 0, 8'h41, 0, 6);
    tx_cfg[0].push_back(request);
    index = -1;
    while (index < 0) begin
      step();
      for (int i = fwd_epoch[0]; i < fwd_list[0].size(); i++)
        if (fwd_list[0][i].is_config)
          index = i;
    end
    last_beat = fwd_list[0][index].last_cycle;
    while (cycle < last_beat + REQUEST_RESET_AFTER)
      step();
    acked = -1;
    foreach (ack_pins_seq[0][i])
      if (ack_pins_seq[0][i] == fwd_list[0][index].seq)
        acked = ack_pins[0][i];
    $display("port 0 request seq %0d: last beat at cycle %0d, ACK at cycle %0d, reset at cycle %0d",
             fwd_list[0][index].seq, last_beat, acked, cycle);

    xb_total[6] = 16;
    assert_reset();
    run(1);
    release_reset();
    wait_synchronized(3 * RESET_RETRY);
    answers = 0;
    for (int t = 0; t < 3000 && answers == 0; t++) begin
      step();
      foreach (cfg_results[i])
        if (cfg_results[i].op.tag == request.tag)
          answers++;
    end
    $display("port 0 request tag %08h: %0d responses after the reset", request.tag, answers);
    if (answers == 0)
      fail($sformatf("port 0: request seq %0d, %s, never answered after the reset", fwd_list[0][index].seq,
                     (acked >= 0) ? $sformatf("ACKed at cycle %0d", acked) : "not ACKed before the reset"));
    wait_idle(4000);
  endtask

  task automatic test_multicast();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 500 + 11 * p;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      pcs_mode[p] = 1;
      pcs_valid_pct[p] = 90;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
      tx_cfg[p].push_back(op(1, p, 0, 8'hFF, p));
      for (int i = 1; i < 8; i++)
        tx_cfg[p].push_back(op(1, p, i, 8'(rnd_range(1, 255)), p));
    end
    wait_responses(4000);
    for (int p = 0; p < PORTS; p++) begin
      tx_routes[p].delete();
      for (int i = 0; i < 16; i++)
        tx_routes[p].push_back(i);
      err_corr_pct[p] = 20;
      err_fail_pct[p] = 2;
      tx_nak_delay[p] = 10;
      tx_budget[p] = -1;
    end
    for (int u = 0; u < UPLINKS; u++) begin
      xb_hold[u] = 1 + u;
      xb_hold_jitter[u] = 4;
    end
    run(2000);
  endtask

  // A second gap opens and closes while the hole walk of the first skip is
  // still running. The 44 holes of that walk outlast the two flits.
  task automatic test_walk();
    int starts [PORTS];
    bit [9:0] base [PORTS];
    int in_walk;
    foreach (starts[p])
      starts[p] = 120 * p + 9;
    startup(starts);
    in_walk = fail_naks_in_walk;
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_nak_delay[p] = 400;
      base[p] = tx_next[p];
      for (int k = 0; k < 45; k++)
        err_fail_count[p][seq_add(base[p], k)] = 1;
      err_fail_count[p][seq_add(base[p], 46)] = 1;
      tx_budget[p] = 56;
      tx_enable[p] = 1;
    end
    wait_idle(6000);

    // the last hole of the first walk is NAKed after the second gap closed
    for (int p = 0; p < PORTS; p++) begin
      longint closed;
      longint walked;
      closed = -1;
      foreach (fwd_list[p][i])
        if (closed < 0 && fwd_list[p][i].seq == seq_add(base[p], 47))
          closed = fwd_list[p][i].last_cycle;
      walked = nak_after(p, int'(seq_add(base[p], 44)), 0);
      $display("port %0d: second gap closed at cycle %0d, last hole of the first walk NAKed at %0d",
               p, closed, walked);
      if (closed < 0 || walked <= closed + NAK_BOUND)
        fail($sformatf("port %0d: the first walk had ended before the second skip", p));
    end
    $display("NAKs of failed flits given on time while a hole walk ran: %0d", fail_naks_in_walk - in_walk);
    if (fail_naks_in_walk == in_walk)
      fail("no failed flit was NAKed while a hole walk ran");
  endtask

  // Flits base + 20 and 21 fail, and the failed 21 is taken as the awaited
  // replay, so 20 is NAKed twice and the idle transmitter sends two copies of
  // it and then 21.  The uplink limit spills the first copy into its slot at
  // beat 2 + p (8 + p in the third round), and the gap before each copy moves
  // the second from before to after the first's reads from the slot.  A gap
  // above 15 cycles would delay the first copy past the second NAK, which the
  // transmitter then ignores.
  task automatic respill_round(int round);
    bit [9:0] base [PORTS];
    int spill [PORTS];
    longint decided [PORTS];
    longint copy_seen [PORTS];
    int overlaps;
    bit all;

    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      err_fail_count[p][seq_add(base[p], 20)] = 1;
      err_fail_count[p][seq_add(base[p], 21)] = 1;
      tx_resend_idle[p] = 2 * p + round % 2;
      spill[p] = (round < 2) ? 2 + p : 8 + p;
      xb_limit[p] = xb_beats[p] + 16 * 20 + spill[p] - EGRESS_HELD;
      decided[p] = -1;
      copy_seen[p] = -1;
      tx_budget[p] = 28;
    end

    all = 0;
    for (int t = 0; t < 3000 && !all; t++) begin
      step();
      all = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (decided[p] < 0 && fwd_list[p].size() > fwd_epoch[p]
            && fwd_list[p][fwd_list[p].size() - 1].seq == seq_add(base[p], 20))
          decided[p] = cycle;
        if (decided[p] >= 0 && cycle == decided[p] + 20)
          xb_limit[p] = -1;
        if (copy_seen[p] < 0 && cnt_duplicates[p] > round)
          copy_seen[p] = cycle;
        if (copy_seen[p] < 0 || xb_limit[p] >= 0)
          all = 0;
      end
    end
    wait_idle(3000);

    overlaps = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint left;
      left = -1;
      for (int i = fwd_epoch[p]; i < fwd_list[p].size(); i++)
        if (fwd_list[p][i].seq == seq_add(base[p], 20))
          left = fwd_list[p][i].done_up;
      $display("round %0d port %0d: copies of %0d decided at cycles %0d and %0d, the first spilled at beat %0d and delivered at %0d",
               round, p, seq_add(base[p], 20), decided[p], copy_seen[p], spill[p], left);
      if (cnt_duplicates[p] != round + 1)
        fail($sformatf("port %0d: %0d duplicates seen by the model, expected %0d", p, cnt_duplicates[p], round + 1));
      if (copy_seen[p] >= 0 && copy_seen[p] < left)
        overlaps++;
    end
    if (overlaps == 0)
      fail($sformatf("round %0d: no second copy arrived before the first had left its port", round));
  endtask

  task automatic test_respill();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 0;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_nak_delay[p] = 200;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int round = 0; round < 3; round++)
      respill_round(round);

    // duplicate counters against the model
    for (int p = 0; p < PORTS; p++)
      tx_cfg[p].push_back(op(0, p, 8'h4D, 0, p));
    wait_responses(2000);
  endtask

  // Flit base + 2 fails, and the engine drains the flits stored behind it one
  // macro behind the ring's writes.  A pause of the transmitter before flit
  // base + 24 lets the engine take the next macro a cycle before the writer,
  // which then waits 15 cycles (the worst overtake).  The uplink limit stops
  // the engine at the first beat of each of its next flits, one for each
  // hold.  Every release but the last resumes it one cycle before the writer
  // reaches its macro, and the last is swept from 8 cycles before to 7 after.
  // The resumed engine must leave the macro to the writer for the rest of its
  // flit, so every beat of it that is not read before the writer arrives
  // follows the writer's flit.
  task automatic resume_round(int holds, int round);
    bit [9:0] base [PORTS];
    longint anchor [PORTS];
    int stage [PORTS];
    longint released [PORTS][2];
    bit all;

    while (cycle % 8 != 0)
      step();
    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      err_fail_count[p][seq_add(base[p], 2)] = 1;
      tx_gap[p][seq_add(base[p], 24)] = 14;
      xb_limit[p] = xb_beats[p] + 16 * 17 - EGRESS_HELD;
      anchor[p] = -1;
      stage[p] = 1;
      rm_stored_max[p] = 0;
      tx_budget[p] = 40;
    end

    // The writer reaches the macro of the first hold with flit base + 25, 23
    // cycles after the model's decision of flit base + 24, and the macro of
    // the second with base + 30, 91 cycles later.  A release reaches the
    // engine 6 cycles after it is given.
    all = 0;
    for (int t = 0; t < 2000 && !all; t++) begin
      step();
      all = 1;
      for (int p = 0; p < PORTS; p++) begin
        longint arrival;
        longint due;
        if (anchor[p] < 0 && fwd_list[p].size() > fwd_epoch[p]
            && fwd_list[p][fwd_list[p].size() - 1].seq == seq_add(base[p], 24))
          anchor[p] = cycle;
        arrival = anchor[p] + 23 + 91 * (stage[p] - 1);
        due = arrival - 6 - 1;
        if (stage[p] == holds)
          due += p + 8 * round - 7;
        if (anchor[p] >= 0 && xb_limit[p] >= 0 && cycle == due) begin
          xb_limit[p] = (stage[p] == holds) ? -1 : xb_limit[p] + 16;
          released[p][stage[p] - 1] = cycle;
          stage[p]++;
        end
        if (xb_limit[p] >= 0)
          all = 0;
      end
    end
    if (!all)
      fail("resume: a port never reached the flit after the pause");
    wait_idle(3000);
    for (int p = 0; p < PORTS; p++)
      if (rm_stored_max[p] < 8)
        fail($sformatf("port %0d: only %0d flits stored behind the NAK", p, rm_stored_max[p]));

    // The writer begins its flit 6 cycles after the flit's last beat, and the
    // engine resumes 6 cycles after its release, so an engine released k
    // cycles before that beat reads at most k beats before the writer takes
    // the macro.
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 1; h <= holds; h++) begin
        int stopped;
        int written;
        longint after;
        longint ahead;
        stopped = forwarded_index(p, seq_add(base[p], 16 + h), fwd_epoch[p]);
        written = forwarded_index(p, seq_add(base[p], 20 + 5 * h), fwd_epoch[p]);
        after = fwd_list[p][written].last_cycle;
        ahead = after - released[p][h - 1];
        if (ahead <= 0 && fwd_list[p][stopped].first_up < after + AFTER_WRITES)
          fail($sformatf("port %0d: flit %0d, resumed behind the writer, on the uplink %0d cycles after the last beat of flit %0d in its macro, at least %0d expected",
                         p, fwd_list[p][stopped].seq, fwd_list[p][stopped].first_up - after, fwd_list[p][written].seq, AFTER_WRITES));
        if (ahead > 0 && fwd_list[p][stopped].done_up < after + AFTER_WRITES + 15 - ahead)
          fail($sformatf("port %0d: flit %0d, resumed %0d cycles ahead of the writer, ended on the uplink %0d cycles after the last beat of flit %0d in its macro, at least %0d expected",
                         p, fwd_list[p][stopped].seq, ahead, fwd_list[p][stopped].done_up - after, fwd_list[p][written].seq,
                         AFTER_WRITES + 15 - ahead));
      end
    end
  endtask

  task automatic test_resume();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 2;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 0;
      tx_nak_delay[p] = 150;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end

    // overtake in macro 2, engine stopped in macro 3
    for (int round = 0; round < 2; round++)
      resume_round(1, round);

    // three flits to start the next rounds in macro 1
    for (int p = 0; p < PORTS; p++)
      tx_budget[p] = 3;
    wait_idle(1000);

    // overtake in macro 1, engine stopped in macros 2 and 3
    for (int round = 0; round < 2; round++)
      resume_round(2, round);
  endtask

  // Port 0 sends three flits to uplink 3, which the central crossbar feeds
  // one credit every 30 cycles.  The first, F, is cut through, and rst_n is
  // low for 2 cycles from ACK_RESET_AFTER cycles after its last beat on pcs_*,
  // when 4 of its beats have left on uplink 3 and 12 are still in the egress
  // queue, the output register and the landing buffer.  F must reach uplink 3
  // whole, before the reset or as a replay after it.
  task automatic test_ack_reset();
    int starts [PORTS];
    bit [9:0] first;
    flit_t data;
    longint last_beat;
    longint acked;
    int beats;
    int copies;
    foreach (starts[p])
      starts[p] = 700 + p;
    xb_total[3] = 1;
    xb_hold[3] = 27;
    startup(starts);
    set_route(0, 3);
    pcs_mode[0] = 0;
    pcs_phase[0] = 0;
    tx_nak_delay[0] = 2;
    first = tx_next[0];
    tx_budget[0] = 3;
    tx_enable[0] = 1;
    while (fwd_list[0].size() == fwd_epoch[0])
      step();
    last_beat = fwd_list[0][fwd_epoch[0]].last_cycle;
    data = fwd_list[0][fwd_epoch[0]].data;
    while (cycle < last_beat + ACK_RESET_AFTER)
      step();
    acked = -1;
    foreach (ack_pins_seq[0][i])
      if (ack_pins_seq[0][i] == first)
        acked = ack_pins[0][i];
    beats = ra_count[3][0];
    $display("port 0 seq %0d: last beat at cycle %0d, ACK at cycle %0d, %0d beats on uplink 3 at the reset, cycle %0d",
             first, last_beat, acked, beats, cycle);
    if (beats != 4)
      fail($sformatf("port 0 seq %0d: %0d beats on uplink 3 at the reset, expected 4", first, beats));

    // the central crossbar resets with up_reset and returns its full credits
    xb_total[3] = 16;
    xb_hold[3] = 2;
    assert_reset();
    run(1);
    release_reset();
    wait_synchronized(3 * RESET_RETRY);
    wait_idle(4000);

    copies = 0;
    foreach (fwd_list[0][i])
      if (fwd_list[0][i].seq == first && fwd_list[0][i].data == data && fwd_list[0][i].complete)
        copies++;
    $display("port 0 seq %0d: delivered whole on uplink 3 %0d times", first, copies);
    if (copies == 0)
      fail($sformatf("port 0 seq %0d: sent, %s, and never delivered whole on uplink 3", first,
                     (acked >= 0) ? $sformatf("ACKed at cycle %0d before the reset", acked) : "not ACKed before the reset"));
  endtask

  // With X the sync number and RETRY_TIMEOUT at 64, X is good and X+1 fails.
  // On port 0, X+2 fails and is taken as the replay of X+1, the replay of X+1
  // leaves no hole, and the new X+3 fails before the replay of X+2.  On port
  // 1, X+2 and X+3 both fail and are taken as the replay of X+1, and the
  // retry timer then NAKs X+2.  Either way X+3 is lost with no hole left to
  // show it, and only the retry timer can NAK it.  The link holds the NAKs of
  // X+1 until the last failure is NAKed, so the transmitter resends X+1 once
  // and after that failure.
  task automatic test_burst_end();
    int starts [PORTS];
    bit [9:0] base [2];
    bit [9:0] lost [2];
    int arrivals [2];
    bit released [2];
    longint replay_last [2];
    longint naked [2];
    bit waiting;
    foreach (starts[p])
      starts[p] = 300 + p;
    starts[1] = 1021;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    config_access(7, op(1, 0, 8'h41, 64, 7));
    config_access(7, op(1, 1, 8'h41, 64, 7));

    for (int p = 0; p < 2; p++) begin
      base[p] = tx_next[p];
      lost[p] = seq_add(base[p], 3);
      for (int k = 1; k <= 3; k++)
        tx_gap[p][seq_add(base[p], k)] = 8;
      err_fail_count[p][seq_add(base[p], 1)] = 1;
      err_fail_count[p][seq_add(base[p], 2)] = 1;
      err_fail_count[p][lost[p]] = 1;
      tx_nak_delay[p] = 1 << 30;
      arrivals[p] = rm_arrivals[p];
      released[p] = 0;
      replay_last[p] = -1;
      naked[p] = -1;
    end
    tx_budget[0] = 3;
    tx_budget[1] = 4;

    // NAKs of the burst handed to the transmitter
    while (!released[0] || !released[1]) begin
      step();
      for (int p = 0; p < 2; p++) begin
        if (released[p] || rm_arrivals[p] != arrivals[p] + 3 + p || rm_naks[p].size() != 0)
          continue;
        if (!rm_hole(p) || !rm_replay_taken[p])
          fail($sformatf("port %0d: failed %0d not taken as the replay of %0d", p, seq_add(base[p], 2), seq_add(base[p], 1)));
        foreach (tx_events[p][i])
          tx_events[p][i].due = cycle;
        tx_nak_delay[p] = 2;
        if (p == 0)
          tx_budget[p] = 1;
        released[p] = 1;
      end
    end

    // retry NAK of the lost flit
    waiting = 1;
    for (int t = 0; t < 4000 && waiting; t++) begin
      step();
      waiting = 0;
      for (int p = 0; p < 2; p++) begin
        if (replay_last[p] < 0)
          for (int i = fwd_epoch[p]; i < fwd_list[p].size(); i++)
            if (fwd_list[p][i].seq == seq_add(base[p], 2))
              replay_last[p] = fwd_list[p][i].last_cycle;
        if (naked[p] < 0 && fail_sent_cycle[p][lost[p]] >= 0)
          naked[p] = nak_after(p, int'(lost[p]), fail_sent_cycle[p][lost[p]]);
        if (naked[p] < 0 && (replay_last[p] < 0 || cycle < replay_last[p] + 20 * retry_timeout[p]))
          waiting = 1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      $display("port %0d NAKs: %s", p, nak_history(p));
      if (replay_last[p] < 0)
        fail($sformatf("port %0d: the replay of %0d never forwarded", p, seq_add(base[p], 2)));
      else if (naked[p] < 0)
        fail($sformatf("port %0d: flit %0d failed at cycle %0d and was not NAKed in the 20 retry intervals after the replay of %0d at cycle %0d",
                       p, lost[p], fail_sent_cycle[p][lost[p]], seq_add(base[p], 2), replay_last[p]));
      else if (naked[p] - replay_last[p] > retry_timeout[p] + RETRY_LATENCY)
        fail($sformatf("port %0d: flit %0d NAKed %0d cycles after the last beat of the replay of %0d, bound %0d",
                       p, lost[p], naked[p] - replay_last[p], seq_add(base[p], 2), retry_timeout[p] + RETRY_LATENCY));
      else
        $display("port %0d: flit %0d NAKed %0d cycles after the last beat of the replay of %0d",
                 p, lost[p], naked[p] - replay_last[p], seq_add(base[p], 2));
    end
    wait_idle(3000);
  endtask

  function automatic int forwarded_index(int p, bit [9:0] seq, int from);
    for (int i = from; i < fwd_list[p].size(); i++)
      if (fwd_list[p][i].seq == seq && !fwd_list[p][i].is_config)
        return i;
    return -1;
  endfunction

  // Flit N of port 0 fails and its NAK reaches the transmitter 300 cycles
  // after the txl pins, so the flits sent meanwhile are stored.  They must
  // leave one beat a cycle behind the replay.  A flit arrives every 16 x 8/7
  // cycles and leaves in 16, so the backlog shrinks by one flit every 128
  // cycles, and the port must be back to cut-through within 128 cycles a
  // stored flit.  The margin of two flits covers the handover to the first
  // stored flit and the hold that returns the port to cut-through.
  task automatic test_drain();
    int starts [PORTS];
    bit [9:0] failed;
    int replay;
    int stored;
    int next;
    int rejoin;
    int held;
    int over;
    int worst;
    longint decided;
    longint limit;
    longint span;
    string gaps;
    foreach (starts[p])
      starts[p] = 40 * p + 300;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    config_access(0, op(1, 0, 8'h41, 5000, 0));
    wait_idle(1000);

    failed = seq_add(tx_next[0], 20);
    err_fail_count[0][failed] = 1;
    tx_nak_delay[0] = 300;
    lat_check[0] = 1;
    rm_stored_max[0] = 0;
    tx_budget[0] = -1;
    replay = -1;
    while (replay < 0) begin
      step();
      replay = forwarded_index(0, failed, fwd_epoch[0]);
    end
    decided = cycle;
    stored = rm_stored_max[0];
    limit = DRAIN_PER_FLIT * stored + DRAIN_MARGIN;
    $display("flit %0d replayed at cycle %0d with %0d flits stored behind it, cut-through due within %0d cycles",
             failed, decided, stored, limit);
    if (stored < 16)
      fail($sformatf("port 0: only %0d flits stored behind the NAK, expected 17 or 18", stored));

    // first flit whose earlier flit left the uplink in time for the bound
    rejoin = -1;
    next = replay + 1;
    while (rejoin < 0 && cycle <= decided + limit + FWD_BOUND) begin
      step();
      while (rejoin < 0 && next < fwd_list[0].size()) begin
        longint bound;
        bound = fwd_list[0][next].last_cycle + FWD_BOUND;
        if (fwd_list[0][next - 1].complete && fwd_list[0][next - 1].done_up < bound)
          rejoin = next;
        else if (fwd_list[0][next - 1].complete || cycle >= bound)
          next++;
        else
          break;
      end
    end
    if (rejoin < 0)
      fail($sformatf("port 0: not back to cut-through %0d cycles after the replay, limit %0d, %0d flits forwarded and not delivered",
                     cycle - decided, limit, fwd_list[0].size() - fwd_done[0]));
    else if (fwd_list[0][rejoin].last_cycle > decided + limit)
      fail($sformatf("port 0: back to cut-through %0d cycles after the replay, limit %0d",
                     fwd_list[0][rejoin].last_cycle - decided, limit));
    else
      $display("port 0 back to cut-through with flit %0d, %0d cycles after the replay",
               fwd_list[0][rejoin].seq, fwd_list[0][rejoin].last_cycle - decided);

    // one beat a cycle while stored flits are complete
    while (fwd_done[0] <= replay + stored)
      step();
    gaps = "";
    for (int i = replay + 1; i <= replay + stored; i++)
      gaps = {gaps, $sformatf(" %0d", fwd_list[0][i].first_up - fwd_list[0][i - 1].done_up - 1)};
    span = fwd_list[0][replay + stored].done_up - fwd_list[0][replay + 1].first_up + 1;
    $display("stored flits: %0d beats in %0d cycles (%.3f a cycle), idle cycles before each:%s",
             16 * stored, span, real'(16 * stored) / real'(span), gaps);
    if (span != 16 * stored)
      fail($sformatf("port 0: %0d stored flits left in %0d cycles, expected one beat a cycle", stored, span));

    // thirty flits after it within the bound
    if (rejoin < 0)
      rejoin = fwd_list[0].size();
    while (fwd_list[0].size() < rejoin + 30)
      step();
    tx_budget[0] = 0;
    wait_idle(4000);
    held = 0;
    over = 0;
    worst = 0;
    for (int i = rejoin; i < rejoin + 30; i++) begin
      int latency;
      latency = int'(fwd_list[0][i].first_up - fwd_list[0][i].last_cycle);
      if (fwd_list[0][i - 1].done_up >= fwd_list[0][i].last_cycle + FWD_BOUND) begin
        held++;
        continue;
      end
      if (latency > FWD_BOUND)
        over++;
      if (latency > worst)
        worst = latency;
    end
    $display("30 flits after it: %0d held by an earlier flit, %0d of the others over the bound, worst %0d cycles",
             held, over, worst);
    if (held > 0)
      fail($sformatf("port 0: %0d of 30 flits after the drain still held by an earlier flit", held));
    if (over > 0)
      fail($sformatf("port 0: %0d flits after the drain over the bound, worst %0d cycles", over, worst));
  endtask

  // As in the drain test, flit N of port 0 fails, and the flits sent before
  // its NAK reaches the transmitter, delay cycles after the txl pins, are
  // stored.  The g-th new flit j after N's replay fails as well, and its NAK
  // is as late, so j's replay is awaited while the flits ahead of it drain.
  // Those flits must leave one beat a cycle, and every flit is timed against
  // the bound, j's replay included.
  task automatic hole_drain_round(int delay, int g, output int idle, output int span, output int gaps);
    bit [9:0] failed;
    bit [9:0] awaited;
    int from;
    int replay;
    int index;
    int stored;
    int ahead;
    int next;
    int waiting;
    idle = 0;
    span = 0;
    gaps = 0;
    while (!port_idle(0))
      step();
    run(30);
    tx_nak_delay[0] = delay;
    failed = seq_add(tx_next[0], 20);
    err_fail_count[0][failed] = 1;
    from = fwd_list[0].size();
    rm_stored_max[0] = 0;
    tx_budget[0] = -1;

    // j counts from the first new flit after N's replay
    while (!(pcs_busy[0] && !pcs_flit[0].is_sync && pcs_flit[0].seq == failed))
      step();
    while (pcs_busy[0] && !pcs_flit[0].is_sync && pcs_flit[0].seq == failed)
      step();
    while (!(pcs_busy[0] && !pcs_flit[0].is_sync && pcs_flit[0].seq == failed))
      step();
    awaited = seq_add(tx_next[0], g - 1);
    err_fail_count[0][awaited] = 1;

    replay = -1;
    index = -1;
    stored = 0;
    while (index < 0 || !fwd_list[0][index].complete) begin
      step();
      if (replay < 0) begin
        replay = forwarded_index(0, failed, from);
        stored = rm_stored_max[0];
      end
      if (index < 0)
        index = forwarded_index(0, awaited, from);
    end
    tx_budget[0] = 0;
    ahead = index - replay - 1;
    if (ahead != stored + g - 1) begin
      fail($sformatf("port 0: %0d flits between N and j, expected %0d", ahead, stored + g - 1));
      idle = -1;
      gaps = -1;
      return;
    end

    // A cycle without a beat counts as idle only once the flit due next could
    // be on the uplink, which its writes and the read path allow from
    // AFTER_WRITES cycles after its last beat on pcs_0.  A flit still arriving
    // then does not count against the engine.
    next = replay + 1;
    waiting = 0;
    span = int'(fwd_list[0][index - 1].done_up - fwd_list[0][replay + 1].first_up + 1);
    for (longint t = fwd_list[0][replay + 1].first_up; t <= fwd_list[0][index - 1].done_up; t++) begin
      while (fwd_list[0][next].done_up < t)
        next++;
      if (up_source_log[0][t % UPLINK_HISTORY] == 0)
        continue;
      if (t >= fwd_list[0][next].last_cycle + AFTER_WRITES && credit_at(0, t) > 0)
        idle++;
      else
        waiting++;
    end
    gaps = idle + waiting;
    $display("d %0d g %0d: %0d stored, %0d flits ahead of j, %0d beats in %0d cycles (%.3f a cycle), %0d idle cycles%s, j's replay on the uplink %0d cycles after its last beat",
             delay, g, stored, ahead, 16 * ahead, span, real'(16 * ahead) / real'(span), idle,
             (waiting > 0) ? $sformatf(" and %0d waiting for a flit or credit", waiting) : "",
             fwd_list[0][index].first_up - fwd_list[0][index].last_cycle);
  endtask

  // d 300 with j the first, third or sixth new flit after N's replay, each
  // of whose flits between N and j must leave directly behind the one before
  task automatic test_hole_drain();
    int starts [PORTS];
    int rounds [3] = '{1, 3, 6};
    int passed;
    int idle;
    int span;
    int gaps;
    foreach (starts[p])
      starts[p] = 40 * p + 300;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    config_access(0, op(1, 0, 8'h41, 5000, 0));
    wait_idle(1000);
    lat_check[0] = 1;
    passed = 0;
    foreach (rounds[k]) begin
      hole_drain_round(300, rounds[k], idle, span, gaps);
      if (gaps == 0)
        passed++;
      else if (gaps > 0)
        fail($sformatf("port 0: the flits ahead of the awaited replay left in %0d cycles with %0d cycles without a beat, expected one beat a cycle",
                       span, gaps));
    end
    $display("flits ahead of an awaited replay at one beat a cycle in %0d of 3 rounds", passed);
  endtask

  task automatic test_hole_drain_sweep();
    int starts [PORTS];
    int delays [5] = '{200, 250, 300, 350, 400};
    int passed;
    int idle;
    int span;
    int gaps;
    int worst_idle;
    int worst_span;
    int worst_delay;
    int worst_g;
    foreach (starts[p])
      starts[p] = 40 * p + 300;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    config_access(0, op(1, 0, 8'h41, 5000, 0));
    wait_idle(1000);
    lat_check[0] = 1;
    passed = 0;
    worst_idle = 0;
    foreach (delays[k])
      for (int g = 1; g <= 9; g++) begin
        hole_drain_round(delays[k], g, idle, span, gaps);
        if (idle == 0)
          passed++;
        if (idle > worst_idle) begin
          worst_idle = idle;
          worst_span = span;
          worst_delay = delays[k];
          worst_g = g;
        end
      end
    $display("rounds at one beat a cycle: %0d of 45", passed);
    if (passed < 45)
      fail($sformatf("port 0: idle cycles ahead of an awaited replay in %0d of 45 rounds, worst d %0d g %0d with %0d idle cycles in %0d",
                     45 - passed, worst_delay, worst_g, worst_idle, worst_span));
  endtask

  // The far transmitter takes the NAK of seq while flit carrier is on the PCS,
  // so that the replay follows that flit.
  task automatic release_nak(int p, bit [9:0] seq, bit [9:0] carrier, longint after);
    while (nak_after(p, int'(seq), after) < 0
           || !(pcs_busy[p] && !pcs_flit[p].is_sync && pcs_flit[p].seq == carrier)) begin
      if (seq_diff(tx_next[p], carrier) > 1 && seq_diff(tx_next[p], carrier) < WINDOW) begin
        fail($sformatf("port %0d: NAK of %0d not seen before flit %0d was sent", p, seq, carrier));
        return;
      end
      step();
    end
    tx_events[p].delete();
    tx_nak(p, seq);
  endtask

  // Flit F fails and is replayed after 5 stored flits, which drain while new
  // flits keep coming.  m new flits after the replay, flit j fails, a flits
  // are stored, the first replay of j fails, b more are stored, and then j's
  // good replay arrives.  The transmitter holds that replay until the last
  // stored flit is written and the last flit ahead of j is on the uplink, so
  // that every earlier flit has left before the replay's last beat.  While j
  // is awaited, with so few flits ahead of it, the writer wins its macro from
  // the engine, so a flit ahead of j that meets the last stored flit's writes
  // would otherwise leave late.
  task automatic awaited_case(int p, int m, int a, int b, output int latency);
    bit [9:0] failed;
    bit [9:0] awaited;
    int from;
    int index;
    int stored;
    int paused;
    longint mark;
    longint left;
    longint written;
    while (!port_idle(p))
      step();
    run(30);
    failed = seq_add(tx_next[p], 2);
    awaited = seq_add(failed, 6 + m);
    err_fail_count[p][failed] = 1;
    err_fail_count[p][awaited] = 2;
    from = fwd_list[p].size();
    tx_budget[p] = -1;
    mark = cycle;
    release_nak(p, failed, seq_add(failed, 5), mark);
    release_nak(p, awaited, seq_add(awaited, a), mark);
    mark = cycle;
    release_nak(p, awaited, seq_add(awaited, a + b), mark);
    while (pcs_busy[p])
      step();
    written = cycle + STORED_WRITTEN;
    paused = 0;
    while (cycle < written || fwd_done[p] + 1 < fwd_list[p].size()
           || (fwd_done[p] + 1 == fwd_list[p].size() && ra_count[p][p] == 0)) begin
      pcs_idle[p] = 1;
      paused++;
      step();
    end

    index = -1;
    stored = 0;
    while (index < 0 || !fwd_list[p][index].complete) begin
      if (index < 0)
        stored = rm_stored[p];
      step();
      if (index < 0)
        index = forwarded_index(p, awaited, from);
    end
    tx_budget[p] = 0;
    latency = int'(fwd_list[p][index].first_up - fwd_list[p][index].last_cycle);
    left = fwd_list[p][index - 1].done_up;
    $display("case m %0d a %0d b %0d: flit %0d replayed with %0d stored after a pause of %0d cycles, earlier flits left %0d cycles before its last beat, first beat on the uplink %0d cycles after it",
             m, a, b, awaited, stored, paused, fwd_list[p][index].last_cycle - left, latency);
    if (stored != a + b)
      fail($sformatf("case m %0d a %0d b %0d: %0d flits stored behind flit %0d", m, a, b, stored, awaited));
    if (left >= fwd_list[p][index].last_cycle)
      fail($sformatf("case m %0d a %0d b %0d: flit %0d arrived before the flits ahead of it had left", m, a, b, awaited));
    tx_events[p].delete();
  endtask

  task automatic awaited_port(int p);
    for (int a = 1; a <= 3; a++)
      for (int b = 1; b <= 3; b++)
        awaited_case(p, p, a, b, awaited_latency[9 * p + 3 * (a - 1) + b - 1]);
    awaited_done++;
  endtask

  // Port p runs the nine cases of m = p, alone on uplink p, with each uplink
  // credit returned a cycle after its beat.  NAKs reach the transmitters only
  // through release_nak.
  task automatic test_awaited();
    int starts [PORTS];
    int over;
    int worst;
    foreach (starts[p])
      starts[p] = 60 * p + 100;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_nak_delay[p] = 1 << 30;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int u = 0; u < UPLINKS; u++)
      xb_hold[u] = 1;
    awaited_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        awaited_port(port);
      join_none
    end
    while (awaited_done < PORTS)
      step();

    over = 0;
    worst = 0;
    foreach (awaited_latency[i]) begin
      note_latency(awaited_latency[i]);
      if (awaited_latency[i] > FWD_BOUND)
        over++;
      if (awaited_latency[i] > worst)
        worst = awaited_latency[i];
    end
    $display("awaited replays: %0d of 72 cases over %0d cycles, worst %0d", over, FWD_BOUND, worst);
    if (over > 0)
      fail($sformatf("awaited replay left %0d cycles after its last beat in %0d of 72 cases, bound %0d",
                     worst, over, FWD_BOUND));
  endtask

  // Flit F fails and is replayed after s stored flits, which drain behind it
  // while new flits keep coming.  n new flits after the replay, flit j fails,
  // and its replay follows k more new flits, with the PCS at seven beats in
  // eight throughout.  The replay counts against the bound only when the flit
  // ahead of it has left the uplink before the replay's last beat.
  task automatic overtaken_case(int p, int s, int n, int k, output int latency, output bit counted);
    bit [9:0] failed;
    bit [9:0] awaited;
    int from;
    int index;
    longint mark;
    longint left;
    while (!port_idle(p))
      step();
    run(30);
    failed = seq_add(tx_next[p], 2);
    awaited = seq_add(failed, s + 1 + n);
    err_fail_count[p][failed] = 1;
    err_fail_count[p][awaited] = 1;
    from = fwd_list[p].size();
    tx_budget[p] = -1;
    mark = cycle;
    release_nak(p, failed, seq_add(failed, s), mark);
    release_nak(p, awaited, seq_add(awaited, k), mark);

    index = -1;
    while (index < 0 || !fwd_list[p][index].complete) begin
      step();
      if (index < 0)
        index = forwarded_index(p, awaited, from);
    end
    tx_budget[p] = 0;
    latency = int'(fwd_list[p][index].first_up - fwd_list[p][index].last_cycle);
    left = fwd_list[p][index - 1].done_up;
    counted = left < fwd_list[p][index].last_cycle;
    $display("case s %0d n %0d k %0d: flit %0d replayed, earlier flits left %0d cycles before its last beat, first beat on the uplink %0d cycles after it",
             s, n, k, awaited, fwd_list[p][index].last_cycle - left, latency);
    tx_events[p].delete();
  endtask

  task automatic overtaken_port(int p);
    for (int c = p; c < 36; c += PORTS)
      overtaken_case(p, (c / 18 == 0) ? 11 : 14, (c / 9) % 2, 8 + c % 9,
                     overtaken_latency[c], overtaken_counted[c]);
    overtaken_case(p, 9, 2, 8 + p % 2, overtaken_latency[36 + p], overtaken_counted[36 + p]);
    overtaken_done++;
  endtask

  // The 36 cases of s 11 and 14, n 0 and 1 and k 8 to 16, spread over the
  // ports, and then on every port s 9, n 2 and k 8 or 9, where an overtake
  // begins just before j's hole opens.  Each port is alone on its own uplink
  // with each credit returned a cycle after its beat.  NAKs reach the transmitters only through release_nak, and the
  // retry timer is set beyond every case.
  task automatic test_overtaken();
    int starts [PORTS];
    int counted;
    int over;
    int worst;
    foreach (starts[p])
      starts[p] = 70 * p + 130;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      config_access(p, op(1, p, 8'h41, 5000, p));
    wait_idle(1000);
    for (int p = 0; p < PORTS; p++)
      tx_nak_delay[p] = 1 << 30;
    for (int u = 0; u < UPLINKS; u++)
      xb_hold[u] = 1;
    overtaken_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        overtaken_port(port);
      join_none
    end
    while (overtaken_done < PORTS)
      step();

    counted = 0;
    over = 0;
    worst = 0;
    foreach (overtaken_latency[i]) begin
      if (!overtaken_counted[i])
        continue;
      counted++;
      note_latency(overtaken_latency[i]);
      if (overtaken_latency[i] > FWD_BOUND)
        over++;
      if (overtaken_latency[i] > worst)
        worst = overtaken_latency[i];
    end
    $display("replays awaited during a drain: %0d of 44 cases with the earlier flits gone, %0d of them over %0d cycles, worst %0d",
             counted, over, FWD_BOUND, worst);
    if (counted == 0)
      fail("no case had the earlier flits gone before the awaited replay");
    if (over > 0)
      fail($sformatf("replay awaited during a drain left %0d cycles after its last beat in %0d of %0d cases, bound %0d",
                     worst, over, counted, FWD_BOUND));
  endtask

  // Flit A fails and s flits are stored behind it, and its replay starts a
  // drain in which the engine overtakes the writer with no replay awaited.
  // n new flits after the replay, flit j fails, and its replay follows k new
  // flits, with three more behind it and the PCS at seven beats in eight
  // throughout.  With n large the overtakes end before j's hole opens.  The
  // replay counts against the bound only when every earlier flit has left the
  // slice by its decision.
  task automatic late_hole_case(int p, int s, int n, int k, output int latency, output int margin);
    bit [9:0] failed;
    bit [9:0] awaited;
    int from;
    int index;
    longint mark;
    while (!port_idle(p))
      step();
    run(30);
    failed = tx_next[p];
    awaited = seq_add(failed, s + 1 + n);
    err_fail_count[p][failed] = 1;
    err_fail_count[p][awaited] = 1;
    // the injector moves to another kind after each failure, so both are set
    // to fail the decoder
    err_kind[p] = FAIL_FAR_PAIR;
    from = fwd_list[p].size();
    tx_budget[p] = s + n + k + 5;
    mark = cycle;
    release_nak(p, failed, seq_add(failed, s), mark);
    err_kind[p] = FAIL_FAR_PAIR;
    release_nak(p, awaited, seq_add(awaited, k), mark);

    index = -1;
    while (index < 0 || !fwd_list[p][index].complete) begin
      step();
      if (index < 0)
        index = forwarded_index(p, awaited, from);
    end
    latency = int'(fwd_list[p][index].first_up - fwd_list[p][index].last_cycle);
    margin = int'(fwd_list[p][index].last_cycle + DECISION_CYCLE - (fwd_list[p][index - 1].done_up - SLICE_TO_UPLINK));
    tx_events[p].delete();
  endtask

  task automatic late_hole_port(int p);
    for (int c = p; c < 450; c += PORTS)
      late_hole_case(p, (c < 150) ? 5 : (c < 300) ? 8 : 12, (c / 6) % 25, 4 + c % 6,
                     late_hole_latency[c], late_hole_margin[c]);
    late_hole_done++;
  endtask

  // Port 0 alone first runs the case of 12 stored flits, 24 new flits between
  // A's replay and j and 7 between j and its replay.  The 450 cases of s 5, 8
  // and 12, n 0 to 24 and k 4 to 9 are then spread over the ports.  Each port
  // is alone on its own uplink with each credit returned a cycle after its
  // beat, and NAKs reach the transmitters only through release_nak.
  task automatic test_late_hole();
    int starts [PORTS];
    int latency;
    bit late_counted;
    int margin;
    int counted;
    int over;
    int worst;
    foreach (starts[p])
      starts[p] = 70 * p + 160;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      config_access(p, op(1, p, 8'h41, 5000, p));
    wait_idle(1000);
    for (int p = 0; p < PORTS; p++)
      tx_nak_delay[p] = 1 << 30;
    for (int u = 0; u < UPLINKS; u++)
      xb_hold[u] = 1;

    // port 0 alone
    late_hole_case(0, 12, 24, 7, latency, margin);
    $display("late hole s 12 n 24 k 7: the flit before j left the slice %0d cycles before j's decision, j's first beat on the uplink %0d cycles after its last beat",
             margin, latency);
    if (margin <= 0) begin
      fail($sformatf("late hole s 12 n 24 k 7: the flit before j on the slice's egress pins %0d cycles after j's decision, so the case does not count", -margin));
    end else begin
      note_latency(latency);
      if (latency > FWD_BOUND)
        fail($sformatf("late hole s 12 n 24 k 7: j's first beat on the uplink %0d cycles after its last beat, bound %0d",
                       latency, FWD_BOUND));
    end

    // sweep over the ports
    late_hole_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        late_hole_port(port);
      join_none
    end
    while (late_hole_done < PORTS)
      step();

    counted = 0;
    over = 0;
    worst = 0;
    foreach (late_hole_latency[c]) begin
      if (late_hole_margin[c] <= 0)
        continue;
      counted++;
      note_latency(late_hole_latency[c]);
      if (late_hole_latency[c] > worst)
        worst = late_hole_latency[c];
      if (late_hole_latency[c] > FWD_BOUND) begin
        over++;
        $display("late hole s %0d n %0d k %0d on port %0d: the flit before j left the slice %0d cycles before j's decision, j's first beat on the uplink %0d cycles after its last beat",
                 (c < 150) ? 5 : (c < 300) ? 8 : 12, (c / 6) % 25, 4 + c % 6, c % PORTS,
                 late_hole_margin[c], late_hole_latency[c]);
      end
    end
    $display("late holes: %0d of 450 cases with the earlier flits gone by j's decision, %0d of them over %0d cycles, worst %0d",
             counted, over, FWD_BOUND, worst);
    if (counted == 0)
      fail("no late hole case had the earlier flits gone by j's decision");
    if (over > 0)
      fail($sformatf("late hole replay left %0d cycles after its last beat in %0d of %0d cases, bound %0d",
                     worst, over, counted, FWD_BOUND));

    // The overtaken shape with 10 stored flits, 10 new flits before j and 8
    // after it, where j's hole opens after the drain's overtake has ended.
    overtaken_case(0, 10, 10, 8, latency, late_counted);
    if (!late_counted)
      fail("overtaken shape s 10 n 10 k 8: the flit ahead of j had not left the uplink by j's last beat, so the case does not count");
    else begin
      note_latency(latency);
      if (latency > FWD_BOUND)
        fail($sformatf("overtaken shape s 10 n 10 k 8: j's first beat on the uplink %0d cycles after its last beat, bound %0d",
                       latency, FWD_BOUND));
    end
  endtask

  // Every port loses flit X + 1 behind failed flit X, which leaves replay taken
  // set once the replay of X has arrived.  The retry of X + 1 fails again and
  // moves next_new on, which clears the new flit retried bit, so the new flit
  // X + 2 clears replay taken and the port stays quiet afterwards.
  task automatic test_retried();
    int starts [PORTS];
    bit [9:0] base [PORTS];
    longint released [PORTS];
    bit sent [PORTS];
    bit waiting;
    longint retry;
    longint quiet_from;
    foreach (starts[p])
      starts[p] = 90 * p + 411;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      tx_cfg[7].push_back(op(1, p, 8'h41, 64, 7));
    wait_responses(4000);
    wait_idle(2000);

    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      err_fail_count[p][base[p]] = 1;
      err_fail_count[p][seq_add(base[p], 1)] = 2;
      tx_nak_delay[p] = 1 << 30;
      tx_budget[p] = 2;
      released[p] = -1;
      sent[p] = 0;
    end

    // both failures decided, then the NAKs handed to the transmitter
    waiting = 1;
    for (int t = 0; t < 2000 && waiting; t++) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (released[p] >= 0)
          continue;
        if (pcs_busy[p] || rm_queue[p].size() != 0 || rm_naks[p].size() != 0 || tx_budget[p] != 0) begin
          waiting = 1;
          continue;
        end
        if (!rm_hole(p) || !rm_replay_taken[p])
          fail($sformatf("port %0d: failed %0d not taken as the replay of %0d", p, seq_add(base[p], 1), base[p]));
        foreach (tx_events[p][i])
          tx_events[p][i].due = cycle;
        tx_nak_delay[p] = 2;
        released[p] = cycle;
      end
    end

    // the new flit goes once the retry of X + 1 is on the pins
    waiting = 1;
    for (int t = 0; t < 3000 && waiting; t++) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (sent[p])
          continue;
        waiting = 1;
        if (released[p] < 0)
          continue;
        retry = nak_after(p, int'(seq_add(base[p], 1)), released[p]);
        if (retry >= 0 && nak_after(p, int'(seq_add(base[p], 1)), retry) >= 0) begin
          tx_budget[p] = 1;
          sent[p] = 1;
        end
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (!sent[p])
        fail($sformatf("port %0d: no retry of %0d after the replay of %0d (NAKs %s)",
                       p, seq_add(base[p], 1), base[p], nak_history(p)));
    wait_idle(3000);

    // no retry once X + 2 has cleared replay taken
    quiet_from = cycle;
    run(5 * 64);
    for (int p = 0; p < PORTS; p++) begin
      if (nak_log_cycle[p].size() > 0 && nak_log_cycle[p][$] > quiet_from)
        fail($sformatf("port %0d: NAK %0d at cycle %0d after the new flit %0d (NAKs %s)",
                       p, nak_log_seq[p][$], nak_log_cycle[p][$], seq_add(base[p], 2), nak_history(p)));
      if (rm_replay_taken[p])
        fail($sformatf("port %0d: model left replay taken set after the new flit %0d", p, seq_add(base[p], 2)));
    end
  endtask

  // Every port's uplink is stopped in the middle of flit F, which stays
  // claimed, and the transmitter fills the window up to F + 63.  The flits at
  // offsets 16 to 31 and 48 to 63 fail on every copy until each is the oldest
  // hole and two NAKs have named it, the second one after a failed copy or a
  // retry, so that the oldest hole visits every one of those offsets with the
  // other half of the window claimed.
  task automatic test_holes();
    int starts [PORTS];
    bit [9:0] base [PORTS];
    bit [9:0] oldest [PORTS];
    longint oldest_from [PORTS];
    longint released [PORTS];
    longint first_nak;
    int probed [PORTS];
    bit done [PORTS];
    bit waiting;
    foreach (starts[p])
      starts[p] = 70 * p + 250;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 2 * p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      tx_cfg[7].push_back(op(1, p, 8'h41, 64, 7));
    wait_responses(4000);
    wait_idle(2000);

    withhold_all(1);
    for (int p = 0; p < PORTS; p++)
      tx_budget[p] = 2;
    run(100);
    wait_acks_quiet(100);
    for (int p = 0; p < PORTS; p++) begin
      base[p] = seq_add(10'(ack_last[p]), 1);
      for (int k = 16; k < WINDOW; k++)
        if (k[4])
          err_fail_count[p][seq_add(base[p], k)] = 1000;
      tx_budget[p] = WINDOW;
      tx_nak_delay[p] = 1 << 30;
      released[p] = NEVER;
      oldest[p] = base[p];
      oldest_from[p] = cycle;
      probed[p] = 0;
      done[p] = 0;
    end

    // each oldest hole fails until a NAK names it with the window full
    waiting = 1;
    for (int t = 0; t < 12000 && waiting; t++) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        bit [9:0] hole;
        if (done[p])
          continue;
        waiting = 1;
        if (!rm_hole(p)) begin
          if (released[p] != NEVER && seq_diff(rm_next_new[p], base[p]) == WINDOW)
            done[p] = 1;
          continue;
        end
        if (released[p] == NEVER && tx_unacked[p] == WINDOW && !pcs_busy[p]) begin
          tx_budget[p] = 0;
          foreach (tx_events[p][i])
            tx_events[p][i].due = cycle;
          tx_nak_delay[p] = 2;
          released[p] = cycle;
        end
        hole = rm_next_fwd[p];
        if (hole != oldest[p]) begin
          oldest[p] = hole;
          oldest_from[p] = cycle;
        end
        if (err_fail_count[p][hole] == 0)
          continue;
        if (released[p] == NEVER)
          continue;
        first_nak = nak_after(p, int'(hole), (oldest_from[p] > released[p]) ? oldest_from[p] : released[p]);
        if (first_nak >= 0 && nak_after(p, int'(hole), first_nak) >= 0) begin
          err_fail_count[p][hole] = 0;
          probed[p]++;
        end else if (cycle - ((oldest_from[p] > released[p]) ? oldest_from[p] : released[p]) > 2 * retry_timeout[p] + 40) begin
          fail($sformatf("port %0d: oldest hole %0d (offset %0d) not NAKed in %0d cycles (NAKs %s)",
                         p, hole, seq_diff(hole, base[p]), cycle - oldest_from[p], nak_history(p)));
          err_fail_count[p][hole] = 0;
          oldest_from[p] = cycle;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d oldest holes NAKed behind flit %0d", p, probed[p], base[p]);
      if (probed[p] != 32)
        fail($sformatf("port %0d: %0d of 32 holes NAKed as the oldest", p, probed[p]));
      for (int k = 0; k < WINDOW; k++)
        err_fail_count[p][seq_add(base[p], k)] = 0;
      tx_nak_delay[p] = 0;
    end
    withhold_all(0);
    wait_idle(4000);
  endtask

  // Every port has a flit fail and its NAK reach the transmitter 300 cycles
  // late, as in the drain test.  Once the engine catches up with the ring, the
  // next flit is held while the last stored flit is read, so every flit from
  // the second after the replay leaves directly behind the one before it until
  // the port cuts through again.
  task automatic test_held();
    int starts [PORTS];
    bit [9:0] failed [PORTS];
    int replay [PORTS];
    int stored [PORTS];
    int rejoin;
    bit waiting;
    foreach (starts[p])
      starts[p] = 40 * p + 700;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      tx_cfg[7].push_back(op(1, p, 8'h41, 5000, 7));
    wait_responses(4000);
    wait_idle(2000);
    for (int p = 0; p < PORTS; p++) begin
      failed[p] = seq_add(tx_next[p], 20);
      err_fail_count[p][failed[p]] = 1;
      tx_nak_delay[p] = 300;
      rm_stored_max[p] = 0;
      tx_budget[p] = 220;
      replay[p] = -1;
    end
    waiting = 1;
    while (waiting) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (replay[p] < 0) begin
          replay[p] = forwarded_index(p, failed[p], fwd_epoch[p]);
          stored[p] = rm_stored_max[p];
        end
        if (replay[p] < 0)
          waiting = 1;
      end
    end
    wait_idle(6000);
    for (int p = 0; p < PORTS; p++) begin
      rejoin = -1;
      for (int i = replay[p] + 2; i < fwd_list[p].size() && rejoin < 0; i++) begin
        if (fwd_list[p][i].first_up - fwd_list[p][i].last_cycle <= CUT_THROUGH)
          rejoin = i;
        else if (fwd_list[p][i].first_up != fwd_list[p][i - 1].done_up + 1)
          fail($sformatf("port %0d: flit %0d left %0d cycles after its last beat with %0d idle cycles behind flit %0d, before the port cut through again",
                         p, fwd_list[p][i].seq, fwd_list[p][i].first_up - fwd_list[p][i].last_cycle,
                         fwd_list[p][i].first_up - fwd_list[p][i - 1].done_up - 1, fwd_list[p][i - 1].seq));
      end
      if (rejoin < 0)
        fail($sformatf("port %0d: not back to cut-through after the replay of %0d", p, failed[p]));
      else
        $display("port %0d: %0d flits stored behind %0d, back to cut-through with flit %0d, %0d flits after the replay",
                 p, stored[p], failed[p], fwd_list[p][rejoin].seq, rejoin - replay[p]);
    end
  endtask

  // Flit base fails, and flit base + 1 is stored and read from its slot behind
  // the replay of base.  The uplink limit stops the engine at the last beat of
  // base + 1, and base + 2 follows the replay after a pause, so it reaches the
  // ring head while the engine is stalled.  It must be stored, not held, so it
  // cannot reach the uplink within AFTER_WRITES cycles of its last beat, though
  // the uplink is released 1 to 8 cycles after that beat.
  task automatic test_refused();
    int starts [PORTS];
    bit [9:0] base [PORTS];
    int index [PORTS];
    bit waiting;
    foreach (starts[p])
      starts[p] = 50 * p + 20;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    wait_idle(1000);

    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      err_fail_count[p][base[p]] = 1;
      tx_gap[p][seq_add(base[p], 2)] = 24;
      xb_limit[p] = xb_beats[p] + 16 + 15 - EGRESS_HELD;
      index[p] = -1;
      tx_budget[p] = 3;
    end
    waiting = 1;
    while (waiting) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (index[p] < 0) begin
          index[p] = forwarded_index(p, seq_add(base[p], 2), fwd_epoch[p]);
          if (index[p] >= 0 && xb_beats[p] != xb_limit[p])
            fail($sformatf("port %0d: %0d beats on the uplink at the last beat of flit %0d, expected the limit of %0d",
                           p, xb_beats[p], seq_add(base[p], 2), xb_limit[p]));
        end
        if (index[p] < 0 || cycle < fwd_list[p][index[p]].last_cycle + 1 + p)
          waiting = 1;
        else
          xb_limit[p] = -1;
      end
    end
    wait_idle(2000);

    for (int p = 0; p < PORTS; p++) begin
      int latency;
      latency = int'(fwd_list[p][index[p]].first_up - fwd_list[p][index[p]].last_cycle);
      $display("port %0d: flit %0d decided with the engine stalled, first beat on the uplink %0d cycles after its last beat",
               p, fwd_list[p][index[p]].seq, latency);
      if (latency < AFTER_WRITES)
        fail($sformatf("port %0d: flit %0d, decided with the engine stalled, left the uplink %0d cycles after its last beat, fewer than the %0d of a stored flit",
                       p, fwd_list[p][index[p]].seq, latency, AFTER_WRITES));
    end
  endtask

  // Flit base fails and base + 1 to base + 5 are stored behind it.  The engine
  // reads them one beat a cycle behind the replay of base, streaming from
  // base + 1 on.  The transmitter holds back base + 6, which goes to the macro
  // of base + 2, and sends it so that the writer begins it over 16 phases from
  // 8 cycles before the engine's first read of base + 2 to 7 after.  With the
  // ring holding base + 6 alone, the engine takes that macro at the boundary
  // in every phase, so base + 1 to base + 5 leave the uplink back to back.
  task automatic boundary_round(int round);
    bit [9:0] base [PORTS];
    int replay [PORTS];
    bit waiting;

    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      err_fail_count[p][base[p]] = 1;
      tx_nak_delay[p] = 100;
      pcs_mode[p] = 0;
      replay[p] = -1;
      tx_budget[p] = 6;
    end

    // The engine first reads base + 2 38 cycles after the last beat of the
    // replay, and the writer begins base + 6 23 cycles after its first beat,
    // which follows an idle port.
    waiting = 1;
    while (waiting) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (replay[p] < 0) begin
          replay[p] = forwarded_index(p, base[p], fwd_epoch[p]);
          if (replay[p] >= 0) begin
            pcs_mode[p] = 2;
            pcs_start[p] = fwd_list[p][replay[p]].last_cycle + 15 + (p + 8 * round - 8);
            tx_budget[p] = 1;
          end
        end
        if (replay[p] < 0)
          waiting = 1;
      end
    end
    wait_idle(2000);

    for (int p = 0; p < PORTS; p++) begin
      int first;
      string gaps;
      bit spaced;
      first = forwarded_index(p, seq_add(base[p], 1), replay[p]);
      gaps = "";
      spaced = 0;
      for (int i = first + 1; i < first + 5; i++) begin
        longint idle;
        idle = fwd_list[p][i].first_up - fwd_list[p][i - 1].done_up - 1;
        gaps = {gaps, $sformatf(" %0d", idle)};
        if (idle != 0)
          spaced = 1;
      end
      $display("round %0d port %0d: flits %0d to %0d behind the replay, idle cycles between them:%s",
               round, p, seq_add(base[p], 1), seq_add(base[p], 5), gaps);
      if (spaced)
        fail($sformatf("port %0d: stored flits %0d to %0d left the uplink with idle cycles between them (%s), expected one beat a cycle",
                       p, seq_add(base[p], 1), seq_add(base[p], 5), gaps));
    end
  endtask

  task automatic test_boundary();
    int starts [PORTS];
    foreach (starts[p])
      starts[p] = 70 * p + 300;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = p;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    for (int round = 0; round < 2; round++) begin
      wait_idle(2000);
      boundary_round(round);
    end
  endtask

  // As in the overtake test, flit base + 2 fails and flits behind it are
  // stored.  Flit base + 8 fails as well, and a copy of base + 3 and the
  // replay of base + 8 follow base + 13, the last new flit.  The copy is
  // dropped at the ring head while the engine reads base + 7, the only
  // earlier flit left, and the replay must leave the uplink directly behind
  // base + 7.
  task automatic test_dropped();
    int starts [PORTS];
    bit [9:0] base [PORTS];
    bit [1:0] stage [PORTS];
    longint from;
    bit waiting;
    foreach (starts[p])
      starts[p] = 100 * p + 50;
    startup(starts);
    for (int p = 0; p < PORTS; p++) begin
      own_uplink_routes(p);
      pcs_mode[p] = 0;
      pcs_phase[p] = 0;
      tx_budget[p] = 0;
      tx_enable[p] = 1;
    end
    wait_idle(3000);

    from = cycle;
    for (int p = 0; p < PORTS; p++) begin
      base[p] = tx_next[p];
      stage[p] = 0;
      tx_nak_delay[p] = 150;
      tx_resend_idle[p] = p;
      tx_gap_done[p] = 0;
      err_fail_count[p][seq_add(base[p], 2)] = 1;
      err_fail_count[p][seq_add(base[p], 8)] = 1;
      tx_budget[p] = 14;
    end

    // the NAK of base + 8 reaches the transmitter only with base + 13 on the PCS
    waiting = 1;
    while (waiting) begin
      step();
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (stage[p] == 0 && nak_after(p, int'(seq_add(base[p], 2)), from) >= 0) begin
          tx_nak_delay[p] = 1 << 30;
          stage[p] = 1;
        end
        if (stage[p] == 1 && pcs_busy[p] && !pcs_flit[p].is_sync && pcs_flit[p].seq == seq_add(base[p], 13)) begin
          tx_events[p].delete();
          tx_spurious[p].push_back(tx_store[p][seq_add(base[p], 3)]);
          tx_nak(p, seq_add(base[p], 8));
          tx_nak_delay[p] = 150;
          stage[p] = 2;
        end
        if (stage[p] != 2)
          waiting = 1;
      end
    end
    wait_idle(3000);

    for (int p = 0; p < PORTS; p++) begin
      int held;
      longint idle;
      held = forwarded_index(p, seq_add(base[p], 8), fwd_epoch[p]);
      idle = fwd_list[p][held].first_up - fwd_list[p][held - 1].done_up - 1;
      $display("port %0d: replay of %0d behind a dropped copy, %0d idle cycles behind flit %0d",
               p, fwd_list[p][held].seq, idle, fwd_list[p][held - 1].seq);
      if (idle != 0)
        fail($sformatf("port %0d: replay of %0d left the uplink %0d cycles after flit %0d, expected directly behind it",
                       p, fwd_list[p][held].seq, idle, fwd_list[p][held - 1].seq));
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "replay":     test_replay();
      "overtake":   test_overtake();
      "contention": test_contention();
      "recovery":   test_recovery();
      "stall":      test_stall();
      "reset":      test_reset();
      "config":     test_config();
      "starve":     test_starve();
      "multicast":  test_multicast();
      "walk":       test_walk();
      "respill":    test_respill();
      "resume":     test_resume();
      "ack_reset":  test_ack_reset();
      "request_reset": test_request_reset();
      "burst_end":  test_burst_end();
      "drain":      test_drain();
      "hole_drain": test_hole_drain();
      "hole_drain_sweep": test_hole_drain_sweep();
      "awaited":    test_awaited();
      "overtaken":  test_overtaken();
      "late_hole":  test_late_hole();
      "retried":    test_retried();
      "holes":      test_holes();
      "held":       test_held();
      "refused":    test_refused();
      "boundary":   test_boundary();
      "dropped":    test_dropped();
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_bench();
      end
    endcase
  endtask


  // A run may chain tests (+test=replay,walk).  Each test after the first
  // starts from drained ports with the bench set up afresh and its own reset.
  task automatic run_tests(string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (first > 0) begin
          drain_test(20000);
          init_bench();
        end
        run_test(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  initial begin
    longint seed_value;
    string first_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 12;
    if (!$value$plusargs("trace=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_length=%d", trace_length))
      trace_length = 200;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    first_name = test_name;
    for (int i = test_name.len() - 1; i >= 0; i--)
      if (test_name[i] == ",")
        first_name = test_name.substr(0, i - 1);
    seed(64'(seed_value) ^ 64'(first_name.len() * 7919));
    init_bench();
    $display("test %s seed %0d", test_name, seed_value);
    run_tests(test_name);
    finish_test(20000);
  end

endmodule
