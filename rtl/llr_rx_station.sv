module llr_rx_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pcs_valid,
  input  logic         pcs_first,
  input  logic [127:0] pcs_data,
  output logic         rx_valid,
  output logic         rx_first,
  output logic [127:0] rx_data
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pcs_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_first <= pcs_first;
    rx_data <= pcs_data;
  end

endmodule
