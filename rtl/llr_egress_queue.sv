module llr_egress_queue #(
  parameter int EGRESS_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         take,
  input  logic         advance,
  output logic         space_avail,
  input  logic         push_valid,
  input  logic         push_first,
  input  logic         push_last,
  input  logic         push_cfg,
  input  logic [7:0]   push_uplinks,
  input  logic [127:0] push_data,
  input  logic         credit,
  output logic         ack_due,
  output logic         eg_valid,
  output logic         eg_first,
  output logic         eg_last,
  output logic         eg_cfg,
  output logic [7:0]   eg_uplinks,
  output logic [127:0] eg_data
);

  localparam int WIDTH = 139;
  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EGRESS_DEPTH - 1);
  localparam logic [3:0] DEPTH_COUNT = 4'(EGRESS_DEPTH);

  logic [WIDTH-1:0] push_beat;
  logic [WIDTH-1:0] queue_beat;
  logic [WIDTH-1:0] out_beat;
  logic [WIDTH-1:0] entry [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] space;
  logic [3:0] space_next;
  logic queue_nonempty;
  logic credit_in;
  logic [3:0] credit_count;
  logic [3:0] credit_next;
  logic credit_avail;
  logic send;
  logic bypass;
  logic enqueue;
  logic dequeue;
  logic out_clk;
  logic [3:0] flight;
  logic [3:0] flight_next;
  logic [3:0] ack_wait;

  assign push_beat = {push_first, push_last, push_cfg, push_uplinks, push_data};

  // output register takes the queue head, or the pushed beat past an empty queue
  assign send = credit_avail && (queue_nonempty || push_valid);
  assign bypass = send && !queue_nonempty;
  assign enqueue = push_valid && !bypass;
  assign dequeue = send && queue_nonempty;
  assign queue_beat = entry[read_pointer];
  assign out_beat = queue_nonempty ? queue_beat : push_beat;

  // queue entries
  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_entry
    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_beat;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (enqueue)
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      if (dequeue)
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
    end
  end

  // occupancy, and room left after reservations for beats in flight
  assign count_next = count + 4'(enqueue) - 4'(dequeue);
  assign space_next = space - 4'(take) + 4'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      queue_nonempty <= 1'b0;
      space <= DEPTH_COUNT;
      space_avail <= 1'b1;
    end else begin
      count <= count_next;
      queue_nonempty <= count_next != 4'd0;
      space <= space_next;
      space_avail <= space_next != 4'd0;
    end
  end

  // egress credits
  assign credit_next = credit_count - 4'(send) + 4'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= 4'd6;
      credit_avail <= 1'b1;
    end else begin
      credit_in <= credit;
      credit_count <= credit_next;
      credit_avail <= credit_next != 4'd0;
    end
  end

  // beats sent towards the landing buffer and not yet credited back
  assign flight_next = flight + 4'(take) - 4'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight <= '0;
    else
      flight <= flight_next;
  end

  // ack of the last flit advanced, at the credit of its last beat
  // Beats leave the landing buffer in the order in which they were taken, so the
  // credit that empties the count is the one of that flit's last beat.
  assign ack_due = credit_in && ack_wait == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_wait <= '0;
    else if (advance)
      ack_wait <= flight_next;
    else if (credit_in && ack_wait != 4'd0)
      ack_wait <= ack_wait - 1'b1;
  end

  // output register
  llr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {eg_first, eg_last, eg_cfg, eg_uplinks, eg_data} <= out_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      eg_valid <= 1'b0;
    else
      eg_valid <= send;
  end

  // Gate-level runs of the top start every register at random, so in simulation the
  // checks wait until reset has been low for four cycles in a row. Synthesis reads the
  // checks in their first form, which keeps its netlist as it was at the freeze.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && space == 4'd0))
        else $error("egress reservation without room");
      assert (!(enqueue && count == DEPTH_COUNT))
        else $error("egress queue overflow");
      assert (!(credit_in && credit_count == 4'd15))
        else $error("egress credit overflow");
      assert (!(advance && ack_wait != 4'd0))
        else $error("advance while an ack is waiting");
      assert (!(take && flight == 4'd15))
        else $error("egress flight count overflow");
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
      assert (!(take && space == 4'd0))
        else $error("egress reservation without room");
      assert (!(enqueue && count == DEPTH_COUNT))
        else $error("egress queue overflow");
      assert (!(credit_in && credit_count == 4'd15))
        else $error("egress credit overflow");
      assert (!(advance && ack_wait != 4'd0))
        else $error("advance while an ack is waiting");
      assert (!(take && flight == 4'd15))
        else $error("egress flight count overflow");
    end
  end
`endif

endmodule
