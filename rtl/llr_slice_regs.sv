module llr_slice_regs #(
  parameter logic [15:0] TIMEOUT_RESET = 16'd1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [6:0]  cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic        route_write_en,
  output logic [5:0]  route_index,
  output logic [7:0]  route_write_data,
  input  logic [7:0]  route_read_set,
  input  logic [9:0]  next_fwd,
  input  logic [9:0]  next_new,
  input  logic        synchronized,
  input  logic        hole_outstanding,
  output logic [15:0] retry_timeout,
  input  logic        event_forwarded,
  input  logic [1:0]  event_corrected,
  input  logic        event_uncorrectable,
  input  logic        event_crc_failed,
  input  logic        event_nak,
  input  logic        event_duplicate,
  input  logic        event_out_of_window,
  input  logic        event_unsynced
);

  localparam logic [6:0] ADDR_STATUS = 7'h40;
  localparam logic [6:0] ADDR_RETRY_TIMEOUT = 7'h41;
  localparam logic [15:0] TIMEOUT_MIN = 16'd64;

  logic request_valid;
  logic request_write;
  logic [6:0] request_addr;
  logic [15:0] request_wdata;
  logic forwarded;
  logic [7:0][31:0] counter;
  logic [7:0][31:0] increment;
  logic [31:0] read_data;

  // request register at the slice edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_req_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata[15:0];
  end

  // writes
  assign route_write_en = request_valid && request_write && !request_addr[6];
  assign route_index = request_addr[5:0];
  assign route_write_data = request_wdata[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_timeout <= TIMEOUT_RESET;
    else if (request_valid && request_write && request_addr == ADDR_RETRY_TIMEOUT)
      retry_timeout <= request_wdata[15:0] < TIMEOUT_MIN ? TIMEOUT_MIN : request_wdata[15:0];
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n)
      forwarded <= 1'b0;
    else
      forwarded <= event_forwarded;
  end

  assign increment[0] = 32'(forwarded);
  assign increment[1] = 32'(event_corrected);
  assign increment[2] = 32'(event_uncorrectable);
  assign increment[3] = 32'(event_crc_failed);
  assign increment[4] = 32'(event_nak);
  assign increment[5] = 32'(event_duplicate);
  assign increment[6] = 32'(event_out_of_window);
  assign increment[7] = 32'(event_unsynced);

  always_ff @(posedge clk) begin
    if (!rst_n)
      counter <= '0;
    else
      for (int i = 0; i < 8; i++)
        counter[i] <= counter[i] + increment[i];
  end

  // reads
  always_comb begin
    read_data = '0;
    if (!request_addr[6])
      read_data = 32'(route_read_set);
    else if (request_addr == ADDR_STATUS)
      read_data = {10'd0, hole_outstanding, synchronized, next_new, next_fwd};
    else if (request_addr == ADDR_RETRY_TIMEOUT)
      read_data = 32'(retry_timeout);
    else if (request_addr[6:3] == 4'b1001)
      read_data = counter[request_addr[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    cfg_rsp_rdata <= request_write ? 32'd0 : read_data;
  end

endmodule
