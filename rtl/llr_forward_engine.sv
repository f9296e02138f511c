module llr_forward_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_valid,
  input  logic         dec_accept,
  input  logic [9:0]   dec_seq,
  input  logic [7:0]   dec_uplinks,
  input  logic         dec_cfg,
  input  logic [2:0]   dec_fix_en,
  input  logic [11:0]  dec_fix_beat,
  input  logic [11:0]  dec_fix_lane,
  input  logic [23:0]  dec_fix_mag,
  input  logic [9:0]   next_fwd,
  output logic         advance,
  input  logic [127:0] head_data,
  input  logic [5:0]   ring_count,
  input  logic         ring_write,
  output logic         ring_low,
  output logic         ring_pop,
  output logic         ring_drop,
  output logic         wr_req,
  output logic         wr_first,
  output logic [5:0]   wr_slot,
  output logic [3:0]   wr_beat,
  output logic [127:0] wr_data,
  input  logic         wr_grant,
  output logic         rd_req,
  output logic [5:0]   rd_slot,
  output logic [3:0]   rd_beat,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         space_avail,
  output logic         take,
  output logic         push_valid,
  output logic         push_first,
  output logic         push_last,
  output logic         push_cfg,
  output logic [7:0]   push_uplinks,
  output logic [127:0] push_data
);

  // a held flit and at most one flit behind it; a longer hold lets repeated
  // spills grow the ring without bound
  localparam int HOLD_LIMIT = 32;

  // a flit awaiting its verdict and the arrivals of its four verdict cycles;
  // an overtake in the wait buffer adds at most 27 beats to it
  localparam int OVERTAKE_LIMIT = 20;

  typedef struct packed {
    logic        accept;
    logic [9:0]  seq;
    logic [7:0]  uplinks;
    logic        cfg;
    logic [2:0]  fix_en;
    logic [11:0] fix_beat;
    logic [11:0] fix_lane;
    logic [23:0] fix_mag;
  } action_t;

  typedef enum logic [1:0] {
    MODE_WAIT,
    MODE_CUT,
    MODE_STORE
  } mode_t;

  action_t incoming;
  action_t pending [2];
  action_t pending_head;
  action_t current;
  logic [1:0] pending_clk;
  logic [1:0] pending_count;
  logic pending_read;
  logic pending_write;
  logic push_pending;
  logic current_clk;
  logic current_valid;
  logic current_free;
  logic current_done;
  logic load_pending;
  logic load_incoming;
  mode_t mode;
  logic [3:0] beat;
  logic written;
  logic last_beat;
  logic is_next;
  logic is_after;
  logic accepting;
  logic waiting;
  logic start_cut;
  logic hold;
  logic start_store;
  logic cutting;
  logic cut_push;
  logic spill;
  logic storing;
  logic [127:0] fixed_data;
  logic [9:0] forward;
  logic [9:0] forward_after;
  logic [9:0] forward_second;
  logic [2:0] pending_order;
  logic [2:0] incoming_order;
  logic [2:0] current_order;
  logic [2:0] order;
  logic [63:0] complete;
  logic complete_set;
  logic complete_next;
  logic stalled;
  logic [5:0] ring_filled;
  logic ring_over;
  logic engine_active;
  logic [3:0] engine_beat;
  logic [7:0] engine_uplinks;
  logic engine_cfg;
  logic [7:0] read_uplinks;
  logic read_cfg;
  logic info_due;
  logic [63:0][8:0] slot_info;
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_last;
  logic [2:0] read_cfg_stage;
  logic [2:0][7:0] read_uplinks_stage;
  logic in_flight;

  assign incoming = '{
    accept:   dec_accept,
    seq:      dec_seq,
    uplinks:  dec_uplinks,
    cfg:      dec_cfg,
    fix_en:   dec_fix_en,
    fix_beat: dec_fix_beat,
    fix_lane: dec_fix_lane,
    fix_mag:  dec_fix_mag
  };

  // decided flits waiting for the ring head
  assign current_free = !current_valid || current_done;
  assign load_pending = current_free && pending_count != 2'd0;
  assign load_incoming = current_free && pending_count == 2'd0 && dec_valid;
  assign push_pending = dec_valid && !load_incoming;
  assign pending_head = pending[pending_read];

  for (genvar i = 0; i < 2; i++) begin : g_pending
    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_pending && pending_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[i])
    );

    action_t value;

    always_ff @(posedge pending_clk[i]) begin
      value <= incoming;
    end

    assign pending[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_read <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      pending_count <= pending_count + 2'(push_pending) - 2'(load_pending);
      if (push_pending)
        pending_write <= !pending_write;
      if (load_pending)
        pending_read <= !pending_read;
    end
  end

  // flit at the ring head
  llr_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_pending || load_incoming),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= load_pending ? pending_head : incoming;
  end

  assign last_beat = beat == 4'd15;
  assign accepting = current_valid && current.accept;
  assign waiting = accepting && mode == MODE_WAIT;

  // ring above the hold limit, registered from its next count
  assign ring_filled = ring_count + 6'(ring_write);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_over <= 1'b0;
    else if (ring_drop)
      ring_over <= ring_filled > 6'(HOLD_LIMIT + 16);
    else if (ring_pop)
      ring_over <= ring_filled > 6'(HOLD_LIMIT + 1);
    else
      ring_over <= ring_filled > 6'(HOLD_LIMIT);
  end

  // ring within the overtake limit, likewise
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_low <= 1'b1;
    else if (ring_drop)
      ring_low <= ring_filled <= 6'(OVERTAKE_LIMIT + 16);
    else if (ring_pop)
      ring_low <= ring_filled <= 6'(OVERTAKE_LIMIT + 1);
    else
      ring_low <= ring_filled <= 6'(OVERTAKE_LIMIT);
  end

  // engine copy of next_fwd
  // The copy is next_fwd of the cycle before plus the advance, so that next_fwd
  // reaches no gate enable. It lags a sync load by a cycle, when the port has
  // nothing accepted or stored yet.
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward <= '0;
    else
      forward <= next_fwd + 10'(advance);
  end

  assign forward_after = forward + 10'd1;
  assign forward_second = forward + 10'd2;

  // order of the flit at the head against forward, registered from the values
  // of the next cycle: bit 0 is the next flit, bit 1 the one after, bit 2 the
  // one after that
  assign pending_order = {pending_head.seq == forward_second, pending_head.seq == forward_after, pending_head.seq == forward};
  assign incoming_order = {dec_seq == forward_second, dec_seq == forward_after, dec_seq == forward};
  assign current_order = {current.seq == forward_second, is_after, is_next};

  always_comb begin
    if (load_pending)
      order = pending_order;
    else if (load_incoming)
      order = incoming_order;
    else
      order = current_order;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_next <= 1'b0;
      is_after <= 1'b0;
    end else begin
      is_next <= advance ? order[1] : order[0];
      is_after <= advance ? order[2] : order[1];
    end
  end

  // cut through, hold, or store; a held flit goes to its slot as soon as the
  // engine is refused a beat or the ring passes the hold limit
  assign stalled = complete_next && !space_avail;
  assign start_cut = waiting && is_next && !engine_active && !in_flight;
  assign hold = waiting && (is_next ? (engine_active || in_flight) : (is_after && (engine_active || complete_next) && !stalled && !ring_over));
  assign start_store = waiting && !start_cut && !hold;
  assign cutting = start_cut || (accepting && mode == MODE_CUT);
  assign cut_push = cutting && space_avail;
  assign spill = cutting && !space_avail;
  assign storing = start_store || spill || (accepting && mode == MODE_STORE);

  assign ring_drop = current_valid && !current.accept;
  assign ring_pop = cut_push || (storing && wr_grant);
  assign current_done = ring_drop || (ring_pop && last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      mode <= MODE_WAIT;
      beat <= '0;
      written <= 1'b0;
    end else if (current_free) begin
      current_valid <= load_pending || load_incoming;
      mode <= MODE_WAIT;
      beat <= '0;
      written <= 1'b0;
    end else begin
      if (storing)
        mode <= MODE_STORE;
      else if (cutting)
        mode <= MODE_CUT;
      if (ring_pop)
        beat <= beat + 1'b1;
      if (storing && wr_grant)
        written <= 1'b1;
    end
  end

  llr_beat_fix u_fix (
    .beat       (head_data),
    .beat_index (beat),
    .fix_en     (current.fix_en),
    .fix_beat   (current.fix_beat),
    .fix_lane   (current.fix_lane),
    .fix_mag    (current.fix_mag),
    .fixed      (fixed_data)
  );

  assign wr_req = storing;
  assign wr_first = !written;
  assign wr_slot = current.seq[5:0];
  assign wr_beat = beat;
  assign wr_data = fixed_data;

  // stored flits, with the complete bit of slot forward registered
  assign complete_set = storing && wr_grant && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      complete_next <= 1'b0;
    end else begin
      if (advance)
        complete[forward[5:0]] <= 1'b0;
      if (complete_set)
        complete[current.seq[5:0]] <= 1'b1;
      if (advance)
        complete_next <= complete[forward_after[5:0]] || (complete_set && is_after);
      else
        complete_next <= complete_next || (complete_set && is_next);
    end
  end

  // uplink set and flag of each flit, one clock gate a slot
  // They are written in the first cycle of every accepted flit at the head,
  // stored or not, so that the gate enables come from registers alone. The
  // slot is free then because the flit lies in the window.
  always_ff @(posedge clk) begin
    if (!rst_n)
      info_due <= 1'b0;
    else
      info_due <= load_pending || load_incoming;
  end

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic slot_clk;
    logic [8:0] value;

    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (info_due && current.accept && current.seq[5:0] == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= {current.uplinks, current.cfg};
    end

    assign slot_info[s] = value;
  end

  // reads of flit forward from its slot, once its last beat is written
  assign rd_req = complete_next && space_avail;
  assign rd_slot = forward[5:0];
  assign rd_beat = engine_active ? engine_beat : 4'd0;
  assign read_uplinks = engine_active ? engine_uplinks : slot_info[forward[5:0]][8:1];
  assign read_cfg = engine_active ? engine_cfg : slot_info[forward[5:0]][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
    end else begin
      if (rd_grant)
        engine_active <= rd_beat != 4'd15;
      if (spill)
        engine_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      engine_beat <= rd_beat + 1'b1;
      engine_uplinks <= read_uplinks;
      engine_cfg <= read_cfg;
    end
    if (spill) begin
      engine_beat <= beat;
      engine_uplinks <= current.uplinks;
      engine_cfg <= current.cfg;
    end
  end

  assign advance = (cut_push && last_beat) || (rd_grant && rd_beat == 4'd15);

  // beats in flight from the macros
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= '0;
    else
      read_valid <= {read_valid[1:0], rd_grant};
  end

  always_ff @(posedge clk) begin
    read_first <= {read_first[1:0], rd_beat == 4'd0};
    read_last <= {read_last[1:0], rd_beat == 4'd15};
    read_cfg_stage <= {read_cfg_stage[1:0], read_cfg};
    read_uplinks_stage <= {read_uplinks_stage[1:0], read_uplinks};
  end

  assign in_flight = |read_valid;

  // beats to the egress queue
  assign take = cut_push || rd_grant;
  assign push_valid = cut_push || read_valid[2];
  assign push_data = read_valid[2] ? rd_data : fixed_data;
  assign push_first = read_valid[2] ? read_first[2] : beat == 4'd0;
  assign push_last = read_valid[2] ? read_last[2] : last_beat;
  assign push_cfg = read_valid[2] ? read_cfg_stage[2] : current.cfg;
  assign push_uplinks = read_valid[2] ? read_uplinks_stage[2] : current.uplinks;

  // Gate-level runs of the top start every register at random, so in simulation the
  // checks wait until reset has been low for four cycles in a row. Synthesis reads the
  // checks in their first form, which keeps its netlist as it was at the freeze.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_valid[2] == rd_valid)
        else $error("wait-buffer read data out of step");
      assert (!(cut_push && read_valid[2]))
        else $error("cut-through beat meets a stored beat");
      assert (!(push_pending && !load_pending && pending_count == 2'd2))
        else $error("decision queue overflow");
      assert (!(accepting || engine_active || complete_next) || forward == next_fwd)
        else $error("engine copy of next_fwd out of step");
      assert (complete_next == complete[next_fwd[5:0]])
        else $error("registered complete bit out of step");
      assert (!accepting || (is_next == (current.seq == next_fwd) && is_after == (current.seq == next_fwd + 1'b1)))
        else $error("registered flit order out of step");
    end
  end
`else
  logic [2:0] reset_low_cycles = 3'd0;
  logic       reset_seen;

  assign reset_seen = reset_low_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low_cycles <= rst_n ? 3'd0 : reset_low_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (read_valid[2] == rd_valid)
        else $error("wait-buffer read data out of step");
      assert (!(cut_push && read_valid[2]))
        else $error("cut-through beat meets a stored beat");
      assert (!(push_pending && !load_pending && pending_count == 2'd2))
        else $error("decision queue overflow");
      assert (!(accepting || engine_active || complete_next) || forward == next_fwd)
        else $error("engine copy of next_fwd out of step");
      assert (complete_next == complete[next_fwd[5:0]])
        else $error("registered complete bit out of step");
      assert (!accepting || (is_next == (current.seq == next_fwd) && is_after == (current.seq == next_fwd + 1'b1)))
        else $error("registered flit order out of step");
    end
  end
`endif

endmodule
