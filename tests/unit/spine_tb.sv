`timescale 1ns / 1ps

module spine_tb;

  localparam int FREE_CREDITS = 16;
  localparam int CREDIT_FREE = 0;
  localparam int CREDIT_WITHHELD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_MANUAL = 3;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         cfg;
    logic [7:0]   uplinks;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic         first;
    logic         last;
    logic [127:0] data;
  } expected_t;

  typedef struct packed {
    logic [2:0]   uplink;
    logic [127:0] data;
  } response_t;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic          rst_n;
  logic          scan_en;
  logic          station_rst_n;
  logic [7:0]    eg_valid;
  logic [7:0]    eg_first;
  logic [7:0]    eg_last;
  logic [7:0]    eg_cfg;
  logic [63:0]   eg_uplinks;
  logic [1023:0] eg_data;
  logic [7:0]    eg_credit;
  logic [7:0]    up_valid;
  logic [7:0]    up_first;
  logic [7:0]    up_last;
  logic [31:0]   up_port;
  logic [1023:0] up_data;
  logic [7:0]    up_credit;
  logic          up_reset;
  logic [7:0]    config_free;
  logic [7:0]    config_take;
  logic [1023:0] head_data;
  logic [7:0]    response_request;
  logic [127:0]  response_data;
  logic          response_taken;
  logic [7:0]    uplink_ready;
  logic [7:0]    station_req_valid;
  logic          station_req_write;
  logic [6:0]    station_req_addr;
  logic [31:0]   station_req_wdata;
  logic [7:0]    station_rsp_valid;
  logic [255:0]  station_rsp_rdata;
  logic [7:0]    cfg_req_valid;
  logic [7:0]    cfg_req_write;
  logic [55:0]   cfg_req_addr;
  logic [255:0]  cfg_req_wdata;
  logic [7:0]    cfg_rsp_valid;
  logic [255:0]  cfg_rsp_rdata;

  llr_reset_pipe u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .station_rst_n (station_rst_n)
  );

  llr_spine u_spine (
    .clk              (clk),
    .rst_n            (station_rst_n),
    .scan_en          (scan_en),
    .eg_valid         (eg_valid),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_cfg           (eg_cfg),
    .eg_uplinks       (eg_uplinks),
    .eg_data          (eg_data),
    .eg_credit        (eg_credit),
    .up_valid         (up_valid),
    .up_first         (up_first),
    .up_last          (up_last),
    .up_port          (up_port),
    .up_data          (up_data),
    .up_credit        (up_credit),
    .up_reset         (up_reset),
    .config_free      (config_free),
    .config_take      (config_take),
    .head_data        (head_data),
    .response_request (response_request),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .uplink_ready     (uplink_ready)
  );

  llr_cfg_unit u_cfg (
    .clk               (clk),
    .rst_n             (station_rst_n),
    .scan_en           (scan_en),
    .config_take       (config_take),
    .head_data         (head_data),
    .config_free       (config_free),
    .station_req_valid (station_req_valid),
    .station_req_write (station_req_write),
    .station_req_addr  (station_req_addr),
    .station_req_wdata (station_req_wdata),
    .station_rsp_valid (station_rsp_valid),
    .station_rsp_rdata (station_rsp_rdata),
    .uplink_ready      (uplink_ready),
    .response_request  (response_request),
    .response_data     (response_data),
    .response_taken    (response_taken)
  );

  for (genvar t = 0; t < 8; t++) begin : g_station
    llr_cfg_station u_cfg_station (
      .clk            (clk),
      .rst_n          (station_rst_n),
      .unit_req_valid (station_req_valid[t]),
      .unit_req_write (station_req_write),
      .unit_req_addr  (station_req_addr),
      .unit_req_wdata (station_req_wdata),
      .unit_rsp_valid (station_rsp_valid[t]),
      .unit_rsp_rdata (station_rsp_rdata[32*t +: 32]),
      .cfg_req_valid  (cfg_req_valid[t]),
      .cfg_req_write  (cfg_req_write[t]),
      .cfg_req_addr   (cfg_req_addr[7*t +: 7]),
      .cfg_req_wdata  (cfg_req_wdata[32*t +: 32]),
      .cfg_rsp_valid  (cfg_rsp_valid[t]),
      .cfg_rsp_rdata  (cfg_rsp_rdata[32*t +: 32])
    );
  end

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, name);
    end
  endtask

  // errors found by the models, reported once per test
  int model_errors = 0;

  task automatic model_error(input string text);
    model_errors++;
    if (model_errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // third reset stage as seen by a slice; low before an edge means that edge resets
  logic slice_rst_n;

  always @(posedge clk) begin
    slice_rst_n <= station_rst_n;
  end

  // slice egress models: output register, credit register and counter from 6
  // plain ring buffers, because queues inside arrays lose entries on pop in this simulator
  localparam int RING = 4096;
  beat_t     send_ring [8][RING];
  int        send_head [8];
  int        send_tail [8];
  expected_t expect_ring [8][8][RING];
  int        expect_head [8][8];
  int        expect_tail [8][8];
  int        egress_count [8];
  logic      credit_q [8];
  int        gap_percent [8];
  int        eg_beats [8];
  int        eg_sample_cycle [8];
  int        config_sample_cycle [8];

  bit    send;
  beat_t beat;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!slice_rst_n) begin
        egress_count[p] = 6;
        credit_q[p] <= 1'b0;
        eg_valid[p] <= 1'b0;
        send_head[p] = send_tail[p];
      end else begin
        send = send_head[p] != send_tail[p] && egress_count[p] > 0 && $urandom_range(99) >= gap_percent[p];
        egress_count[p] = egress_count[p] - int'(send) + int'(credit_q[p]);
        credit_q[p] <= eg_credit[p];
        eg_valid[p] <= send;
        if (send) begin
          beat = send_ring[p][send_head[p] % RING];
          send_head[p]++;
          eg_first[p] <= beat.first;
          eg_last[p] <= beat.last;
          eg_cfg[p] <= beat.cfg;
          eg_uplinks[8*p +: 8] <= beat.uplinks;
          eg_data[128*p +: 128] <= beat.data;
          eg_beats[p]++;
          eg_sample_cycle[p] = cycle + 1;
          if (beat.cfg && beat.first) begin
            config_sample_cycle[p] = cycle + 1;
          end
          if (!beat.cfg) begin
            for (int u = 0; u < 8; u++) begin
              if (beat.uplinks[u]) begin
                expect_ring[u][p][expect_tail[u][p] % RING] = {beat.first, beat.last, beat.data};
                expect_tail[u][p]++;
              end
            end
          end
        end
      end
    end
  end

  // fake slice register files, response two cycles after the request
  logic [31:0] register_file [8][128];
  logic [31:0] shadow_file [8][128];
  logic        fake_req_q [8];
  logic        fake_write_q [8];
  logic [6:0]  fake_addr_q [8];
  logic [31:0] fake_wdata_q [8];
  int          slice_accesses [8];

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!slice_rst_n) begin
        fake_req_q[t] <= 1'b0;
        cfg_rsp_valid[t] <= 1'b0;
      end else begin
        fake_req_q[t] <= cfg_req_valid[t];
        cfg_rsp_valid[t] <= fake_req_q[t];
        if (fake_req_q[t]) begin
          slice_accesses[t]++;
          cfg_rsp_rdata[32*t +: 32] <= fake_write_q[t] ? 32'd0 : register_file[t][fake_addr_q[t]];
          if (fake_write_q[t]) begin
            register_file[t][fake_addr_q[t]] <= fake_wdata_q[t];
          end
        end
      end
      fake_write_q[t] <= cfg_req_write[t];
      fake_addr_q[t] <= cfg_req_addr[7*t +: 7];
      fake_wdata_q[t] <= cfg_req_wdata[32*t +: 32];
    end
  end

  // the registered request of the configuration unit follows its offer
  logic [7:0] offer_request;
  logic [2:0] request_uplink [8];

  always @(posedge clk) begin
    offer_request = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (u_cfg.offer[p] && u_cfg.ready[p]) begin
        offer_request = 8'(1) << request_uplink[p];
      end
      if (config_take[p]) begin
        request_uplink[p] <= head_data[128*p + 56 +: 3];
      end
    end
    if (slice_rst_n && (response_request != offer_request || $countones(u_cfg.offer) != 1)) begin
      model_error($sformatf("response request %b, offer %b wants %b", response_request, u_cfg.offer, offer_request));
    end
  end

  // one access at a time on the whole bus
  always @(posedge clk) begin
    if (slice_rst_n && $countones(cfg_req_valid) > 1) begin
      model_error("two configuration requests in one cycle");
    end
  end

  // central crossbar model: credits, scoreboard and grant counts
  int        credit_mode [8];
  int        credit_pool [8];
  int        credits_given [8];
  int        credits_lagged [8];
  int        received [8];
  int        grants [8][9];
  int        up_sample_cycle [8];
  bit        manual_credit [8];
  logic      up_reset_seen;
  response_t response_expect [int];
  int        response_cycle [int];

  int           source;
  int           tag;
  logic [127:0] data;
  expected_t    front;

  always @(posedge clk) begin
    up_reset_seen <= up_reset;
    for (int u = 0; u < 8; u++) begin
      credits_lagged[u] = credits_given[u];
      if (up_credit[u] && slice_rst_n) begin
        credits_given[u]++;
      end
      if (up_valid[u]) begin
        source = int'(up_port[4*u +: 4]);
        data = up_data[128*u +: 128];
        received[u]++;
        up_sample_cycle[u] = cycle;
        if (received[u] > credits_lagged[u]) begin
          model_error($sformatf("uplink %0d sent beyond its credit", u));
        end
        if (source == 8) begin
          tag = int'(data[127:96]);
          grants[u][8]++;
          if (!up_first[u] || !up_last[u]) begin
            model_error("response without first and last");
          end
          if (!response_expect.exists(tag)) begin
            model_error($sformatf("unexpected response tag %0h on uplink %0d", tag, u));
          end else begin
            if (response_expect[tag].uplink != 3'(u) || response_expect[tag].data != data) begin
              model_error($sformatf("response tag %0h: got %h on %0d, expected %h on %0d", tag, data, u, response_expect[tag].data, response_expect[tag].uplink));
            end
            response_cycle[tag] = cycle;
            response_expect.delete(tag);
          end
        end else if (source > 8) begin
          model_error("bad source");
        end else begin
          grants[u][source]++;
          if (expect_head[u][source] == expect_tail[u][source]) begin
            model_error($sformatf("uplink %0d: beat from port %0d not expected", u, source));
          end else begin
            front = expect_ring[u][source][expect_head[u][source] % RING];
            expect_head[u][source]++;
            if (front != {up_first[u], up_last[u], data}) begin
              model_error($sformatf("uplink %0d: port %0d beat out of order or corrupted: got %h expected %h", u, source, {up_first[u], up_last[u], data}, front));
            end
          end
        end
        if (credit_mode[u] != CREDIT_MANUAL) begin
          credit_pool[u]++;
        end
      end

      // a reset edge loses the state on both sides
      if (!slice_rst_n) begin
        credits_given[u] = 0;
        received[u] = 0;
        for (int p = 0; p < 8; p++) begin
          expect_head[u][p] = expect_tail[u][p];
        end
      end

      // full credit back once up_reset has fallen
      if (up_reset_seen && !up_reset && credit_mode[u] != CREDIT_MANUAL) begin
        credit_pool[u] = FREE_CREDITS;
      end
      if (up_reset) begin
        credit_pool[u] = 0;
      end

      if (credit_mode[u] == CREDIT_MANUAL) begin
        up_credit[u] <= manual_credit[u];
      end else if (credit_pool[u] > 0 && credit_mode[u] != CREDIT_WITHHELD && (credit_mode[u] != CREDIT_RANDOM || $urandom_range(2) == 0)) begin
        up_credit[u] <= 1'b1;
        credit_pool[u]--;
      end else begin
        up_credit[u] <= 1'b0;
      end
    end
    if (!slice_rst_n) begin
      response_expect.delete();
    end
  end

  // credits the cluster holds on an uplink: its counter and its credit pin register
  function automatic int credits_held(input int u);
    case (u)
      0: return int'(u_spine.g_uplink[0].u_allocator.credit_count) + int'(u_spine.g_uplink[0].u_allocator.credit_q);
      1: return int'(u_spine.g_uplink[1].u_allocator.credit_count) + int'(u_spine.g_uplink[1].u_allocator.credit_q);
      2: return int'(u_spine.g_uplink[2].u_allocator.credit_count) + int'(u_spine.g_uplink[2].u_allocator.credit_q);
      3: return int'(u_spine.g_uplink[3].u_allocator.credit_count) + int'(u_spine.g_uplink[3].u_allocator.credit_q);
      4: return int'(u_spine.g_uplink[4].u_allocator.credit_count) + int'(u_spine.g_uplink[4].u_allocator.credit_q);
      5: return int'(u_spine.g_uplink[5].u_allocator.credit_count) + int'(u_spine.g_uplink[5].u_allocator.credit_q);
      6: return int'(u_spine.g_uplink[6].u_allocator.credit_count) + int'(u_spine.g_uplink[6].u_allocator.credit_q);
      7: return int'(u_spine.g_uplink[7].u_allocator.credit_count) + int'(u_spine.g_uplink[7].u_allocator.credit_q);
      default: return -1;
    endcase
  endfunction

  // stimulus
  int flit_id = 0;

  task automatic queue_flit(input int p, input logic [7:0] uplinks);
    flit_id++;
    for (int b = 0; b < 16; b++) begin
      automatic beat_t beat;
      beat.first = b == 0;
      beat.last = b == 15;
      beat.cfg = 1'b0;
      beat.uplinks = uplinks;
      beat.data = {32'(flit_id), 8'(p), 8'(b), 16'($urandom), 32'($urandom), 32'($urandom)};
      send_ring[p][send_tail[p] % RING] = beat;
      send_tail[p]++;
    end
  endtask

  task automatic queue_config(input int p, input bit write, input int target, input int address, input int uplink, input logic [31:0] wdata, input logic [31:0] tag, input logic [9:0] seq);
    automatic response_t response;
    automatic logic [31:0] rdata;
    for (int b = 0; b < 16; b++) begin
      automatic beat_t beat;
      beat.first = b == 0;
      beat.last = b == 15;
      beat.cfg = 1'b1;
      beat.uplinks = 8'd0;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      if (b == 0) begin
        beat.data = {tag, wdata, 5'd0, 3'(uplink), 1'b0, 7'(address), 5'd0, 3'(target), 7'd0, write, 8'd0, 6'd0, seq, 8'hF0};
      end
      send_ring[p][send_tail[p] % RING] = beat;
      send_tail[p]++;
    end
    rdata = write ? 32'd0 : shadow_file[target][address];
    if (write) begin
      shadow_file[target][address] = wdata;
    end
    response.uplink = 3'(uplink);
    response.data = {tag, rdata, 8'd0, 6'd0, seq[9:8], seq[7:0], 1'b0, 7'(address), 5'd0, 3'(target), 7'd0, write, 5'd0, 3'(p), 8'hF1};
    response_expect[int'(tag)] = response;
  endtask

  // the stimulus moves on falling edges, away from the models
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit idle();
    for (int p = 0; p < 8; p++) begin
      if (send_head[p] != send_tail[p]) return 0;
      for (int u = 0; u < 8; u++) begin
        if (expect_head[u][p] != expect_tail[u][p]) return 0;
      end
    end
    return response_expect.size() == 0;
  endfunction

  task automatic drain(input int limit, input string name);
    automatic int waited = 0;
    while (!idle() && waited < limit) begin
      tick(1);
      waited++;
    end
    tick(12);
    check(idle(), {name, ": every beat delivered"});
    check(model_errors == 0, {name, ": no scoreboard or credit error"});
    for (int p = 0; p < 8; p++) begin
      check(egress_count[p] == 6, $sformatf("%s: port %0d egress credits back at 6", name, p));
    end
    model_errors = 0;
  endtask

  task automatic clear_grants();
    for (int u = 0; u < 8; u++) begin
      for (int s = 0; s < 9; s++) begin
        grants[u][s] = 0;
      end
    end
  endtask

  task automatic set_credit_mode(input int mode);
    for (int u = 0; u < 8; u++) begin
      credit_mode[u] = mode;
    end
  endtask

  // returns after edge 0, the first edge that samples the new level
  task automatic pin_reset(input bit level);
    rst_n = level;
    tick(1);
  endtask

  initial begin
    automatic int flood_cycles;
    automatic int least;
    automatic int most;
    automatic int start_cycle;
    automatic int tags_done;

    scan_en = 1'b0;
    rst_n = 1'b0;
    eg_first = '0;
    eg_last = '0;
    eg_cfg = '0;
    eg_uplinks = '0;
    eg_data = '0;
    up_credit = '0;
    for (int u = 0; u < 8; u++) begin
      credit_mode[u] = CREDIT_MANUAL;
      manual_credit[u] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      gap_percent[p] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      for (int a = 0; a < 128; a++) begin
        register_file[t][a] = {8'(t), 8'(a), 16'h5A00};
        shadow_file[t][a] = {8'(t), 8'(a), 16'h5A00};
      end
    end
    tick(6);

    // reset release: edge 0 samples rst_n high, the logic leaves reset at edge 3
    pin_reset(1'b1);
    check(up_reset == 1'b1, "release: up_reset high after edge 0");
    // a credit in the cycle that ends with edge 2 is ignored
    manual_credit[2] = 1'b1;
    tick(1);
    check(up_reset == 1'b1, "release: up_reset high after edge 1");
    // a credit in the cycle that ends with edge 3 is the first one taken
    tick(1);
    check(up_reset == 1'b1, "release: up_reset high after edge 2");
    manual_credit[2] = 1'b0;
    tick(1);
    check(up_reset == 1'b0, "release: up_reset low in the cycle after edge 3");
    check(credits_held(2) == 1, "release: one credit counted, the earlier one ignored");
    check(credits_held(3) == 0, "release: other counters at zero");

    // one credit lets exactly one beat through
    queue_flit(4, 8'b0000_0100);
    tick(40);
    check(received[2] == 1, "credit: one beat sent on one credit");
    manual_credit[2] = 1'b1;
    tick(1);
    manual_credit[2] = 1'b0;
    tick(6);
    check(received[2] == 2, "credit: second beat on second credit");
    for (int k = 0; k < 14; k++) begin
      manual_credit[2] = 1'b1;
      tick(1);
    end
    manual_credit[2] = 1'b0;
    tick(8);
    check(credits_held(2) == 0, "credit: counter back at zero after the flit");
    for (int u = 0; u < 8; u++) begin
      credit_pool[u] = FREE_CREDITS;
      credit_mode[u] = CREDIT_FREE;
    end
    tick(24);
    check(credits_held(2) == FREE_CREDITS, "credit: counter holds the returned credit");
    drain(200, "credit");

    // contention-free latency on every port
    for (int p = 0; p < 8; p++) begin
      queue_flit(p, 8'(1 << ((p + 3) % 8)));
      tick(30);
      check(up_sample_cycle[(p + 3) % 8] - eg_sample_cycle[p] == 3, $sformatf("latency: port %0d uplink register two cycles after landing", p));
    end
    drain(200, "latency");

    // full rate through the credit loop: port p alone on uplink p
    start_cycle = cycle;
    for (int p = 0; p < 8; p++) begin
      eg_beats[p] = 0;
      for (int f = 0; f < 20; f++) begin
        queue_flit(p, 8'(1 << p));
      end
    end
    tick(330);
    for (int p = 0; p < 8; p++) begin
      check(eg_beats[p] == 320, $sformatf("credit loop: port %0d sent %0d of 320 beats in 330 cycles", p, eg_beats[p]));
    end
    drain(400, "credit loop");

    // fairness: eight ports on uplink 0
    clear_grants();
    for (int p = 0; p < 8; p++) begin
      for (int f = 0; f < 12; f++) begin
        queue_flit(p, 8'b0000_0001);
      end
    end
    flood_cycles = 0;
    while (flood_cycles < 1200) begin
      tick(1);
      flood_cycles++;
    end
    least = grants[0][0];
    most = grants[0][0];
    for (int p = 1; p < 8; p++) begin
      least = grants[0][p] < least ? grants[0][p] : least;
      most = grants[0][p] > most ? grants[0][p] : most;
    end
    check(most - least <= 1 && least > 100, $sformatf("fairness: grants per port on uplink 0 from %0d to %0d", least, most));
    drain(2000, "fairness");

    // multicast sets, empty sets and random credit returns
    set_credit_mode(CREDIT_RANDOM);
    for (int p = 0; p < 8; p++) begin
      gap_percent[p] = 20;
      for (int f = 0; f < 25; f++) begin
        queue_flit(p, 8'($urandom) & 8'($urandom));
      end
    end
    drain(20000, "multicast");
    set_credit_mode(CREDIT_FREE);
    for (int p = 0; p < 8; p++) begin
      gap_percent[p] = 0;
    end
    tick(20);

    // contention-free configuration read, landing of the request to the response on its uplink
    queue_config(5, 1'b0, 2, 9, 4, 32'd0, 32'h0F00, 10'd77);
    drain(200, "configuration latency");
    check(response_cycle[32'h0F00] - config_sample_cycle[5] == 12, $sformatf("configuration latency: response %0d cycles after the request landed", response_cycle[32'h0F00] - config_sample_cycle[5]));

    // configuration writes and reads, two flits in one cycle, one port twice
    for (int p = 0; p < 8; p++) begin
      queue_config(p, 1'b1, 7 - p, 8 * p + 1, p, 32'hC0DE_0000 + p, 32'h1000 + p, 10'(100 + p));
    end
    queue_config(3, 1'b0, 4, 25, 6, 32'hFFFF_FFFF, 32'h1100, 10'd1023);
    queue_config(3, 1'b0, 2, 0, 6, 32'd0, 32'h1101, 10'd0);
    for (int p = 0; p < 8; p++) begin
      queue_flit(p, 8'(1 << (7 - p)));
      queue_config(p, 1'b0, 7 - p, 8 * p + 1, (p + 1) % 8, 32'd0, 32'h1200 + p, 10'(300 + p));
    end
    drain(2000, "configuration");
    check(register_file[0][57] == 32'hC0DE_0007, "configuration: write reached slice 0");

    // uplink 0 starved: the other ports' responses still leave
    credit_mode[0] = CREDIT_WITHHELD;
    queue_flit(1, 8'b0000_0001);
    tick(60);
    check(uplink_ready[0] == 1'b0, "starved uplink: its credit used up");
    for (int p = 0; p < 8; p++) begin
      queue_config(p, 1'b0, p, 8 * p + 1, p == 0 ? 0 : p, 32'd0, 32'h2000 + p, 10'(p));
      queue_flit(p, p == 0 ? 8'h00 : 8'(1 << p));
    end
    for (int p = 1; p < 8; p++) begin
      queue_config(p, 1'b0, p, 8 * p + 1, 8 - p, 32'd0, 32'h2100 + p, 10'(p));
    end
    tick(600);
    tags_done = 0;
    for (int p = 1; p < 8; p++) begin
      tags_done += int'(!response_expect.exists(32'h2000 + p) && !response_expect.exists(32'h2100 + p));
    end
    check(tags_done == 7, $sformatf("starved uplink: %0d of 7 other ports answered", tags_done));
    check(response_expect.exists(32'h2000), "starved uplink: its own response waits");
    check(config_free[0] == 1'b0, "starved uplink: its port register stays busy");
    credit_mode[0] = CREDIT_FREE;
    credit_pool[0] = FREE_CREDITS;
    drain(2000, "starved uplink");

    // reset in mid-traffic; up_reset and the first credit after reset
    for (int p = 0; p < 8; p++) begin
      for (int f = 0; f < 6; f++) begin
        queue_flit(p, 8'($urandom));
      end
      queue_config(p, 1'b0, p, 3, p, 32'd0, 32'h3000 + p, 10'(p));
    end
    tick(57);
    pin_reset(1'b0);
    check(up_reset == 1'b0, "reset: up_reset low at edge 0");
    tick(2);
    check(up_reset == 1'b0, "reset: up_reset low until edge 3");
    tick(1);
    check(up_reset == 1'b1, "reset: up_reset high in the cycle after edge 3");
    check(up_valid == 8'd0 && eg_credit == 8'd0, "reset: uplinks and credits quiet after edge 3");
    set_credit_mode(CREDIT_MANUAL);
    tick(1);
    for (int u = 0; u < 8; u++) begin
      manual_credit[u] = 1'b1;
    end
    tick(20);
    check(up_reset == 1'b1, "reset: up_reset stays high");
    check(credits_held(5) == 0, "reset: credits during reset ignored");
    pin_reset(1'b1);
    tick(2);
    for (int u = 0; u < 8; u++) begin
      manual_credit[u] = 1'b0;
    end
    tick(1);
    check(up_reset == 1'b0, "reset: up_reset falls in the cycle after edge 3");
    check(credits_held(5) == 1, "reset: the credit of the cycle ending with edge 3 is counted");
    for (int u = 0; u < 8; u++) begin
      credit_pool[u] = FREE_CREDITS - 1;
      credit_mode[u] = CREDIT_FREE;
    end
    for (int p = 0; p < 8; p++) begin
      queue_flit(p, 8'($urandom) | 8'h01);
      queue_config(p, 1'b0, 7 - p, 3, 7, 32'd0, 32'h4000 + p, 10'(p));
    end
    drain(3000, "after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "spine unit bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
