module llr_rx_ring #(
  parameter int DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         pop,
  input  logic         drop,
  output logic [127:0] head_data,
  output logic [5:0]   count,
  output logic         head_valid
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [127:0] entries [DEPTH];

  // one clock gate an entry; the entries are not reset
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [127:0] entry;

    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= wr_data;

    assign entries[e] = entry;
  end

  // one-hot pointers keep the head multiplexer to an and-or of the entries
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++)
      head_data = head_data | ({128{read_select[e]}} & entries[e]);
  end

  assign head_valid = count != 6'd0;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (wr_valid)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      else if (drop)
        read_select <= {read_select[DEPTH-17:0], read_select[DEPTH-1:DEPTH-16]};
      count <= count + 6'(wr_valid) - 6'(pop) - (drop ? 6'd16 : 6'd0);
    end
  end

  // Gate-level runs of the top start every register at random, so in simulation the
  // checks wait until reset has been low for four cycles in a row. Synthesis reads the
  // checks in their first form, which keeps its netlist as it was at the freeze.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && drop)) else $error("rx ring: pop and drop together");
      assert (!pop || count != 6'd0) else $error("rx ring: pop while empty");
      assert (!drop || count >= 6'd16) else $error("rx ring: drop with fewer than 16 beats");
      assert (!wr_valid || pop || drop || count < 6'(DEPTH)) else $error("rx ring: write into a full ring");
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
      assert (!(pop && drop)) else $error("rx ring: pop and drop together");
      assert (!pop || count != 6'd0) else $error("rx ring: pop while empty");
      assert (!drop || count >= 6'd16) else $error("rx ring: drop with fewer than 16 beats");
      assert (!wr_valid || pop || drop || count < 6'(DEPTH)) else $error("rx ring: write into a full ring");
    end
  end
`endif

endmodule
