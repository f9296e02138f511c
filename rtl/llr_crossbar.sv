module llr_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0][8:0]   choice,
  input  logic [7:0]        credit_ready,
  input  logic [7:0]        head_first,
  input  logic [7:0]        head_last,
  input  logic [1023:0]     head_data,
  input  logic [127:0]      response_data,
  output logic [7:0]        up_valid,
  output logic [7:0]        up_first,
  output logic [7:0]        up_last,
  output logic [31:0]       up_port,
  output logic [1023:0]     up_data,
  output logic              up_reset
);

  logic             rst_n_q;
  logic [7:0][8:0]  select;
  logic [7:0]       next_valid;
  logic [7:0]       next_first;
  logic [7:0]       next_last;
  logic [31:0]      next_port;
  logic [1023:0]    next_data;

  // output registers, placed with the allocators
  logic [7:0]       cross_valid;
  logic [7:0]       cross_first;
  logic [7:0]       cross_last;
  logic [31:0]      cross_port;
  logic [1023:0]    cross_data;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The crossbar gates the allocators' choice with the credit itself, so the
  // buffer tree of the data selects hangs off these gates and not off the grant
  // of the departure loop. The two stay apart only while synthesis maps each
  // module on its own.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      select[u] = credit_ready[u] ? choice[u] : 9'd0;
    end
  end

  // one-hot select of each uplink's source; the response is source 8
  always_comb begin
    next_data = '0;
    next_port = '0;
    for (int u = 0; u < 8; u++) begin
      next_valid[u] = |select[u];
      next_first[u] = select[u][8] | |(select[u][7:0] & head_first);
      next_last[u] = select[u][8] | |(select[u][7:0] & head_last);
      next_data[128*u +: 128] = select[u][8] ? response_data : '0;
      for (int p = 0; p < 8; p++) begin
        next_data[128*u +: 128] = next_data[128*u +: 128] | (select[u][p] ? head_data[128*p +: 128] : '0);
      end
      for (int s = 0; s < 9; s++) begin
        next_port[4*u +: 4] = next_port[4*u +: 4] | (select[u][s] ? 4'(s) : 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cross_valid <= '0;
      up_valid <= '0;
    end else begin
      cross_valid <= next_valid;
      up_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_first <= next_first;
    cross_last <= next_last;
    cross_port <= next_port;
    cross_data <= next_data;
  end

  // uplink registers above the pins
  always_ff @(posedge clk) begin
    up_first <= cross_first;
    up_last <= cross_last;
    up_port <= cross_port;
    up_data <= cross_data;
    up_reset <= !rst_n_q;
  end

endmodule
