module llr_txl_station (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ack_valid,
  input  logic [9:0] ack_seq,
  input  logic       nak_valid,
  input  logic [9:0] nak_seq,
  input  logic       sync_req,
  output logic       txl_ack_valid,
  output logic [9:0] txl_ack_seq,
  output logic       txl_nak_valid,
  output logic [9:0] txl_nak_seq,
  output logic       txl_sync_req
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      txl_ack_valid <= 1'b0;
      txl_nak_valid <= 1'b0;
      txl_sync_req <= 1'b0;
    end else begin
      txl_ack_valid <= ack_valid;
      txl_nak_valid <= nak_valid;
      txl_sync_req <= sync_req;
    end
  end

  always_ff @(posedge clk) begin
    txl_ack_seq <= ack_seq;
    txl_nak_seq <= nak_seq;
  end

endmodule
