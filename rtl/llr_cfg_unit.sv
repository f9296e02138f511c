module llr_cfg_unit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    config_take,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1023:0] head_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]    config_free,
  output logic [7:0]    station_req_valid,
  output logic          station_req_write,
  output logic [6:0]    station_req_addr,
  output logic [31:0]   station_req_wdata,
  input  logic [7:0]    station_rsp_valid,
  input  logic [255:0]  station_rsp_rdata,
  input  logic [7:0]    uplink_ready,
  output logic [7:0]    response_request,
  output logic [127:0]  response_data,
  input  logic          response_taken
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  logic             rst_n_q;
  logic [7:0][1:0]  state;
  logic [7:0]       write;
  logic [7:0][2:0]  target;
  logic [7:0][6:0]  address;
  logic [7:0][7:0]  uplink;
  logic [7:0][9:0]  seq;
  logic [7:0][31:0] tag;
  logic [7:0][31:0] data;
  logic [7:0]       pending;
  logic [7:0]       ready;
  logic [7:0]       capture;

  logic             access_busy;
  logic             launch;
  logic [2:0]       access_port;
  logic [7:0]       access_after;
  logic [7:0]       access_masked;
  logic [7:0]       access_candidates;
  logic [7:0]       access_pick;
  logic [2:0]       access_index;
  logic             start;
  logic             response_arrived;
  logic [31:0]      response_rdata;
  logic [31:0]      returned_data;

  logic [7:0]       offer;
  logic [2:0]       offer_port;
  logic [3:0]       starve_count;
  logic             response_valid;
  logic             offer_ready;
  logic             hold;
  logic             hold_if_waiting;
  logic [7:0]       offer_after;
  logic             offer_below;
  logic [7:0]       offer_uplink;
  logic [1:0][7:0]  offer_candidates;
  logic [1:0][7:0]  offer_masked;
  logic [1:0][7:0]  offer_pick;
  logic [1:0]       offer_move;
  logic [1:0][7:0]  offer_next;
  logic [1:0][7:0]  request_next;
  logic [1:0][7:0]  pick_uplink;
  logic [1:0][7:0]  ready_next;
  logic [127:0]     offer_fields;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // request registers, each with one gate for the request fields and one for
  // the data word, which holds the write data and then the read data
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        fields_clk;
    logic        data_clk;
    logic        write_q;
    logic [2:0]  target_q;
    logic [6:0]  address_q;
    logic [7:0]  uplink_q;
    logic [9:0]  seq_q;
    logic [31:0] tag_q;
    logic [31:0] data_q;

    llr_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (config_take[p]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    llr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (config_take[p] | capture[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge fields_clk) begin
      seq_q <= head_data[128*p + 8 +: 10];
      write_q <= head_data[128*p + 32];
      target_q <= head_data[128*p + 40 +: 3];
      address_q <= head_data[128*p + 48 +: 7];
      uplink_q <= 8'(1) << head_data[128*p + 56 +: 3];
      tag_q <= head_data[128*p + 96 +: 32];
    end

    always_ff @(posedge data_clk) begin
      data_q <= config_take[p] ? head_data[128*p + 64 +: 32] : returned_data;
    end

    assign write[p] = write_q;
    assign target[p] = target_q;
    assign address[p] = address_q;
    assign uplink[p] = uplink_q;
    assign seq[p] = seq_q;
    assign tag[p] = tag_q;
    assign data[p] = data_q;
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      config_free[p] = state[p] == FREE;
      pending[p] = state[p] == PENDING;
      ready[p] = state[p] == READY;
      capture[p] = access_busy && response_arrived && access_port == 3'(p);
    end
  end

  // one access at a time, round robin over pending ports
  assign access_masked = pending & access_after;
  assign access_candidates = access_masked != 8'd0 ? access_masked : pending;
  assign access_pick = access_candidates & (~access_candidates + 8'd1);
  assign start = !access_busy && pending != 8'd0;

  always_comb begin
    access_index = 3'd0;
    for (int p = 0; p < 8; p++) begin
      access_index = access_index | (access_pick[p] ? 3'(p) : 3'd0);
    end
  end

  // Requests toward the stations are registered here, because the stations sit
  // far down the spine column. An access takes one cycle more for it.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      station_req_valid <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        station_req_valid[t] <= launch && target[access_port] == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    station_req_write <= write[access_port];
    station_req_addr <= address[access_port];
    station_req_wdata <= data[access_port];
  end

  // only the accessed slice answers
  always_comb begin
    response_rdata = '0;
    for (int t = 0; t < 8; t++) begin
      response_rdata = response_rdata | (station_rsp_valid[t] ? station_rsp_rdata[32*t +: 32] : 32'd0);
    end
  end

  assign response_arrived = |station_rsp_valid;
  assign returned_data = write[access_port] ? 32'd0 : response_rdata;

  // response offer, the port held one-hot in offer
  always_comb begin
    offer_port = 3'd0;
    offer_uplink = 8'd0;
    offer_fields = '0;
    for (int p = 0; p < 8; p++) begin
      offer_port = offer_port | (offer[p] ? 3'(p) : 3'd0);
      offer_uplink = offer_uplink | (offer[p] ? uplink[p] : 8'd0);
      offer_fields = offer_fields | (offer[p] ? {tag[p], data[p], 8'd0, 6'd0, seq[p][9:8], seq[p][7:0], 1'b0, address[p], 5'd0, target[p], 7'd0, write[p], 16'd0} : 128'd0);
    end
  end

  assign response_valid = response_request != 8'd0;
  assign offer_ready = (uplink_ready & response_request) != 8'd0;
  assign response_data = offer_fields | {112'd0, 5'd0, offer_port, 8'hF1};

  // A response whose uplink has had no credit for 16 cycles gives the offer to
  // the next ready port, so a starved uplink holds only its own responses.
  assign hold_if_waiting = response_valid && (offer_ready || starve_count != 4'd15);
  assign hold = hold_if_waiting && !response_taken;

  // The next offer and its request register are formed twice, for a response
  // left waiting (0) and for one taken now (1), and response_taken, which comes
  // late from the allocators, only selects between them.
  always_comb begin
    offer_below = 1'b0;
    for (int p = 0; p < 8; p++) begin
      offer_after[p] = offer_below;
      offer_below = offer_below | offer[p];
    end
    offer_candidates[0] = ready;
    offer_candidates[1] = ready & ~offer;
    for (int k = 0; k < 2; k++) begin
      offer_masked[k] = offer_candidates[k] & offer_after;
      offer_pick[k] = offer_masked[k] != 8'd0 ? offer_masked[k] & (~offer_masked[k] + 8'd1) : offer_candidates[k] & (~offer_candidates[k] + 8'd1);
      pick_uplink[k] = 8'd0;
      for (int p = 0; p < 8; p++) begin
        pick_uplink[k] = pick_uplink[k] | (offer_pick[k][p] ? uplink[p] : 8'd0);
      end
      ready_next[k] = offer_candidates[k] | capture;
      offer_move[k] = (k == 1 || !hold_if_waiting) && offer_candidates[k] != 8'd0;
      offer_next[k] = offer_move[k] ? offer_pick[k] : offer;
      request_next[k] = offer_move[k] ? pick_uplink[k] : (offer & ready_next[k]) != 8'd0 ? offer_uplink : 8'd0;
    end
  end

  // port and access state
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= '0;
      access_busy <= 1'b0;
      launch <= 1'b0;
      access_port <= 3'd0;
      access_after <= '1;
      offer <= 8'd1;
      response_request <= '0;
      starve_count <= 4'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        case (state[p])
          FREE: begin
            if (config_take[p]) begin
              state[p] <= PENDING;
            end
          end
          PENDING: begin
            if (start && access_pick[p]) begin
              state[p] <= ACTIVE;
            end
          end
          ACTIVE: begin
            if (capture[p]) begin
              state[p] <= READY;
            end
          end
          default: begin
            if (response_taken && offer[p]) begin
              state[p] <= FREE;
            end
          end
        endcase
      end

      launch <= start;
      if (start) begin
        access_busy <= 1'b1;
        access_port <= access_index;
        access_after <= ~(access_pick | (access_pick - 8'd1));
      end else if (response_arrived) begin
        access_busy <= 1'b0;
      end

      offer <= offer_next[response_taken];
      response_request <= request_next[response_taken];
      if (hold) begin
        starve_count <= offer_ready ? 4'd0 : starve_count + 4'd1;
      end else begin
        starve_count <= 4'd0;
      end
    end
  end

  // Gate-level runs start every register at random, the three reset stages up to rst_n_q
  // too, so the check waits until reset has been low for four cycles in a row. The count
  // has no load in synthesis.
  logic [2:0] reset_low_cycles = 3'd0;
  logic       reset_seen;

  assign reset_seen = reset_low_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low_cycles <= rst_n_q ? 3'd0 : reset_low_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_q && response_arrived) begin
      assert (access_busy && !launch);
    end
  end

endmodule
