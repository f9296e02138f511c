// behavioural model of the wait-buffer macro for unit benches: one access a
// cycle, read data of the addressed word before a write, unknown after a
// cycle without ce
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  reg [127:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else
      rd_out <= 128'bx;
endmodule
