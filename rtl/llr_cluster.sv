module llr_cluster (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    pcs_valid,
  input  logic [7:0]    pcs_first,
  input  logic [1023:0] pcs_data,
  output logic [7:0]    txl_ack_valid,
  output logic [79:0]   txl_ack_seq,
  output logic [7:0]    txl_nak_valid,
  output logic [79:0]   txl_nak_seq,
  output logic [7:0]    txl_sync_req,
  output logic [7:0]    up_valid,
  output logic [7:0]    up_first,
  output logic [7:0]    up_last,
  output logic [31:0]   up_port,
  output logic [1023:0] up_data,
  input  logic [7:0]    up_credit,
  output logic          up_reset,
  input  logic          scan_en,
  // chains 32 to 39 are stitched by the flow after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]   scan_out
);

  logic          station_rst_n;

  logic [7:0]    rx_valid;
  logic [7:0]    rx_first;
  logic [1023:0] rx_data;

  logic [7:0]    ack_valid;
  logic [79:0]   ack_seq;
  logic [7:0]    nak_valid;
  logic [79:0]   nak_seq;
  logic [7:0]    sync_req;

  logic [7:0]    eg_valid;
  logic [7:0]    eg_first;
  logic [7:0]    eg_last;
  logic [7:0]    eg_cfg;
  logic [63:0]   eg_uplinks;
  logic [1023:0] eg_data;
  logic [7:0]    eg_credit;

  logic [7:0]    cfg_req_valid;
  logic [7:0]    cfg_req_write;
  logic [55:0]   cfg_req_addr;
  logic [255:0]  cfg_req_wdata;
  logic [7:0]    cfg_rsp_valid;
  logic [255:0]  cfg_rsp_rdata;

  logic [7:0]    station_req_valid;
  logic          station_req_write;
  logic [6:0]    station_req_addr;
  logic [31:0]   station_req_wdata;
  logic [7:0]    station_rsp_valid;
  logic [255:0]  station_rsp_rdata;

  logic [7:0]    config_free;
  logic [7:0]    config_take;
  logic [1023:0] head_data;
  logic [7:0]    response_request;
  logic [127:0]  response_data;
  logic          response_taken;
  logic [7:0]    uplink_ready;

  llr_reset_pipe u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .station_rst_n (station_rst_n)
  );

  // RX stations
  llr_rx_station u_rx_station0 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[0]),
    .pcs_first (pcs_first[0]),
    .pcs_data  (pcs_data[127:0]),
    .rx_valid  (rx_valid[0]),
    .rx_first  (rx_first[0]),
    .rx_data   (rx_data[127:0])
  );

  llr_rx_station u_rx_station1 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[1]),
    .pcs_first (pcs_first[1]),
    .pcs_data  (pcs_data[255:128]),
    .rx_valid  (rx_valid[1]),
    .rx_first  (rx_first[1]),
    .rx_data   (rx_data[255:128])
  );

  llr_rx_station u_rx_station2 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[2]),
    .pcs_first (pcs_first[2]),
    .pcs_data  (pcs_data[383:256]),
    .rx_valid  (rx_valid[2]),
    .rx_first  (rx_first[2]),
    .rx_data   (rx_data[383:256])
  );

  llr_rx_station u_rx_station3 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[3]),
    .pcs_first (pcs_first[3]),
    .pcs_data  (pcs_data[511:384]),
    .rx_valid  (rx_valid[3]),
    .rx_first  (rx_first[3]),
    .rx_data   (rx_data[511:384])
  );

  llr_rx_station u_rx_station4 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[4]),
    .pcs_first (pcs_first[4]),
    .pcs_data  (pcs_data[639:512]),
    .rx_valid  (rx_valid[4]),
    .rx_first  (rx_first[4]),
    .rx_data   (rx_data[639:512])
  );

  llr_rx_station u_rx_station5 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[5]),
    .pcs_first (pcs_first[5]),
    .pcs_data  (pcs_data[767:640]),
    .rx_valid  (rx_valid[5]),
    .rx_first  (rx_first[5]),
    .rx_data   (rx_data[767:640])
  );

  llr_rx_station u_rx_station6 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[6]),
    .pcs_first (pcs_first[6]),
    .pcs_data  (pcs_data[895:768]),
    .rx_valid  (rx_valid[6]),
    .rx_first  (rx_first[6]),
    .rx_data   (rx_data[895:768])
  );

  llr_rx_station u_rx_station7 (
    .clk       (clk),
    .rst_n     (station_rst_n),
    .pcs_valid (pcs_valid[7]),
    .pcs_first (pcs_first[7]),
    .pcs_data  (pcs_data[1023:896]),
    .rx_valid  (rx_valid[7]),
    .rx_first  (rx_first[7]),
    .rx_data   (rx_data[1023:896])
  );

  // NAK/ACK stations
  llr_txl_station u_txl_station0 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[0]),
    .ack_seq       (ack_seq[9:0]),
    .nak_valid     (nak_valid[0]),
    .nak_seq       (nak_seq[9:0]),
    .sync_req      (sync_req[0]),
    .txl_ack_valid (txl_ack_valid[0]),
    .txl_ack_seq   (txl_ack_seq[9:0]),
    .txl_nak_valid (txl_nak_valid[0]),
    .txl_nak_seq   (txl_nak_seq[9:0]),
    .txl_sync_req  (txl_sync_req[0])
  );

  llr_txl_station u_txl_station1 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[1]),
    .ack_seq       (ack_seq[19:10]),
    .nak_valid     (nak_valid[1]),
    .nak_seq       (nak_seq[19:10]),
    .sync_req      (sync_req[1]),
    .txl_ack_valid (txl_ack_valid[1]),
    .txl_ack_seq   (txl_ack_seq[19:10]),
    .txl_nak_valid (txl_nak_valid[1]),
    .txl_nak_seq   (txl_nak_seq[19:10]),
    .txl_sync_req  (txl_sync_req[1])
  );

  llr_txl_station u_txl_station2 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[2]),
    .ack_seq       (ack_seq[29:20]),
    .nak_valid     (nak_valid[2]),
    .nak_seq       (nak_seq[29:20]),
    .sync_req      (sync_req[2]),
    .txl_ack_valid (txl_ack_valid[2]),
    .txl_ack_seq   (txl_ack_seq[29:20]),
    .txl_nak_valid (txl_nak_valid[2]),
    .txl_nak_seq   (txl_nak_seq[29:20]),
    .txl_sync_req  (txl_sync_req[2])
  );

  llr_txl_station u_txl_station3 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[3]),
    .ack_seq       (ack_seq[39:30]),
    .nak_valid     (nak_valid[3]),
    .nak_seq       (nak_seq[39:30]),
    .sync_req      (sync_req[3]),
    .txl_ack_valid (txl_ack_valid[3]),
    .txl_ack_seq   (txl_ack_seq[39:30]),
    .txl_nak_valid (txl_nak_valid[3]),
    .txl_nak_seq   (txl_nak_seq[39:30]),
    .txl_sync_req  (txl_sync_req[3])
  );

  llr_txl_station u_txl_station4 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[4]),
    .ack_seq       (ack_seq[49:40]),
    .nak_valid     (nak_valid[4]),
    .nak_seq       (nak_seq[49:40]),
    .sync_req      (sync_req[4]),
    .txl_ack_valid (txl_ack_valid[4]),
    .txl_ack_seq   (txl_ack_seq[49:40]),
    .txl_nak_valid (txl_nak_valid[4]),
    .txl_nak_seq   (txl_nak_seq[49:40]),
    .txl_sync_req  (txl_sync_req[4])
  );

  llr_txl_station u_txl_station5 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[5]),
    .ack_seq       (ack_seq[59:50]),
    .nak_valid     (nak_valid[5]),
    .nak_seq       (nak_seq[59:50]),
    .sync_req      (sync_req[5]),
    .txl_ack_valid (txl_ack_valid[5]),
    .txl_ack_seq   (txl_ack_seq[59:50]),
    .txl_nak_valid (txl_nak_valid[5]),
    .txl_nak_seq   (txl_nak_seq[59:50]),
    .txl_sync_req  (txl_sync_req[5])
  );

  llr_txl_station u_txl_station6 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[6]),
    .ack_seq       (ack_seq[69:60]),
    .nak_valid     (nak_valid[6]),
    .nak_seq       (nak_seq[69:60]),
    .sync_req      (sync_req[6]),
    .txl_ack_valid (txl_ack_valid[6]),
    .txl_ack_seq   (txl_ack_seq[69:60]),
    .txl_nak_valid (txl_nak_valid[6]),
    .txl_nak_seq   (txl_nak_seq[69:60]),
    .txl_sync_req  (txl_sync_req[6])
  );

  llr_txl_station u_txl_station7 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .ack_valid     (ack_valid[7]),
    .ack_seq       (ack_seq[79:70]),
    .nak_valid     (nak_valid[7]),
    .nak_seq       (nak_seq[79:70]),
    .sync_req      (sync_req[7]),
    .txl_ack_valid (txl_ack_valid[7]),
    .txl_ack_seq   (txl_ack_seq[79:70]),
    .txl_nak_valid (txl_nak_valid[7]),
    .txl_nak_seq   (txl_nak_seq[79:70]),
    .txl_sync_req  (txl_sync_req[7])
  );

  // configuration bus stations
  llr_cfg_station u_cfg_station0 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[0]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[0]),
    .unit_rsp_rdata (station_rsp_rdata[31:0]),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_write  (cfg_req_write[0]),
    .cfg_req_addr   (cfg_req_addr[6:0]),
    .cfg_req_wdata  (cfg_req_wdata[31:0]),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[31:0])
  );

  llr_cfg_station u_cfg_station1 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[1]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[1]),
    .unit_rsp_rdata (station_rsp_rdata[63:32]),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_write  (cfg_req_write[1]),
    .cfg_req_addr   (cfg_req_addr[13:7]),
    .cfg_req_wdata  (cfg_req_wdata[63:32]),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[63:32])
  );

  llr_cfg_station u_cfg_station2 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[2]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[2]),
    .unit_rsp_rdata (station_rsp_rdata[95:64]),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_write  (cfg_req_write[2]),
    .cfg_req_addr   (cfg_req_addr[20:14]),
    .cfg_req_wdata  (cfg_req_wdata[95:64]),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[95:64])
  );

  llr_cfg_station u_cfg_station3 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[3]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[3]),
    .unit_rsp_rdata (station_rsp_rdata[127:96]),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_write  (cfg_req_write[3]),
    .cfg_req_addr   (cfg_req_addr[27:21]),
    .cfg_req_wdata  (cfg_req_wdata[127:96]),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[127:96])
  );

  llr_cfg_station u_cfg_station4 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[4]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[4]),
    .unit_rsp_rdata (station_rsp_rdata[159:128]),
    .cfg_req_valid  (cfg_req_valid[4]),
    .cfg_req_write  (cfg_req_write[4]),
    .cfg_req_addr   (cfg_req_addr[34:28]),
    .cfg_req_wdata  (cfg_req_wdata[159:128]),
    .cfg_rsp_valid  (cfg_rsp_valid[4]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[159:128])
  );

  llr_cfg_station u_cfg_station5 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[5]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[5]),
    .unit_rsp_rdata (station_rsp_rdata[191:160]),
    .cfg_req_valid  (cfg_req_valid[5]),
    .cfg_req_write  (cfg_req_write[5]),
    .cfg_req_addr   (cfg_req_addr[41:35]),
    .cfg_req_wdata  (cfg_req_wdata[191:160]),
    .cfg_rsp_valid  (cfg_rsp_valid[5]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[191:160])
  );

  llr_cfg_station u_cfg_station6 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[6]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[6]),
    .unit_rsp_rdata (station_rsp_rdata[223:192]),
    .cfg_req_valid  (cfg_req_valid[6]),
    .cfg_req_write  (cfg_req_write[6]),
    .cfg_req_addr   (cfg_req_addr[48:42]),
    .cfg_req_wdata  (cfg_req_wdata[223:192]),
    .cfg_rsp_valid  (cfg_rsp_valid[6]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[223:192])
  );

  llr_cfg_station u_cfg_station7 (
    .clk            (clk),
    .rst_n          (station_rst_n),
    .unit_req_valid (station_req_valid[7]),
    .unit_req_write (station_req_write),
    .unit_req_addr  (station_req_addr),
    .unit_req_wdata (station_req_wdata),
    .unit_rsp_valid (station_rsp_valid[7]),
    .unit_rsp_rdata (station_rsp_rdata[255:224]),
    .cfg_req_valid  (cfg_req_valid[7]),
    .cfg_req_write  (cfg_req_write[7]),
    .cfg_req_addr   (cfg_req_addr[55:49]),
    .cfg_req_wdata  (cfg_req_wdata[255:224]),
    .cfg_rsp_valid  (cfg_rsp_valid[7]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[255:224])
  );

  // slices
  llr_slice u_slice0 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[0]),
    .rx_first      (rx_first[0]),
    .rx_data       (rx_data[127:0]),
    .txl_ack_valid (ack_valid[0]),
    .txl_ack_seq   (ack_seq[9:0]),
    .txl_nak_valid (nak_valid[0]),
    .txl_nak_seq   (nak_seq[9:0]),
    .txl_sync_req  (sync_req[0]),
    .eg_valid      (eg_valid[0]),
    .eg_first      (eg_first[0]),
    .eg_last       (eg_last[0]),
    .eg_cfg        (eg_cfg[0]),
    .eg_uplinks    (eg_uplinks[7:0]),
    .eg_data       (eg_data[127:0]),
    .eg_credit     (eg_credit[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write[0]),
    .cfg_req_addr  (cfg_req_addr[6:0]),
    .cfg_req_wdata (cfg_req_wdata[31:0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[31:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  llr_slice u_slice1 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[1]),
    .rx_first      (rx_first[1]),
    .rx_data       (rx_data[255:128]),
    .txl_ack_valid (ack_valid[1]),
    .txl_ack_seq   (ack_seq[19:10]),
    .txl_nak_valid (nak_valid[1]),
    .txl_nak_seq   (nak_seq[19:10]),
    .txl_sync_req  (sync_req[1]),
    .eg_valid      (eg_valid[1]),
    .eg_first      (eg_first[1]),
    .eg_last       (eg_last[1]),
    .eg_cfg        (eg_cfg[1]),
    .eg_uplinks    (eg_uplinks[15:8]),
    .eg_data       (eg_data[255:128]),
    .eg_credit     (eg_credit[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write[1]),
    .cfg_req_addr  (cfg_req_addr[13:7]),
    .cfg_req_wdata (cfg_req_wdata[63:32]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[63:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  llr_slice u_slice2 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[2]),
    .rx_first      (rx_first[2]),
    .rx_data       (rx_data[383:256]),
    .txl_ack_valid (ack_valid[2]),
    .txl_ack_seq   (ack_seq[29:20]),
    .txl_nak_valid (nak_valid[2]),
    .txl_nak_seq   (nak_seq[29:20]),
    .txl_sync_req  (sync_req[2]),
    .eg_valid      (eg_valid[2]),
    .eg_first      (eg_first[2]),
    .eg_last       (eg_last[2]),
    .eg_cfg        (eg_cfg[2]),
    .eg_uplinks    (eg_uplinks[23:16]),
    .eg_data       (eg_data[383:256]),
    .eg_credit     (eg_credit[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write[2]),
    .cfg_req_addr  (cfg_req_addr[20:14]),
    .cfg_req_wdata (cfg_req_wdata[95:64]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[95:64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  llr_slice u_slice3 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[3]),
    .rx_first      (rx_first[3]),
    .rx_data       (rx_data[511:384]),
    .txl_ack_valid (ack_valid[3]),
    .txl_ack_seq   (ack_seq[39:30]),
    .txl_nak_valid (nak_valid[3]),
    .txl_nak_seq   (nak_seq[39:30]),
    .txl_sync_req  (sync_req[3]),
    .eg_valid      (eg_valid[3]),
    .eg_first      (eg_first[3]),
    .eg_last       (eg_last[3]),
    .eg_cfg        (eg_cfg[3]),
    .eg_uplinks    (eg_uplinks[31:24]),
    .eg_data       (eg_data[511:384]),
    .eg_credit     (eg_credit[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write[3]),
    .cfg_req_addr  (cfg_req_addr[27:21]),
    .cfg_req_wdata (cfg_req_wdata[127:96]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[127:96]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  llr_slice u_slice4 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[4]),
    .rx_first      (rx_first[4]),
    .rx_data       (rx_data[639:512]),
    .txl_ack_valid (ack_valid[4]),
    .txl_ack_seq   (ack_seq[49:40]),
    .txl_nak_valid (nak_valid[4]),
    .txl_nak_seq   (nak_seq[49:40]),
    .txl_sync_req  (sync_req[4]),
    .eg_valid      (eg_valid[4]),
    .eg_first      (eg_first[4]),
    .eg_last       (eg_last[4]),
    .eg_cfg        (eg_cfg[4]),
    .eg_uplinks    (eg_uplinks[39:32]),
    .eg_data       (eg_data[639:512]),
    .eg_credit     (eg_credit[4]),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_write (cfg_req_write[4]),
    .cfg_req_addr  (cfg_req_addr[34:28]),
    .cfg_req_wdata (cfg_req_wdata[159:128]),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .cfg_rsp_rdata (cfg_rsp_rdata[159:128]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  llr_slice u_slice5 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[5]),
    .rx_first      (rx_first[5]),
    .rx_data       (rx_data[767:640]),
    .txl_ack_valid (ack_valid[5]),
    .txl_ack_seq   (ack_seq[59:50]),
    .txl_nak_valid (nak_valid[5]),
    .txl_nak_seq   (nak_seq[59:50]),
    .txl_sync_req  (sync_req[5]),
    .eg_valid      (eg_valid[5]),
    .eg_first      (eg_first[5]),
    .eg_last       (eg_last[5]),
    .eg_cfg        (eg_cfg[5]),
    .eg_uplinks    (eg_uplinks[47:40]),
    .eg_data       (eg_data[767:640]),
    .eg_credit     (eg_credit[5]),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_write (cfg_req_write[5]),
    .cfg_req_addr  (cfg_req_addr[41:35]),
    .cfg_req_wdata (cfg_req_wdata[191:160]),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_rdata (cfg_rsp_rdata[191:160]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  llr_slice u_slice6 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[6]),
    .rx_first      (rx_first[6]),
    .rx_data       (rx_data[895:768]),
    .txl_ack_valid (ack_valid[6]),
    .txl_ack_seq   (ack_seq[69:60]),
    .txl_nak_valid (nak_valid[6]),
    .txl_nak_seq   (nak_seq[69:60]),
    .txl_sync_req  (sync_req[6]),
    .eg_valid      (eg_valid[6]),
    .eg_first      (eg_first[6]),
    .eg_last       (eg_last[6]),
    .eg_cfg        (eg_cfg[6]),
    .eg_uplinks    (eg_uplinks[55:48]),
    .eg_data       (eg_data[895:768]),
    .eg_credit     (eg_credit[6]),
    .cfg_req_valid (cfg_req_valid[6]),
    .cfg_req_write (cfg_req_write[6]),
    .cfg_req_addr  (cfg_req_addr[48:42]),
    .cfg_req_wdata (cfg_req_wdata[223:192]),
    .cfg_rsp_valid (cfg_rsp_valid[6]),
    .cfg_rsp_rdata (cfg_rsp_rdata[223:192]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  llr_slice u_slice7 (
    .clk           (clk),
    .rst_n         (station_rst_n),
    .rx_valid      (rx_valid[7]),
    .rx_first      (rx_first[7]),
    .rx_data       (rx_data[1023:896]),
    .txl_ack_valid (ack_valid[7]),
    .txl_ack_seq   (ack_seq[79:70]),
    .txl_nak_valid (nak_valid[7]),
    .txl_nak_seq   (nak_seq[79:70]),
    .txl_sync_req  (sync_req[7]),
    .eg_valid      (eg_valid[7]),
    .eg_first      (eg_first[7]),
    .eg_last       (eg_last[7]),
    .eg_cfg        (eg_cfg[7]),
    .eg_uplinks    (eg_uplinks[63:56]),
    .eg_data       (eg_data[1023:896]),
    .eg_credit     (eg_credit[7]),
    .cfg_req_valid (cfg_req_valid[7]),
    .cfg_req_write (cfg_req_write[7]),
    .cfg_req_addr  (cfg_req_addr[55:49]),
    .cfg_req_wdata (cfg_req_wdata[255:224]),
    .cfg_rsp_valid (cfg_rsp_valid[7]),
    .cfg_rsp_rdata (cfg_rsp_rdata[255:224]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  assign scan_out[39:32] = 8'd0;

  llr_spine u_spine (
    .clk              (clk),
    .rst_n            (station_rst_n),
    .scan_en          (scan_en),
    .eg_valid         (eg_valid),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_cfg           (eg_cfg),
    .eg_uplinks       (eg_uplinks),
    .eg_data          (eg_data),
    .eg_credit        (eg_credit),
    .up_valid         (up_valid),
    .up_first         (up_first),
    .up_last          (up_last),
    .up_port          (up_port),
    .up_data          (up_data),
    .up_credit        (up_credit),
    .up_reset         (up_reset),
    .config_free      (config_free),
    .config_take      (config_take),
    .head_data        (head_data),
    .response_request (response_request),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .uplink_ready     (uplink_ready)
  );

  llr_cfg_unit u_cfg (
    .clk               (clk),
    .rst_n             (station_rst_n),
    .scan_en           (scan_en),
    .config_take       (config_take),
    .head_data         (head_data),
    .config_free       (config_free),
    .station_req_valid (station_req_valid),
    .station_req_write (station_req_write),
    .station_req_addr  (station_req_addr),
    .station_req_wdata (station_req_wdata),
    .station_rsp_valid (station_rsp_valid),
    .station_rsp_rdata (station_rsp_rdata),
    .uplink_ready      (uplink_ready),
    .response_request  (response_request),
    .response_data     (response_data),
    .response_taken    (response_taken)
  );

endmodule
