module llr_landing_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         eg_valid,
  input  logic         eg_first,
  input  logic         eg_last,
  input  logic         eg_cfg,
  input  logic [7:0]   eg_uplinks,
  input  logic [127:0] eg_data,
  output logic         eg_credit,
  input  logic [7:0]   grant,
  input  logic         config_free,
  output logic [7:0]   request,
  output logic         config_take,
  output logic         head_first,
  output logic         head_last,
  output logic [127:0] head_data
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 139;

  logic                        rst_n_q;
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            read_slot;
  logic [DEPTH-1:0]            next_slot;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic [DEPTH-1:0][10:0]      following;
  logic [WIDTH-1:0]            head;
  logic [10:0]                 next_control;
  logic                        next_occupied;

  // The head beat's control fields and its request, the uplinks still to take
  // it, are registers, so the departure loop starts from flops.
  logic                        head_valid;
  logic                        head_cfg;
  logic                        head_control_first;
  logic                        head_control_last;
  logic                        stay_valid;
  logic [2:0]                  stay_control;
  logic [7:0]                  stay_request;
  logic                        leave_valid;
  logic [2:0]                  leave_control;
  logic [7:0]                  leave_request;
  logic [7:0]                  arriving_request;
  logic [7:0]                  following_request;

  logic [7:0]                  remaining;
  logic                        leave;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // entries, each behind its own clock gate
  // The free entry at the write slot is clocked in every cycle, whether a beat arrives or
  // not, so that eg_valid, which crosses the cluster on a long wire, ends at register
  // inputs and never at a clock-gate enable. A free entry holds nothing that is read.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write_enable = write_slot[i] & ~occupied[i];

    llr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {eg_first, eg_last, eg_cfg, eg_uplinks, eg_data};
    end

    assign selected[i] = read_slot[i] ? value : '0;
    assign following[i] = next_slot[i] ? value[138:128] : '0;
  end

  // head beat and the control fields of the beat behind it
  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    head = '0;
    next_control = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
      next_control = next_control | following[i];
    end
  end

  assign next_occupied = |(occupied & next_slot);
  assign head_first = head[138];
  assign head_last = head[137];
  assign head_data = head[127:0];

  // departure
  // The last beat of a configuration request stays at the head until the
  // port's request register is free again, that is until the response has
  // been granted, so that the request's ACK, timed by this beat's credit,
  // never releases a request that a reset can still lose.
  assign remaining = request & ~grant;
  assign config_take = head_valid & head_cfg & head_control_first & config_free;

  always_comb begin
    if (!head_valid) begin
      leave = 1'b0;
    end else if (head_cfg) begin
      leave = (!head_control_first && !head_control_last) || config_free;
    end else begin
      leave = remaining == 8'd0;
    end
  end

  // next head: the beat behind the head, or the beat arriving now
  assign arriving_request = eg_valid && !eg_cfg ? eg_uplinks : 8'd0;
  assign following_request = next_control[8] ? 8'd0 : next_control[7:0];

  assign stay_valid = head_valid | eg_valid;
  assign stay_control = head_valid ? {head_control_first, head_control_last, head_cfg} : {eg_first, eg_last, eg_cfg};
  assign stay_request = head_valid ? remaining : arriving_request;
  assign leave_valid = next_occupied | eg_valid;
  assign leave_control = next_occupied ? next_control[10:8] : {eg_first, eg_last, eg_cfg};
  assign leave_request = next_occupied ? following_request : arriving_request;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      occupied <= '0;
      request <= '0;
      head_valid <= 1'b0;
      eg_credit <= 1'b0;
    end else begin
      if (eg_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (leave) begin
        read_slot <= next_slot;
      end
      occupied <= (occupied & ~(leave ? read_slot : '0)) | (eg_valid ? write_slot : '0);
      request <= leave ? leave_request : stay_request;
      head_valid <= leave ? leave_valid : stay_valid;
      eg_credit <= leave;
    end
  end

  always_ff @(posedge clk) begin
    {head_control_first, head_control_last, head_cfg} <= leave ? leave_control : stay_control;
  end

  // Gate-level runs start every register at random, the three reset stages up to rst_n_q
  // too, so the check waits until reset has been low for four cycles in a row. The count
  // has no load in synthesis.
  logic [2:0] reset_low_cycles = 3'd0;
  logic       reset_seen;

  assign reset_seen = reset_low_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low_cycles <= rst_n_q ? 3'd0 : reset_low_cycles + 3'd1;
    end
  end

  // the slice sends only against credit
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_q && eg_valid) begin
      assert ((occupied & write_slot) == '0);
    end
  end

endmodule
