module llr_route_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_en,
  input  logic [5:0] write_index,
  input  logic [7:0] write_data,
  input  logic [5:0] lookup_index,
  output logic [7:0] lookup_set,
  input  logic [5:0] read_index,
  output logic [7:0] read_set
);

  logic [63:0][7:0] entry;

  // one clock gate an entry; reset loads every entry through its gate
  for (genvar i = 0; i < 64; i++) begin : g_entry
    localparam logic [7:0] RESET_SET = 8'(1 << (i % 8));

    logic entry_clk;
    logic [7:0] value;

    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_en && write_index == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= rst_n ? write_data : RESET_SET;
    end

    assign entry[i] = value;
  end

  assign lookup_set = entry[lookup_index];
  assign read_set = entry[read_index];

endmodule
