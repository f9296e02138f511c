module llr_ring_peak (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] count
);

  int peak = 0;

  always @(posedge clk) begin
    if (rst_n && count > peak) begin
      peak = count;
      $display("RING PEAK %m %0d", peak);
    end
  end

endmodule

// Bound into every RX ring by make bench-peak alone. The sign-off bench may not
// reach inside the design, so it relies on the ring's own overflow assertion.
bind llr_rx_ring llr_ring_peak u_peak (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count)
);
