module llr_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0][8:0]   grant,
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
  logic [7:0]       next_valid;
  logic [7:0]       next_first;
  logic [7:0]       next_last;
  logic [31:0]      next_port;
  logic [1023:0]    next_data;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // one-hot grant selects the source of each uplink; the response is source 8
  always_comb begin
    next_data = '0;
    next_port = '0;
    for (int u = 0; u < 8; u++) begin
      next_valid[u] = |grant[u];
      next_first[u] = grant[u][8] | |(grant[u][7:0] & head_first);
      next_last[u] = grant[u][8] | |(grant[u][7:0] & head_last);
      next_data[128*u +: 128] = grant[u][8] ? response_data : '0;
      for (int p = 0; p < 8; p++) begin
        next_data[128*u +: 128] = next_data[128*u +: 128] | (grant[u][p] ? head_data[128*p +: 128] : '0);
      end
      for (int s = 0; s < 9; s++) begin
        next_port[4*u +: 4] = next_port[4*u +: 4] | (grant[u][s] ? 4'(s) : 4'd0);
      end
    end
  end

  // uplink registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      up_valid <= '0;
    end else begin
      up_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    up_first <= next_first;
    up_last <= next_last;
    up_port <= next_port;
    up_data <= next_data;
    up_reset <= !rst_n_q;
  end

endmodule
