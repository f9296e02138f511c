module llr_replay_ctrl #(
  parameter logic [15:0] TIMEOUT_RESET = 16'd1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fix_valid,
  input  logic         fix_uncorrectable,
  input  logic [2:0]   fix_en,
  input  logic [11:0]  fix_beat,
  input  logic [11:0]  fix_lane,
  input  logic [23:0]  fix_mag,
  input  logic         hdr_valid,
  input  logic [31:0]  hdr,
  input  logic         crc_valid,
  input  logic         crc_ok,
  output logic [5:0]   route_index,
  input  logic [7:0]   route_set,
  input  logic [15:0]  retry_timeout,
  input  logic         advance,
  input  logic         ack_due,
  output logic         dec_valid,
  output logic         dec_accept,
  output logic [9:0]   dec_seq,
  output logic [7:0]   dec_uplinks,
  output logic         dec_cfg,
  output logic [2:0]   dec_fix_en,
  output logic [11:0]  dec_fix_beat,
  output logic [11:0]  dec_fix_lane,
  output logic [23:0]  dec_fix_mag,
  output logic [9:0]   next_fwd,
  output logic [9:0]   next_new,
  output logic         synchronized,
  output logic         hole_outstanding,
  output logic [5:0]   hole_lead,
  output logic         txl_ack_valid,
  output logic [9:0]   txl_ack_seq,
  output logic         txl_nak_valid,
  output logic [9:0]   txl_nak_seq,
  output logic         txl_sync_req,
  output logic [1:0]   event_corrected,
  output logic         event_uncorrectable,
  output logic         event_crc_failed,
  output logic         event_duplicate,
  output logic         event_out_of_window,
  output logic         event_unsynced
);

  localparam logic [7:0] TYPE_CONFIG = 8'hF0;
  localparam logic [7:0] TYPE_SYNC = 8'hF8;

  logic fix_uncorrectable_q;
  logic [23:0] header;
  logic [7:0] flit_type;
  logic [9:0] seq;
  logic good;
  logic is_sync;
  logic is_config;
  logic [9:0] distance;
  logic [9:0] ahead;
  logic [3:0] distance_high;
  logic in_window;
  logic behind;
  logic beyond;
  logic claimed_hit;
  logic sync_load;
  logic accept;
  logic skip;
  logic fail;
  logic fail_replay;
  logic fail_new;
  logic unsynced_drop;
  logic duplicate;
  logic out_of_window;
  logic window_full;
  logic [63:0] claimed;
  logic [63:0] claimed_set;
  logic [63:0] claimed_clear;
  logic replay_taken;
  logic new_retried;
  logic retry_new;
  logic [9:0] next_ack;
  logic [6:0] unacked;
  logic quiet;
  logic [63:0] claimed_rotated;
  logic [6:0] outstanding;
  logic [63:0] hole_mask;
  logic [63:0] hole_vector;
  logic [9:0] hole_base;
  logic [5:0] hole_offset;
  logic [7:0] group_any;
  logic [7:0][2:0] group_low;
  logic [2:0] hole_group;
  logic [9:0] oldest_hole;
  logic advanced;
  logic lead_step;
  logic nak_fail;
  logic [9:0] nak_fail_seq;
  logic walk_active;
  logic [9:0] walk_pointer;
  logic [9:0] walk_last;
  logic walk_claimed;
  logic walk_nak;
  logic walk_step;
  logic walk_done;
  logic [15:0] timer;
  logic timer_fire;
  logic retry_nak;
  logic nak_now;
  logic [9:0] nak_seq;
  logic sync_req_now;
  logic timer_restart;
  logic header_waiting;

  // flit results held until the verdict
  always_ff @(posedge clk) begin
    if (fix_valid) begin
      fix_uncorrectable_q <= fix_uncorrectable;
      dec_fix_en <= fix_en;
      dec_fix_beat <= fix_beat;
      dec_fix_lane <= fix_lane;
      dec_fix_mag <= fix_mag;
    end
  end

  // the decoder holds hdr until the next flit, so a later crc verdict still finds it
  assign header = {hdr[29:24], hdr[17:0]};
  assign flit_type = header[7:0];
  assign seq = {header[17:16], header[15:8]};
  assign route_index = header[23:18];
  assign good = crc_ok && !fix_uncorrectable_q;
  assign is_sync = flit_type == TYPE_SYNC;
  assign is_config = flit_type == TYPE_CONFIG;

  // position against the window
  assign distance = seq - next_fwd;
  assign ahead = seq - next_new;
  assign distance_high = distance[9:6];
  assign in_window = distance_high == 4'd0;
  assign behind = distance_high == 4'hF;
  assign beyond = ahead[9:6] == 4'd0;
  assign claimed_hit = claimed[seq[5:0]];
  assign unacked = 7'(next_new - next_ack);
  assign window_full = unacked[6];

  // decision at the verdict
  assign sync_load = crc_valid && good && is_sync && !synchronized && !quiet;
  assign unsynced_drop = crc_valid && !synchronized && !sync_load;
  assign accept = crc_valid && synchronized && good && !is_sync && in_window && !claimed_hit;
  assign duplicate = crc_valid && synchronized && good && !is_sync && (behind || (in_window && claimed_hit));
  assign out_of_window = crc_valid && synchronized && good && !is_sync && !in_window && !behind;
  assign skip = accept && beyond && ahead != 10'd0;
  assign fail = crc_valid && synchronized && !good;
  assign fail_replay = fail && hole_outstanding;

  // with the window full the transmitter cannot have sent a new flit, so a
  // failed flit with no hole outstanding is a stale copy and gets no nak
  assign fail_new = fail && !hole_outstanding && !window_full;

  assign dec_valid = crc_valid;
  assign dec_accept = accept;
  assign dec_seq = seq;
  assign dec_cfg = is_config;
  assign dec_uplinks = is_config ? 8'h00 : route_set;

  // sequence state
  always_comb begin
    claimed_set = '0;
    claimed_clear = '0;
    claimed_set[seq[5:0]] = accept;
    claimed_clear[next_fwd[5:0]] = advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      next_fwd <= '0;
      next_new <= '0;
      next_ack <= '0;
      claimed <= '0;
      replay_taken <= 1'b0;
      new_retried <= 1'b0;
    end else if (sync_load) begin
      synchronized <= 1'b1;
      next_fwd <= seq;
      next_new <= seq;
      next_ack <= seq;
      claimed <= '0;
      replay_taken <= 1'b0;
      new_retried <= 1'b0;
    end else begin
      claimed <= (claimed & ~claimed_clear) | claimed_set;
      if (advance)
        next_fwd <= next_fwd + 1'b1;
      if (ack_due)
        next_ack <= next_ack + 1'b1;
      if (retry_new)
        new_retried <= 1'b1;

      // a flit at next_new after its retry may be the resend of a lost one
      if (accept && beyond) begin
        next_new <= seq + 1'b1;
        new_retried <= 1'b0;
        if (skip || !new_retried)
          replay_taken <= 1'b0;
      end

      // replay taken stays, since the lost new flits may lie beyond next_new
      if (fail_new) begin
        next_new <= next_new + 1'b1;
        new_retried <= 1'b0;
      end

      if (fail_replay)
        replay_taken <= 1'b1;
    end
  end

  // holes, found over two cycles; decisions are at least 16 cycles apart
  assign outstanding = 7'(next_new - next_fwd);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      claimed_rotated[i] = claimed[6'(i) + next_fwd[5:0]];
      hole_mask[i] = outstanding[6] || 6'(i) < outstanding[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_vector <= '0;
      hole_outstanding <= 1'b0;
    end else begin
      hole_vector <= hole_mask & ~claimed_rotated;
      hole_outstanding <= |hole_vector;
    end
  end

  // oldest hole as a tree of eight groups of eight, to keep the chain short
  function automatic logic [2:0] lowest_of_eight(logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        index = 3'(i);
    end
    return index;
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |hole_vector[8 * g +: 8];
      group_low[g] = lowest_of_eight(hole_vector[8 * g +: 8]);
    end
    hole_group = lowest_of_eight(group_any);
    hole_offset = {hole_group, group_low[hole_group]};
  end

  always_ff @(posedge clk) begin
    hole_base <= next_fwd;
    oldest_hole <= hole_base + 10'(hole_offset);
  end

  // Flits ahead of the oldest hole from the engine's flit of the next cycle, registered with
  // hole_outstanding. The hole offset counts from next_fwd of the cycle before, and advances
  // are at least 16 cycles apart, so at most one of the last two cycles advanced.
  assign lead_step = advance || advanced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      hole_lead <= '0;
    end else begin
      advanced <= advance;
      hole_lead <= (hole_offset >= 6'(lead_step)) ? hole_offset - 6'(lead_step) : 6'd0;
    end
  end

  // hole walk after a skip
  assign walk_claimed = claimed[walk_pointer[5:0]];
  assign walk_nak = walk_active && !walk_claimed && !nak_fail;
  assign walk_step = walk_active && (walk_claimed || !nak_fail);
  assign walk_done = walk_step && walk_pointer == walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n || sync_load) begin
      walk_active <= 1'b0;
    end else begin
      if (walk_done)
        walk_active <= 1'b0;
      if (skip)
        walk_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step)
      walk_pointer <= walk_pointer + 1'b1;
    if (skip) begin
      walk_last <= seq - 1'b1;
      if (!walk_active || walk_done)
        walk_pointer <= next_new;
    end
  end

  // retry timer
  assign timer_fire = timer == 16'd0;
  assign retry_nak = timer_fire && synchronized && (hole_outstanding || replay_taken);
  assign timer_restart = timer_fire || nak_now || sync_req_now || accept || sync_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      timer <= TIMEOUT_RESET - 1'b1;
    else if (timer_restart)
      timer <= retry_timeout - 1'b1;
    else
      timer <= timer - 1'b1;
  end

  // every flit is dropped until the first expiry after reset, so that sync
  // flits answering requests from before the reset have all arrived
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= 1'b1;
    else if (timer_fire)
      quiet <= 1'b0;
  end

  // one nak a cycle: failed flit, then holes, then a retry
  always_ff @(posedge clk) begin
    if (!rst_n)
      nak_fail <= 1'b0;
    else
      nak_fail <= fail_replay || fail_new;
  end

  always_ff @(posedge clk) begin
    if (fail)
      nak_fail_seq <= fail_replay ? oldest_hole : next_new;
  end

  assign nak_now = nak_fail || walk_nak || retry_nak;
  assign retry_new = retry_nak && !nak_fail && !walk_nak && !hole_outstanding;

  always_comb begin
    if (nak_fail)
      nak_seq = nak_fail_seq;
    else if (walk_nak)
      nak_seq = walk_pointer;
    else if (hole_outstanding)
      nak_seq = oldest_hole;
    else
      nak_seq = next_new;
  end

  assign sync_req_now = timer_fire && !synchronized && !sync_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txl_ack_valid <= 1'b0;
      txl_nak_valid <= 1'b0;
      txl_sync_req <= 1'b0;
    end else begin
      txl_ack_valid <= ack_due;
      txl_nak_valid <= nak_now;
      txl_sync_req <= sync_req_now;
    end
  end

  always_ff @(posedge clk) begin
    txl_ack_seq <= next_ack;
    txl_nak_seq <= nak_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
    end else begin
      if (hdr_valid)
        header_waiting <= 1'b1;
      if (crc_valid)
        header_waiting <= 1'b0;
    end
  end

  // Gate-level runs of the top start every register at random, so in simulation the
  // checks wait until reset has been low for four cycles in a row. Synthesis reads the
  // checks in their first form, which keeps its netlist as it was at the freeze.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!crc_valid || hdr_valid || header_waiting)
        else $error("crc verdict without a header");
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
      assert (!crc_valid || hdr_valid || header_waiting)
        else $error("crc verdict without a header");
    end
  end
`endif

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_corrected <= '0;
      event_uncorrectable <= 1'b0;
      event_crc_failed <= 1'b0;
      event_duplicate <= 1'b0;
      event_out_of_window <= 1'b0;
      event_unsynced <= 1'b0;
    end else begin
      event_corrected <= (crc_valid && good) ? 2'(dec_fix_en[0]) + 2'(dec_fix_en[1]) + 2'(dec_fix_en[2]) : 2'd0;
      event_uncorrectable <= crc_valid && fix_uncorrectable_q;
      event_crc_failed <= crc_valid && !fix_uncorrectable_q && !crc_ok;
      event_duplicate <= duplicate;
      event_out_of_window <= out_of_window;
      event_unsynced <= unsynced_drop;
    end
  end

endmodule
