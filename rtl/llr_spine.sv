module llr_spine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        eg_valid,
  input  logic [7:0]        eg_first,
  input  logic [7:0]        eg_last,
  input  logic [7:0]        eg_cfg,
  input  logic [63:0]       eg_uplinks,
  input  logic [1023:0]     eg_data,
  output logic [7:0]        eg_credit,
  output logic [7:0]        up_valid,
  output logic [7:0]        up_first,
  output logic [7:0]        up_last,
  output logic [31:0]       up_port,
  output logic [1023:0]     up_data,
  input  logic [7:0]        up_credit,
  output logic              up_reset,
  input  logic [7:0]        config_free,
  output logic [7:0]        config_take,
  output logic [1023:0]     head_data,
  input  logic [7:0]        response_request,
  input  logic [127:0]      response_data,
  output logic              response_taken,
  output logic [7:0]        uplink_ready
);

  logic [7:0][7:0] port_request;
  logic [7:0][7:0] port_grant;
  logic [7:0][8:0] uplink_request;
  logic [7:0][8:0] uplink_grant;
  logic [7:0][8:0] uplink_choice;
  logic [7:0]      head_first;
  logic [7:0]      head_last;
  logic [7:0]      response_grant;

  // landing buffers
  for (genvar p = 0; p < 8; p++) begin : g_port
    llr_landing_buffer u_landing (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .eg_valid    (eg_valid[p]),
      .eg_first    (eg_first[p]),
      .eg_last     (eg_last[p]),
      .eg_cfg      (eg_cfg[p]),
      .eg_uplinks  (eg_uplinks[8*p +: 8]),
      .eg_data     (eg_data[128*p +: 128]),
      .eg_credit   (eg_credit[p]),
      .grant       (port_grant[p]),
      .config_free (config_free[p]),
      .request     (port_request[p]),
      .config_take (config_take[p]),
      .head_first  (head_first[p]),
      .head_last   (head_last[p]),
      .head_data   (head_data[128*p +: 128])
    );
  end

  // requests by uplink, grants by port
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int p = 0; p < 8; p++) begin
        uplink_request[u][p] = port_request[p][u];
        port_grant[p][u] = uplink_grant[u][p];
      end
      uplink_request[u][8] = response_request[u];
      response_grant[u] = uplink_grant[u][8];
    end
  end

  assign response_taken = |response_grant;

  // allocators and credit counters
  for (genvar u = 0; u < 8; u++) begin : g_uplink
    llr_uplink_allocator u_allocator (
      .clk          (clk),
      .rst_n        (rst_n),
      .request      (uplink_request[u]),
      .up_credit    (up_credit[u]),
      .grant        (uplink_grant[u]),
      .choice       (uplink_choice[u]),
      .credit_ready (uplink_ready[u])
    );
  end

  llr_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .choice        (uplink_choice),
    .credit_ready  (uplink_ready),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_data     (head_data),
    .response_data (response_data),
    .up_valid      (up_valid),
    .up_first      (up_first),
    .up_last       (up_last),
    .up_port       (up_port),
    .up_data       (up_data),
    .up_reset      (up_reset)
  );

endmodule
