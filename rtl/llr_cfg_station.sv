module llr_cfg_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unit_req_valid,
  input  logic        unit_req_write,
  input  logic [6:0]  unit_req_addr,
  input  logic [31:0] unit_req_wdata,
  output logic        unit_rsp_valid,
  output logic [31:0] unit_rsp_rdata,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [6:0]  cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic [31:0] cfg_rsp_rdata
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_req_valid <= 1'b0;
      unit_rsp_valid <= 1'b0;
    end else begin
      cfg_req_valid <= unit_req_valid;
      unit_rsp_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_req_write <= unit_req_write;
    cfg_req_addr <= unit_req_addr;
    cfg_req_wdata <= unit_req_wdata;
    unit_rsp_rdata <= cfg_rsp_rdata;
  end

endmodule
