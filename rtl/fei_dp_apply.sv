module fei_dp_apply (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic         s1_live,
  input  logic [527:0] s1_raw,
  input  logic [511:0] s1_lane_data,
  input  logic [7:0]   s1_idle,
  input  logic [7:0]   s1_type,
  input  logic [63:0]  s1_type_code,
  input  logic [7:0]   s1_type_keep,
  input  logic [63:0]  s1_type_keep_code,
  input  logic [7:0]   s1_type_drop,
  input  logic [7:0]   s1_type_good,
  input  logic [7:0]   s1_code,
  input  logic [23:0]  s1_code_index,
  input  logic [55:0]  s1_code_value,
  input  logic         s1_open_place,
  input  logic         s1_open_flip,
  input  logic         s1_open_spill,
  input  logic [6:0]   s1_open_end,
  input  logic [31:0]  s1_open_mask,
  input  logic         s1_new_place,
  input  logic [6:0]   s1_new_end,
  input  logic [31:0]  s1_new_mask,
  input  logic         s1_late_cut,
  input  logic         s1_late_new,
  input  logic [2:0]   s1_late_pos,
  input  logic [9:0]   s1_late_head,
  input  logic         s1_ahead_cut,
  input  logic         s1_ahead_flip,
  input  logic [1:0]   s1_ahead_tail,
  input  logic [31:0]  s1_ahead_mask,
  output logic         s2_valid,
  output logic         s2_live,
  output logic [527:0] s2_lanes,
  output logic [7:0]   s2_idle,
  output logic         s2_open_cut,
  output logic         s2_open_spill,
  output logic [6:0]   s2_open_end,
  output logic         s2_new_cut,
  output logic [6:0]   s2_new_end,
  output logic         s2_late_cut,
  output logic         s2_late_new,
  output logic [2:0]   s2_late_pos,
  output logic [9:0]   s2_late_head,
  output logic         s2_ahead_cut,
  output logic         s2_ahead_flip,
  output logic [1:0]   s2_ahead_tail,
  output logic [31:0]  s2_ahead_mask
);

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

  logic [255:0] open_pick;
  logic [255:0] new_pick;
  logic [7:0]   open_term;
  logic [7:0]   new_term;
  logic [2:0]   open_len;
  logic [2:0]   new_len;
  logic [7:0]   leave_idle;
  logic [65:0]  lane_out [8];
  logic         plan_clk;

  fei_dp_place u_open_place (
    .enable(s1_open_place),
    .term_at(s1_open_end),
    .pick(open_pick)
  );

  fei_dp_place u_new_place (
    .enable(s1_new_place),
    .term_at(s1_new_end),
    .pick(new_pick)
  );

  assign open_len = s1_open_end[2:0];
  assign new_len = s1_new_end[2:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_term[b] = s1_open_place & (s1_open_end[6:3] == 4'(b));
      new_term[b] = s1_new_place & (s1_new_end[6:3] == 4'(b));
    end
  end

  // flips first, then a bad block type, then a bad control code
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [65:0] blk;
      logic        open_build;
      logic        new_build;
      logic [2:0]  len;
      logic [2:0]  index;
      open_build = open_term[b] & ~s1_open_flip;
      new_build = new_term[b];
      len = open_build ? open_len : new_len;

      // base block
      if (s1_idle[b]) begin
        blk = IDLE_BLOCK;
      end else if (open_build || new_build) begin
        blk = {56'h0, 8'h0, 2'b01};
        case (len)
          3'd0: blk[9:2] = 8'h87;
          3'd1: blk[9:2] = 8'h99;
          3'd2: blk[9:2] = 8'hAA;
          3'd3: blk[9:2] = 8'hB4;
          3'd4: blk[9:2] = 8'hCC;
          3'd5: blk[9:2] = 8'hD2;
          3'd6: blk[9:2] = 8'hE1;
          default: blk[9:2] = 8'hFF;
        endcase
        // a terminate of five or more bytes keeps the received bytes before the fcs
        for (int q = 1; q < 5; q++) begin
          if (3'(q + 3) < len) begin
            blk[2+8*q +: 8] = s1_lane_data[64*b + 8*(q-1) +: 8];
          end
        end
      end else begin
        blk = s1_raw[66*b +: 66];
      end

      // fcs bytes: received ones flipped, new ones seeded with the mask
      for (int q = 0; q < 8; q++) begin
        logic [7:0] open_byte;
        logic [7:0] new_byte;
        open_byte = 8'h0;
        new_byte = 8'h0;
        for (int i = 0; i < 4; i++) begin
          open_byte = open_byte | ({8{open_pick[32*b + 4*q + i]}} & s1_open_mask[8*i +: 8]);
          new_byte = new_byte | ({8{new_pick[32*b + 4*q + i]}} & s1_new_mask[8*i +: 8]);
        end
        if (|new_pick[32*b + 4*q +: 4]) begin
          blk[2+8*q +: 8] = new_byte;
        end else if (|open_pick[32*b + 4*q +: 4]) begin
          blk[2+8*q +: 8] = (s1_open_flip ? blk[2+8*q +: 8] : 8'h0) ^ open_byte;
        end
      end

      // a truncation drops the types at or after its offset
      if (s1_type_good[b] && (s1_type_drop[b] ? s1_type_keep[b] : s1_type[b])) begin
        blk[1:0] = 2'b01;
        blk[9:2] = s1_type_drop[b] ? s1_type_keep_code[8*b +: 8] : s1_type_code[8*b +: 8];
      end

      index = s1_idle[b] ? 3'd0 : s1_code_index[3*b +: 3];
      for (int k = 0; k < 8; k++) begin
        if (s1_code[b] && index == 3'(k)) begin
          blk[10 + 7*k +: 7] = s1_code_value[7*b +: 7];
        end
      end

      lane_out[b] = blk;
      leave_idle[b] = s1_idle[b] & ~s1_code[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s2_valid <= 1'b0;
      s2_live <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_live <= s1_live;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane
    logic        lane_clk;
    logic [65:0] lane_q;

    fei_clock_gate u_lane_gate (
      .clk(clk),
      .enable(rst | (s1_live & ~leave_idle[b])),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= lane_out[b];
    end

    assign s2_lanes[66*b +: 66] = lane_q;
  end

  fei_clock_gate u_plan_gate (
    .clk(clk),
    .enable(rst | s1_live),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    s2_idle <= leave_idle;
    s2_open_cut <= s1_open_place & ~s1_open_flip;
    s2_open_spill <= s1_open_spill;
    s2_open_end <= s1_open_end;
    s2_new_cut <= s1_new_place;
    s2_new_end <= s1_new_end;
    s2_late_cut <= s1_late_cut;
    s2_late_new <= s1_late_new;
    s2_late_pos <= s1_late_pos;
    s2_late_head <= s1_late_head;
    s2_ahead_cut <= s1_ahead_cut;
    s2_ahead_flip <= s1_ahead_flip;
    s2_ahead_tail <= s1_ahead_tail;
    s2_ahead_mask <= s1_ahead_mask;
  end

endmodule
