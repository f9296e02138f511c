module llr_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic station_rst_n
);

  logic pin_rst_n;

  // pin register, then the spine column station
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    station_rst_n <= pin_rst_n;
  end

endmodule
