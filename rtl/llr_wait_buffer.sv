module llr_wait_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_low,
  input  logic         replay_awaited,
  input  logic [5:0]   hole_lead,
  input  logic         advance,
  input  logic         wr_req,
  input  logic         wr_first,
  input  logic [5:0]   wr_slot,
  input  logic [3:0]   wr_beat,
  input  logic [127:0] wr_data,
  output logic         wr_grant,
  input  logic         rd_req,
  input  logic [5:0]   rd_slot,
  input  logic [3:0]   rd_beat,
  output logic         rd_grant,
  output logic         rd_valid,
  output logic [127:0] rd_data
);

  logic [3:0] write_hit;
  logic [3:0] read_hit;
  logic [3:0] read_wins;
  logic [3:0] write_wins;
  logic [3:0] reading;
  logic streaming;
  logic [4:0] writer_left;
  logic take_allowed;
  logic take;
  logic free_overtake;
  logic free_overtake_before;
  logic keep_allowed;
  logic advanced;
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [3:0][7:0] bank_addr;
  logic [3:0][127:0] bank_rdata;
  logic [127:0] write_data;
  logic write_clk;
  logic read_clk;
  logic read_pending;
  logic read_arrived;
  logic [1:0] read_bank;
  logic [1:0] arrived_bank;
  logic [63:0] unread;

  // per macro arbitration
  // A streaming read takes the writer's macro at a flit boundary only while the ring holds
  // at most 20 beats, since the writer then loses up to 31 cycles and the ring reaches 47.
  // While a replay is awaited, the writer must catch up before the replay can arrive behind
  // the flits that the engine has left ahead of the hole (hole_lead, its own included). An
  // overtake with r beats of the writer's flit left puts the writer at most 28 - r beats
  // behind, it gains 2 x hole_lead - 4 beats while those flits leave, and the replay's
  // verdict absorbs 4. A writer that arrives at the engine's macro loses at most 15 cycles,
  // which a lead of 6 covers. An overtake begun before the hole opened was not judged, so in
  // it and in the flit after it the engine keeps a macro only with a lead of 13.
  assign writer_left = 5'd16 - 5'(wr_beat);
  assign take_allowed = !replay_awaited || 8'({hole_lead, 1'b0}) + 8'(writer_left) >= 8'd28;
  assign keep_allowed = !replay_awaited || hole_lead >= 6'd13 || (hole_lead >= 6'd6 && !free_overtake && !free_overtake_before);

  for (genvar m = 0; m < 4; m++) begin : g_arbiter
    assign write_hit[m] = wr_req && wr_slot[1:0] == 2'(m);
    assign read_hit[m] = rd_req && rd_slot[1:0] == 2'(m);
    assign read_wins[m] = read_hit[m] && (!write_hit[m] || (streaming && ((reading[m] && keep_allowed) || (ring_low && take_allowed))));
    assign write_wins[m] = write_hit[m] && !read_wins[m];
  end

  assign wr_grant = |write_wins;
  assign rd_grant = |read_wins;
  assign take = |(read_wins & write_hit & ~reading);

  // overtakes begun while no replay was awaited, in this flit and the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_overtake <= 1'b0;
      free_overtake_before <= 1'b0;
    end else if (rd_grant && rd_beat == 4'd0) begin
      free_overtake <= take && !replay_awaited;
      free_overtake_before <= free_overtake;
    end
  end

  // A read lost to the writer keeps the engine streaming, so that an engine one macro behind
  // the writer gets past it. A cycle without a request ends streaming for the rest of the
  // flit, so that an engine resuming after an egress stall yields the macro to the writer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      streaming <= 1'b0;
    end else begin
      advanced <= advance;
      streaming <= rd_req && (streaming || (rd_beat == 4'd0 && advanced));
    end
  end

  // macro inputs from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= '0;
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      reading <= read_wins;
      bank_ce <= read_wins | write_wins;
      bank_we <= write_wins;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_wins[m])
        bank_addr[m] <= {rd_slot[5:2], rd_beat};
      else
        bank_addr[m] <= {wr_slot[5:2], wr_beat};
    end
  end

  llr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_grant),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  llr_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  llr_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  llr_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  llr_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // read data captured in the cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= rd_grant;
      read_arrived <= read_pending;
      rd_valid <= read_arrived;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_slot[1:0];
    arrived_bank <= read_bank;
  end

  llr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_arrived),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_rdata[arrived_bank];
  end

  // slots holding beats not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      if (rd_grant && rd_beat == 4'd15)
        unread[rd_slot] <= 1'b0;
      if (wr_grant)
        unread[wr_slot] <= 1'b1;
    end
  end

  // Gate-level runs of the top start every register at random, so in simulation the
  // checks wait until reset has been low for four cycles in a row. Synthesis reads the
  // checks in their first form, which keeps its netlist as it was at the freeze.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_grant && wr_first && unread[wr_slot]))
        else $error("write into slot %0d, which holds unread beats", wr_slot);
      assert (!(rd_grant && !unread[rd_slot]))
        else $error("read of empty slot %0d", rd_slot);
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
      assert (!(wr_grant && wr_first && unread[wr_slot]))
        else $error("write into slot %0d, which holds unread beats", wr_slot);
      assert (!(rd_grant && !unread[rd_slot]))
        else $error("read of empty slot %0d", rd_slot);
    end
  end
`endif

endmodule
