module ring_tb;

  localparam int DEPTH = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic pop = 1'b0;
  logic drop = 1'b0;
  logic [127:0] head_data;
  logic [5:0] count;
  logic head_valid;

  logic [127:0] model [$];
  int cycles = 20000;
  int seed = 1;
  int passed = 0;
  int failed = 0;
  int full_cycles = 0;
  int drops = 0;
  logic overflow = 1'b0;

  always #5 clk = ~clk;

  llr_rx_ring #(.DEPTH(DEPTH)) u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .pop        (pop),
    .drop       (drop),
    .head_data  (head_data),
    .count      (count),
    .head_valid (head_valid)
  );

  // inputs change just after an edge; the ring is checked between edges
  initial begin
    int fill;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("overflow=%d", overflow))
      $display("overflow test");
    void'($urandom(seed));
    // the ring's checks wake after four cycles of reset
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int n = 0; n < cycles; n++) begin
      // the edge takes the inputs, and the model follows
      @(posedge clk);
      if (drop)
        repeat (16) void'(model.pop_front());
      else if (pop)
        void'(model.pop_front());
      if (wr_valid && model.size() < DEPTH)
        model.push_back(wr_data);
      if (model.size() == DEPTH)
        full_cycles++;

      // phases that fill the ring, drain it, or hold it near full
      #1;
      fill = (n / 500) % 3;
      pop = 1'b0;
      drop = 1'b0;
      if (model.size() >= 16 && $urandom_range(fill == 1 ? 6 : 30) == 0) begin
        drop = 1'b1;
        drops++;
      end else if (model.size() != 0 && $urandom_range(9) < (fill == 0 ? 3 : fill == 1 ? 9 : 6)) begin
        pop = 1'b1;
      end
      wr_valid = $urandom_range(7) != 0 && (overflow || model.size() - (pop ? 1 : 0) - (drop ? 16 : 0) < DEPTH);
      wr_data = {$urandom, $urandom, $urandom, $urandom};

      @(negedge clk);
      if (head_valid !== (model.size() != 0) || count !== 6'(model.size())) begin
        failed++;
        $display("cycle %0d: count %0d head_valid %b, expected %0d", n, count, head_valid, model.size());
      end else if (model.size() != 0 && head_data !== model[0]) begin
        failed++;
        $display("cycle %0d: head %h, expected %h", n, head_data, model[0]);
      end else begin
        passed++;
      end
    end

    $display("%0d cycles with the ring full, %0d drops", full_cycles, drops);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || full_cycles == 0)
      $fatal(1, "ring_tb failed");
    $finish;
  end

endmodule
