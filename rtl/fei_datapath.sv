module fei_datapath #(
  parameter int RULES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                scan_en,
  input  logic [527:0]        in_data,
  input  logic                in_accept,
  output logic [527:0]        out_data,
  output logic                out_valid,
  input  logic                drain,
  output logic                drain_done,
  output logic                empty,
  input  logic [RULES-1:0]    sel_valid,
  input  logic [RULES*3-1:0]  sel_action,
  input  logic [RULES*32-1:0] sel_mask,
  input  logic [RULES*8-1:0]  sel_code,
  input  logic [RULES*14-1:0] sel_offset,
  output logic                offer,
  output logic [3:0]          ev_starts,
  output logic                ev_block_error,
  output logic [2:0]          ev_runts,
  output logic                ev_gap,
  output logic                ev_fcs_error
);

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam int LATE_BITS = 32;
  localparam int AHEAD_BITS = 36;

  logic [527:0] pin_data;
  logic         pin_valid;
  logic         s0_clk;
  logic         s0_valid;
  logic [527:0] s0_data;
  logic [7:0]   in_is_data;
  logic [7:0]   in_is_idle;
  logic [7:0]   in_is_control;
  logic [7:0]   in_is_start;
  logic [7:0]   in_is_term;
  logic [7:0]   in_is_ordered;
  logic [23:0]  in_term_len;
  logic [7:0]   s0_is_data;
  logic [7:0]   s0_is_idle;
  logic [7:0]   s0_is_control;
  logic [7:0]   s0_is_start;
  logic [7:0]   s0_is_term;
  logic [7:0]   s0_is_ordered;
  logic [23:0]  s0_term_len;

  // S1
  logic         s1_valid;
  logic         s1_live;
  logic [527:0] s1_raw;
  logic [511:0] s1_lane_data;
  logic [7:0]   s1_lane_open;
  logic [7:0]   s1_lane_new;
  logic         s1_sof;
  logic [2:0]   s1_start_lane;
  logic         s1_close;
  logic [6:0]   s1_close_z;
  logic         s1_check;
  logic         s1_cut_open;
  logic [5:0]   s1_cut_open_pos;
  logic [63:0]  s1_cut_open_data;
  logic         s1_cut_new;
  logic [5:0]   s1_cut_new_pos;
  logic [63:0]  s1_cut_new_data;
  logic [7:0]   s1_idle;
  logic [7:0]   s1_type;
  logic [63:0]  s1_type_code;
  logic [7:0]   s1_type_keep;
  logic [63:0]  s1_type_keep_code;
  logic [7:0]   s1_type_drop;
  logic [7:0]   s1_type_good;
  logic [7:0]   s1_code;
  logic [23:0]  s1_code_index;
  logic [55:0]  s1_code_value;
  logic         s1_open_place;
  logic         s1_open_flip;
  logic         s1_open_spill;
  logic [6:0]   s1_open_end;
  logic [31:0]  s1_open_mask;
  logic         s1_new_place;
  logic [6:0]   s1_new_end;
  logic [31:0]  s1_new_mask;
  logic         s1_late_cut;
  logic         s1_late_new;
  logic [2:0]   s1_late_pos;
  logic [9:0]   s1_late_head;
  logic         s1_ahead_cut;
  logic         s1_ahead_flip;
  logic [1:0]   s1_ahead_tail;
  logic [31:0]  s1_ahead_mask;

  // S2 to S7
  logic [7:2]            stage_valid;
  logic [7:2]            stage_live;
  logic [527:0]          stage_lanes [2:7];
  logic [7:0]            stage_idle [2:7];
  logic [LATE_BITS-1:0]  stage_late [2:7];
  logic [AHEAD_BITS-1:0] stage_ahead [2:6];
  logic         s2_open_cut;
  logic         s2_open_spill;
  logic [6:0]   s2_open_end;
  logic         s2_new_cut;
  logic [6:0]   s2_new_end;
  logic         s2_late_cut;
  logic         s2_late_new;
  logic [2:0]   s2_late_pos;
  logic [9:0]   s2_late_head;
  logic         s2_ahead_cut;
  logic         s2_ahead_flip;
  logic [1:0]   s2_ahead_tail;
  logic [31:0]  s2_ahead_mask;
  logic [31:0]  s7_fcs_open;
  logic [31:0]  s7_fcs_new;

  // S8 and S9
  logic         s8_valid;
  logic         s8_live;
  logic [527:0] s8_lanes;
  logic [7:0]   s8_idle;
  logic [5:0]   ahead_valid;
  logic [5:0]   ahead_live;
  logic [5:0]   ahead_cut;
  logic [5:0]   ahead_flip;
  logic [11:0]  ahead_tail;
  logic [191:0] ahead_mask;

  // input register
  // the pins drive flops and nothing else, so the whole input budget is left
  // to the top's port buffers and the tile's clock skew
  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_accept;
    end
  end

  // S0 keeps the block classes beside the word, which shortens S1
  fei_dp_classify u_classify (
    .data(pin_data),
    .is_data(in_is_data),
    .is_idle(in_is_idle),
    .is_control(in_is_control),
    .is_start(in_is_start),
    .is_term(in_is_term),
    .is_ordered(in_is_ordered),
    .term_len(in_term_len)
  );

  fei_clock_gate u_s0_gate (
    .clk(clk),
    .enable(rst | pin_valid),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data <= pin_data;
    s0_is_data <= in_is_data;
    s0_is_idle <= in_is_idle;
    s0_is_control <= in_is_control;
    s0_is_start <= in_is_start;
    s0_is_term <= in_is_term;
    s0_is_ordered <= in_is_ordered;
    s0_term_len <= in_term_len;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pin_valid;
    end
  end

  // S1 block decoder and change plan
  fei_decoder #(
    .RULES(RULES)
  ) u_decoder (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .s0_data(s0_data),
    .s0_is_data(s0_is_data),
    .s0_is_idle(s0_is_idle),
    .s0_is_control(s0_is_control),
    .s0_is_start(s0_is_start),
    .s0_is_term(s0_is_term),
    .s0_is_ordered(s0_is_ordered),
    .s0_term_len(s0_term_len),
    .s0_valid(s0_valid),
    .drain(drain),
    .drain_done(drain_done),
    .sel_valid(sel_valid),
    .sel_action(sel_action),
    .sel_mask(sel_mask),
    .sel_code(sel_code),
    .sel_offset(sel_offset),
    .offer(offer),
    .ev_starts(ev_starts),
    .ev_block_error(ev_block_error),
    .ev_runts(ev_runts),
    .ev_gap(ev_gap),
    .s1_valid(s1_valid),
    .s1_live(s1_live),
    .s1_raw(s1_raw),
    .s1_lane_data(s1_lane_data),
    .s1_lane_open(s1_lane_open),
    .s1_lane_new(s1_lane_new),
    .s1_sof(s1_sof),
    .s1_start_lane(s1_start_lane),
    .s1_close(s1_close),
    .s1_close_z(s1_close_z),
    .s1_check(s1_check),
    .s1_cut_open(s1_cut_open),
    .s1_cut_open_pos(s1_cut_open_pos),
    .s1_cut_open_data(s1_cut_open_data),
    .s1_cut_new(s1_cut_new),
    .s1_cut_new_pos(s1_cut_new_pos),
    .s1_cut_new_data(s1_cut_new_data),
    .s1_idle(s1_idle),
    .s1_type(s1_type),
    .s1_type_code(s1_type_code),
    .s1_type_keep(s1_type_keep),
    .s1_type_keep_code(s1_type_keep_code),
    .s1_type_drop(s1_type_drop),
    .s1_type_good(s1_type_good),
    .s1_code(s1_code),
    .s1_code_index(s1_code_index),
    .s1_code_value(s1_code_value),
    .s1_open_place(s1_open_place),
    .s1_open_flip(s1_open_flip),
    .s1_open_spill(s1_open_spill),
    .s1_open_end(s1_open_end),
    .s1_open_mask(s1_open_mask),
    .s1_new_place(s1_new_place),
    .s1_new_end(s1_new_end),
    .s1_new_mask(s1_new_mask),
    .s1_late_cut(s1_late_cut),
    .s1_late_new(s1_late_new),
    .s1_late_pos(s1_late_pos),
    .s1_late_head(s1_late_head),
    .s1_ahead_cut(s1_ahead_cut),
    .s1_ahead_flip(s1_ahead_flip),
    .s1_ahead_tail(s1_ahead_tail),
    .s1_ahead_mask(s1_ahead_mask)
  );

  // S2 to S7 crc engine
  // a quiet word has no crc lane, start, check or cut, so the engine takes it as a bubble
  fei_crc u_crc (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .s1_valid(s1_live),
    .s1_lane_data(s1_lane_data),
    .s1_lane_open(s1_lane_open),
    .s1_lane_new(s1_lane_new),
    .s1_sof(s1_sof),
    .s1_start_lane(s1_start_lane),
    .s1_close(s1_close),
    .s1_close_z(s1_close_z),
    .s1_check(s1_check),
    .s1_cut_open(s1_cut_open),
    .s1_cut_open_pos(s1_cut_open_pos),
    .s1_cut_open_data(s1_cut_open_data),
    .s1_cut_new(s1_cut_new),
    .s1_cut_new_pos(s1_cut_new_pos),
    .s1_cut_new_data(s1_cut_new_data),
    .fcs_error(ev_fcs_error),
    .s7_fcs_open(s7_fcs_open),
    .s7_fcs_new(s7_fcs_new)
  );

  // S2 carries out the plan on the lanes
  fei_dp_apply u_apply (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_live(s1_live),
    .s1_raw(s1_raw),
    .s1_lane_data(s1_lane_data),
    .s1_idle(s1_idle),
    .s1_type(s1_type),
    .s1_type_code(s1_type_code),
    .s1_type_keep(s1_type_keep),
    .s1_type_keep_code(s1_type_keep_code),
    .s1_type_drop(s1_type_drop),
    .s1_type_good(s1_type_good),
    .s1_code(s1_code),
    .s1_code_index(s1_code_index),
    .s1_code_value(s1_code_value),
    .s1_open_place(s1_open_place),
    .s1_open_flip(s1_open_flip),
    .s1_open_spill(s1_open_spill),
    .s1_open_end(s1_open_end),
    .s1_open_mask(s1_open_mask),
    .s1_new_place(s1_new_place),
    .s1_new_end(s1_new_end),
    .s1_new_mask(s1_new_mask),
    .s1_late_cut(s1_late_cut),
    .s1_late_new(s1_late_new),
    .s1_late_pos(s1_late_pos),
    .s1_late_head(s1_late_head),
    .s1_ahead_cut(s1_ahead_cut),
    .s1_ahead_flip(s1_ahead_flip),
    .s1_ahead_tail(s1_ahead_tail),
    .s1_ahead_mask(s1_ahead_mask),
    .s2_valid(stage_valid[2]),
    .s2_live(stage_live[2]),
    .s2_lanes(stage_lanes[2]),
    .s2_idle(stage_idle[2]),
    .s2_open_cut(s2_open_cut),
    .s2_open_spill(s2_open_spill),
    .s2_open_end(s2_open_end),
    .s2_new_cut(s2_new_cut),
    .s2_new_end(s2_new_end),
    .s2_late_cut(s2_late_cut),
    .s2_late_new(s2_late_new),
    .s2_late_pos(s2_late_pos),
    .s2_late_head(s2_late_head),
    .s2_ahead_cut(s2_ahead_cut),
    .s2_ahead_flip(s2_ahead_flip),
    .s2_ahead_tail(s2_ahead_tail),
    .s2_ahead_mask(s2_ahead_mask)
  );

  assign stage_late[2] = {s2_open_cut, s2_open_spill, s2_open_end, s2_new_cut, s2_new_end, s2_late_cut, s2_late_new, s2_late_pos, s2_late_head};
  assign stage_ahead[2] = {s2_ahead_cut, s2_ahead_flip, s2_ahead_tail, s2_ahead_mask};

  // S3 to S6 also carry the look-ahead answer for the word before
  for (genvar s = 3; s < 7; s++) begin : g_stage
    fei_dp_stage #(
      .PLAN_BITS(LATE_BITS + AHEAD_BITS)
    ) u_stage (
      .clk(clk),
      .rst(rst),
      .clear(clear),
      .scan_en(scan_en),
      .in_valid(stage_valid[s-1]),
      .in_live(stage_live[s-1]),
      .in_lanes(stage_lanes[s-1]),
      .in_idle(stage_idle[s-1]),
      .in_plan({stage_late[s-1], stage_ahead[s-1]}),
      .out_valid(stage_valid[s]),
      .out_live(stage_live[s]),
      .out_lanes(stage_lanes[s]),
      .out_idle(stage_idle[s]),
      .out_plan({stage_late[s], stage_ahead[s]})
    );
  end

  fei_dp_stage #(
    .PLAN_BITS(LATE_BITS)
  ) u_s7 (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .in_valid(stage_valid[6]),
    .in_live(stage_live[6]),
    .in_lanes(stage_lanes[6]),
    .in_idle(stage_idle[6]),
    .in_plan(stage_late[6]),
    .out_valid(stage_valid[7]),
    .out_live(stage_live[7]),
    .out_lanes(stage_lanes[7]),
    .out_idle(stage_idle[7]),
    .out_plan(stage_late[7])
  );

  // look-ahead answers of the words in S1 to S6
  assign ahead_valid = {stage_valid[6:2], s1_valid};
  assign ahead_live = {stage_live[6:2], s1_live};
  assign ahead_cut = {stage_ahead[6][35], stage_ahead[5][35], stage_ahead[4][35], stage_ahead[3][35], stage_ahead[2][35], s1_ahead_cut};
  assign ahead_flip = {stage_ahead[6][34], stage_ahead[5][34], stage_ahead[4][34], stage_ahead[3][34], stage_ahead[2][34], s1_ahead_flip};
  assign ahead_tail = {stage_ahead[6][33:32], stage_ahead[5][33:32], stage_ahead[4][33:32], stage_ahead[3][33:32], stage_ahead[2][33:32], s1_ahead_tail};
  assign ahead_mask = {stage_ahead[6][31:0], stage_ahead[5][31:0], stage_ahead[4][31:0], stage_ahead[3][31:0], stage_ahead[2][31:0], s1_ahead_mask};

  // S8 merge
  fei_merge u_merge (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .s7_valid(stage_valid[7]),
    .s7_live(stage_live[7]),
    .s7_lanes(stage_lanes[7]),
    .s7_idle(stage_idle[7]),
    .s7_open_cut(stage_late[7][31]),
    .s7_open_spill(stage_late[7][30]),
    .s7_open_end(stage_late[7][29:23]),
    .s7_new_cut(stage_late[7][22]),
    .s7_new_end(stage_late[7][21:15]),
    .s7_late_cut(stage_late[7][14]),
    .s7_late_new(stage_late[7][13]),
    .s7_late_pos(stage_late[7][12:10]),
    .s7_late_head(stage_late[7][9:0]),
    .s7_fcs_open(s7_fcs_open),
    .s7_fcs_new(s7_fcs_new),
    .ahead_valid(ahead_valid),
    .ahead_live(ahead_live),
    .ahead_cut(ahead_cut),
    .ahead_flip(ahead_flip),
    .ahead_tail(ahead_tail),
    .ahead_mask(ahead_mask),
    .s8_valid(s8_valid),
    .s8_live(s8_live),
    .s8_lanes(s8_lanes),
    .s8_idle(s8_idle)
  );

  // S9 output register rebuilds the idle lanes and quiet words
  // a lane that already holds the idle block is not clocked for another one
  for (genvar b = 0; b < 8; b++) begin : g_out
    logic        out_clk;
    logic        leave_idle;
    logic        idle_q;
    logic [65:0] lane_q;

    assign leave_idle = ~s8_live | s8_idle[b];

    fei_clock_gate u_out_gate (
      .clk(clk),
      .enable(rst | (s8_valid & ~(leave_idle & idle_q))),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (rst) begin
        idle_q <= 1'b0;
      end else begin
        idle_q <= leave_idle;
      end
    end

    always_ff @(posedge out_clk) begin
      lane_q <= leave_idle ? IDLE_BLOCK : s8_lanes[66*b +: 66];
    end

    assign out_data[66*b +: 66] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s8_valid;
    end
  end

  // every stage from the input register on, so the root gate never closes on a word
  assign empty = ~(pin_valid | s0_valid | s1_valid | (|stage_valid) | s8_valid | out_valid);

endmodule
