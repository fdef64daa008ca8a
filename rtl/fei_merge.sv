module fei_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         s7_valid,
  input  logic         s7_live,
  input  logic [527:0] s7_lanes,
  input  logic [7:0]   s7_idle,
  input  logic         s7_open_cut,
  input  logic         s7_open_spill,
  input  logic [6:0]   s7_open_end,
  input  logic         s7_new_cut,
  input  logic [6:0]   s7_new_end,
  input  logic         s7_late_cut,
  input  logic         s7_late_new,
  input  logic [2:0]   s7_late_pos,
  input  logic [9:0]   s7_late_head,
  input  logic [31:0]  s7_fcs_open,
  input  logic [31:0]  s7_fcs_new,
  input  logic [5:0]   ahead_valid,
  input  logic [5:0]   ahead_live,
  input  logic [5:0]   ahead_cut,
  input  logic [5:0]   ahead_flip,
  input  logic [11:0]  ahead_tail,
  input  logic [191:0] ahead_mask,
  output logic         s8_valid,
  output logic         s8_live,
  output logic [527:0] s8_lanes,
  output logic [7:0]   s8_idle
);

  logic [255:0] open_pick;
  logic [255:0] new_pick;
  logic [31:0]  open_fcs;
  logic [31:0]  late_fcs;
  logic         next_cut;
  logic         next_flip;
  logic [1:0]   next_tail;
  logic [31:0]  next_mask;
  logic         late_made;
  logic [31:0]  spill_q;
  logic [65:0]  lane_out [8];
  logic         spill_clk;
  logic         plan_clk;

  // the next word is in S1 to S6 when no more than five invalid cycles follow this one
  // a quiet next word has stale plan registers, and its answer is no cut and no flip
  always_comb begin
    next_cut = 1'b0;
    next_flip = 1'b0;
    next_tail = 2'd0;
    next_mask = 32'h0;
    for (int k = 0; k < 6; k++) begin
      if (ahead_valid[k]) begin
        next_cut = ahead_cut[k] & ahead_live[k];
        next_flip = ahead_flip[k] & ahead_live[k];
        next_tail = ahead_tail[2*k +: 2];
        next_mask = ahead_mask[32*k +: 32];
      end
    end
  end

  assign open_fcs = s7_open_spill ? spill_q : s7_fcs_open;
  assign late_fcs = s7_late_new ? s7_fcs_new : s7_fcs_open;
  assign late_made = s7_late_cut & next_cut;

  fei_dp_place u_open_place (
    .enable(s7_open_cut),
    .term_at(s7_open_end),
    .pick(open_pick)
  );

  fei_dp_place u_new_place (
    .enable(s7_new_cut),
    .term_at(s7_new_end),
    .pick(new_pick)
  );

  // new fcs bytes go into slots that S2 seeded with the mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [65:0] blk;
      blk = s7_lanes[66*b +: 66];
      for (int q = 0; q < 8; q++) begin
        logic [7:0] fcs_byte;
        fcs_byte = 8'h0;
        for (int i = 0; i < 4; i++) begin
          fcs_byte = fcs_byte | ({8{open_pick[32*b + 4*q + i]}} & open_fcs[8*i +: 8]) | ({8{new_pick[32*b + 4*q + i]}} & s7_fcs_new[8*i +: 8]);
        end
        blk[2+8*q +: 8] = blk[2+8*q +: 8] ^ fcs_byte;
      end
      lane_out[b] = blk;
    end

    // lane 7 waits on the next word for a truncation or for its first fcs bytes
    if (late_made) begin
      lane_out[7][9:0] = s7_late_head;
      for (int q = 1; q < 8; q++) begin
        for (int i = 0; i < 4; i++) begin
          if (3'(q - 1 - i) == s7_late_pos && q - 1 - i >= 0) begin
            lane_out[7][2+8*q +: 8] = late_fcs[8*i +: 8] ^ next_mask[8*i +: 8];
          end
        end
      end
    end else if (next_flip) begin
      for (int q = 4; q < 8; q++) begin
        for (int i = 0; i < 4; i++) begin
          if (2'(q - 4 - i) == next_tail && q - 4 - i >= 0) begin
            lane_out[7][2+8*q +: 8] = lane_out[7][2+8*q +: 8] ^ next_mask[8*i +: 8];
          end
        end
      end
    end
  end

  // fcs bytes that spill into lane 0 of the next word
  fei_clock_gate u_spill_gate (
    .clk(clk),
    .enable(rst | (s7_live & s7_late_cut)),
    .test_enable(scan_en),
    .gated_clk(spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_q <= late_fcs;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s8_valid <= 1'b0;
      s8_live <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_live <= s7_live;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane
    logic        lane_clk;
    logic [65:0] lane_q;

    fei_clock_gate u_lane_gate (
      .clk(clk),
      .enable(rst | (s7_live & ~s7_idle[b])),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= lane_out[b];
    end

    assign s8_lanes[66*b +: 66] = lane_q;
  end

  fei_clock_gate u_plan_gate (
    .clk(clk),
    .enable(rst | s7_live),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    s8_idle <= s7_idle;
  end

endmodule
