module llr_slice_spare (clk);
  input clk;
endmodule
