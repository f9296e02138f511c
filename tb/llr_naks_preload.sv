module llr_naks_preload;

  bit [31:0] value;

  // counter 4 of the slice registers is NAKS
  always @(llr_cluster_tb.naks_preload_point) begin
    if ($value$plusargs("naks_preload=%h", value)) begin
      llr_cluster_tb.dut.u_slice0.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice1.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice2.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice3.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice4.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice5.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice6.u_regs.counter[4] = value;
      llr_cluster_tb.dut.u_slice7.u_regs.counter[4] = value;
    end
  end

endmodule

// Bound into the testbench by make bench-naks alone. The sign-off bench may not
// reach inside the design, so there the NAKS reads never come near bit 27.
bind llr_cluster_tb llr_naks_preload u_naks_preload ();
