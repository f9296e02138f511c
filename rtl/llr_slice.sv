module llr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [127:0] rx_data,
  output logic         txl_ack_valid,
  output logic [9:0]   txl_ack_seq,
  output logic         txl_nak_valid,
  output logic [9:0]   txl_nak_seq,
  output logic         txl_sync_req,
  output logic         eg_valid,
  output logic         eg_first,
  output logic         eg_last,
  output logic         eg_cfg,
  output logic [7:0]   eg_uplinks,
  output logic [127:0] eg_data,
  input  logic         eg_credit,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [6:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic reset_n;
  logic aligned;
  logic [3:0] expected_beat;
  logic beat_taken;
  logic in_valid;
  logic [3:0] in_beat;
  logic [127:0] in_data;

  logic ring_pop;
  logic ring_drop;
  logic [127:0] head_data;
  logic [5:0] ring_count;
  logic ring_low;
  logic ring_head_valid;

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

  logic [5:0] lookup_index;
  logic [7:0] lookup_set;
  logic route_write_en;
  logic [5:0] route_index;
  logic [7:0] route_write_data;
  logic [7:0] route_read_set;
  logic [15:0] retry_timeout;

  logic dec_valid;
  logic dec_accept;
  logic [9:0] dec_seq;
  logic [7:0] dec_uplinks;
  logic dec_cfg;
  logic [2:0] dec_fix_en;
  logic [11:0] dec_fix_beat;
  logic [11:0] dec_fix_lane;
  logic [23:0] dec_fix_mag;
  logic [9:0] next_fwd;
  logic [9:0] next_new;
  logic synchronized;
  logic hole_outstanding;
  logic [5:0] hole_lead;
  logic advance;
  logic ack_due;
  logic [1:0] event_corrected;
  logic event_uncorrectable;
  logic event_crc_failed;
  logic event_duplicate;
  logic event_out_of_window;
  logic event_unsynced;

  logic wr_req;
  logic wr_first;
  logic [5:0] wr_slot;
  logic [3:0] wr_beat;
  logic [127:0] wr_data;
  logic wr_grant;
  logic rd_req;
  logic [5:0] rd_slot;
  logic [3:0] rd_beat;
  logic rd_grant;
  logic rd_valid;
  logic [127:0] rd_data;

  logic take;
  logic space_avail;
  logic push_valid;
  logic push_first;
  logic push_last;
  logic push_cfg;
  logic [7:0] push_uplinks;
  logic [127:0] push_data;

  // third reset stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input register and beat count; rx_first is used only to find the first boundary
  assign beat_taken = rx_valid && (aligned || rx_first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
      expected_beat <= '0;
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_taken;
      if (beat_taken) begin
        aligned <= 1'b1;
        expected_beat <= (aligned ? expected_beat : 4'd0) + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= aligned ? expected_beat : 4'd0;
    in_data <= rx_data;
  end

  llr_rx_ring u_rx_ring (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .wr_valid   (in_valid),
    .wr_data    (in_data),
    .pop        (ring_pop),
    .drop       (ring_drop),
    .head_data  (head_data),
    .count      (ring_count),
    .head_valid (ring_head_valid)
  );

  llr_fec_decoder u_fec (
    .clk               (clk),
    .rst_n             (reset_n),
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

  llr_crc_checker u_crc (
    .clk            (clk),
    .rst_n          (reset_n),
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

  llr_replay_ctrl u_replay (
    .clk                 (clk),
    .rst_n               (reset_n),
    .fix_valid           (fix_valid),
    .fix_uncorrectable   (fix_uncorrectable),
    .fix_en              (fix_en),
    .fix_beat            (fix_beat),
    .fix_lane            (fix_lane),
    .fix_mag             (fix_mag),
    .hdr_valid           (hdr_valid),
    .hdr                 (hdr),
    .crc_valid           (crc_valid),
    .crc_ok              (crc_ok),
    .route_index         (lookup_index),
    .route_set           (lookup_set),
    .retry_timeout       (retry_timeout),
    .advance             (advance),
    .ack_due             (ack_due),
    .dec_valid           (dec_valid),
    .dec_accept          (dec_accept),
    .dec_seq             (dec_seq),
    .dec_uplinks         (dec_uplinks),
    .dec_cfg             (dec_cfg),
    .dec_fix_en          (dec_fix_en),
    .dec_fix_beat        (dec_fix_beat),
    .dec_fix_lane        (dec_fix_lane),
    .dec_fix_mag         (dec_fix_mag),
    .next_fwd            (next_fwd),
    .next_new            (next_new),
    .synchronized        (synchronized),
    .hole_outstanding    (hole_outstanding),
    .hole_lead           (hole_lead),
    .txl_ack_valid       (txl_ack_valid),
    .txl_ack_seq         (txl_ack_seq),
    .txl_nak_valid       (txl_nak_valid),
    .txl_nak_seq         (txl_nak_seq),
    .txl_sync_req        (txl_sync_req),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_crc_failed    (event_crc_failed),
    .event_duplicate     (event_duplicate),
    .event_out_of_window (event_out_of_window),
    .event_unsynced      (event_unsynced)
  );

  llr_forward_engine u_engine (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_accept   (dec_accept),
    .dec_seq      (dec_seq),
    .dec_uplinks  (dec_uplinks),
    .dec_cfg      (dec_cfg),
    .dec_fix_en   (dec_fix_en),
    .dec_fix_beat (dec_fix_beat),
    .dec_fix_lane (dec_fix_lane),
    .dec_fix_mag  (dec_fix_mag),
    .next_fwd     (next_fwd),
    .advance      (advance),
    .head_data    (head_data),
    .ring_count   (ring_count),
    .ring_write   (in_valid),
    .ring_low     (ring_low),
    .ring_pop     (ring_pop),
    .ring_drop    (ring_drop),
    .wr_req       (wr_req),
    .wr_first     (wr_first),
    .wr_slot      (wr_slot),
    .wr_beat      (wr_beat),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .rd_req       (rd_req),
    .rd_slot      (rd_slot),
    .rd_beat      (rd_beat),
    .rd_grant     (rd_grant),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .space_avail  (space_avail),
    .take         (take),
    .push_valid   (push_valid),
    .push_first   (push_first),
    .push_last    (push_last),
    .push_cfg     (push_cfg),
    .push_uplinks (push_uplinks),
    .push_data    (push_data)
  );

  llr_wait_buffer u_wait_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ring_low       (ring_low),
    .replay_awaited (hole_outstanding),
    .hole_lead      (hole_lead),
    .advance        (advance),
    .wr_req         (wr_req),
    .wr_first       (wr_first),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .rd_req         (rd_req),
    .rd_slot        (rd_slot),
    .rd_beat        (rd_beat),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  llr_route_table u_route (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_en     (route_write_en),
    .write_index  (route_index),
    .write_data   (route_write_data),
    .lookup_index (lookup_index),
    .lookup_set   (lookup_set),
    .read_index   (route_index),
    .read_set     (route_read_set)
  );

  llr_egress_queue #(
    .EGRESS_DEPTH (6)
  ) u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .take         (take),
    .advance      (advance),
    .space_avail  (space_avail),
    .push_valid   (push_valid),
    .push_first   (push_first),
    .push_last    (push_last),
    .push_cfg     (push_cfg),
    .push_uplinks (push_uplinks),
    .push_data    (push_data),
    .credit       (eg_credit),
    .ack_due      (ack_due),
    .eg_valid     (eg_valid),
    .eg_first     (eg_first),
    .eg_last      (eg_last),
    .eg_cfg       (eg_cfg),
    .eg_uplinks   (eg_uplinks),
    .eg_data      (eg_data)
  );

  llr_slice_regs u_regs (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .route_write_en      (route_write_en),
    .route_index         (route_index),
    .route_write_data    (route_write_data),
    .route_read_set      (route_read_set),
    .next_fwd            (next_fwd),
    .next_new            (next_new),
    .synchronized        (synchronized),
    .hole_outstanding    (hole_outstanding),
    .retry_timeout       (retry_timeout),
    .event_forwarded     (ack_due),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_crc_failed    (event_crc_failed),
    .event_nak           (txl_nak_valid),
    .event_duplicate     (event_duplicate),
    .event_out_of_window (event_out_of_window),
    .event_unsynced      (event_unsynced)
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // Gate-level runs of the top start every register at random, the slice's reset stage
  // too, so in simulation the checks wait until reset has been low for four cycles in a
  // row. Synthesis reads the checks in their first form, which keeps its netlist as it
  // was when the outline was frozen.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(ring_pop && !ring_head_valid))
        else $error("ring read while empty");
      assert (!(ring_drop && ring_count < 6'd16))
        else $error("ring drop of a partial flit");
    end
  end
`else
  logic [2:0] reset_low_cycles = 3'd0;
  logic       reset_seen;

  assign reset_seen = reset_low_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low_cycles <= reset_n ? 3'd0 : reset_low_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(ring_pop && !ring_head_valid))
        else $error("ring read while empty");
      assert (!(ring_drop && ring_count < 6'd16))
        else $error("ring drop of a partial flit");
    end
  end
`endif

endmodule
