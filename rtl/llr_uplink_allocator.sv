module llr_uplink_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] request,
  input  logic       up_credit,
  output logic [8:0] grant,
  output logic [8:0] choice,
  output logic       credit_ready
);

  logic       rst_n_q;
  logic       credit_q;
  logic [5:0] credit_count;
  logic [8:0] after_last;
  logic [8:0] masked;
  logic [8:0] masked_lowest;
  logic [8:0] request_lowest;
  logic [8:0] after_choice;
  logic       choice_below;
  logic       masked_below;
  logic       request_below;
  logic       sent;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // lowest requester after the last grant, else the lowest overall
  always_comb begin
    masked = request & after_last;
    masked_below = 1'b0;
    request_below = 1'b0;
    for (int i = 0; i < 9; i++) begin
      masked_lowest[i] = masked[i] && !masked_below;
      request_lowest[i] = request[i] && !request_below;
      masked_below = masked_below | masked[i];
      request_below = request_below | request[i];
    end
  end

  assign choice = masked != 9'd0 ? masked_lowest : request_lowest;

  // the pin is registered, and a credit in that register is usable at once, so
  // a credit still counts from the cycle after it arrives
  assign credit_ready = credit_count != 6'd0 || credit_q;
  assign grant = credit_ready ? choice : 9'd0;
  assign sent = credit_ready && request != 9'd0;

  // pointer past the granted requester
  always_comb begin
    choice_below = 1'b0;
    for (int i = 0; i < 9; i++) begin
      after_choice[i] = choice_below;
      choice_below = choice_below | choice[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_q <= 1'b0;
      credit_count <= 6'd0;
      after_last <= '1;
    end else begin
      credit_q <= up_credit;
      credit_count <= credit_count + 6'(credit_q) - 6'(sent);
      if (sent) begin
        after_last <= after_choice;
      end
    end
  end

endmodule
