module fei_decoder #(
  parameter int RULES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                scan_en,
  input  logic [527:0]        s0_data,
  input  logic [7:0]          s0_is_data,
  input  logic [7:0]          s0_is_idle,
  input  logic [7:0]          s0_is_control,
  input  logic [7:0]          s0_is_start,
  input  logic [7:0]          s0_is_term,
  input  logic [7:0]          s0_is_ordered,
  input  logic [23:0]         s0_term_len,
  input  logic                s0_valid,
  input  logic                drain,
  output logic                drain_done,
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
  output logic                s1_valid,
  output logic                s1_live,
  output logic [527:0]        s1_raw,
  output logic [511:0]        s1_lane_data,
  output logic [7:0]          s1_lane_open,
  output logic [7:0]          s1_lane_new,
  output logic                s1_sof,
  output logic [2:0]          s1_start_lane,
  output logic                s1_close,
  output logic [6:0]          s1_close_z,
  output logic                s1_check,
  output logic                s1_cut_open,
  output logic [5:0]          s1_cut_open_pos,
  output logic [63:0]         s1_cut_open_data,
  output logic                s1_cut_new,
  output logic [5:0]          s1_cut_new_pos,
  output logic [63:0]         s1_cut_new_data,
  output logic [7:0]          s1_idle,
  output logic [7:0]          s1_type,
  output logic [63:0]         s1_type_code,
  output logic [7:0]          s1_type_keep,
  output logic [63:0]         s1_type_keep_code,
  output logic [7:0]          s1_type_drop,
  output logic [7:0]          s1_type_good,
  output logic [7:0]          s1_code,
  output logic [23:0]         s1_code_index,
  output logic [55:0]         s1_code_value,
  output logic                s1_open_place,
  output logic                s1_open_flip,
  output logic                s1_open_spill,
  output logic [6:0]          s1_open_end,
  output logic [31:0]         s1_open_mask,
  output logic                s1_new_place,
  output logic [6:0]          s1_new_end,
  output logic [31:0]         s1_new_mask,
  output logic                s1_late_cut,
  output logic                s1_late_new,
  output logic [2:0]          s1_late_pos,
  output logic [9:0]          s1_late_head,
  output logic                s1_ahead_cut,
  output logic                s1_ahead_flip,
  output logic [1:0]          s1_ahead_tail,
  output logic [31:0]         s1_ahead_mask
);

  logic        reset;

  // block classes
  logic [7:0]  is_data;
  logic [7:0]  is_idle;
  logic [7:0]  is_control;
  logic [7:0]  is_start;
  logic [7:0]  is_term;
  logic [7:0]  is_ordered;
  logic [7:0]  is_error;
  logic [7:0]  in_frame_error;
  logic [23:0] term_len;

  // frame walk
  logic [8:0]  in_frame;
  logic [8:0]  chain;
  logic [7:0]  ended;
  logic [7:0]  error_above;
  logic        start_dropped;
  logic [7:0]  started;
  logic [7:0]  final_start;
  logic [7:0]  last_start;
  logic [7:0]  open_span;
  logic [7:0]  new_span;
  logic [7:0]  open_term;
  logic [7:0]  replaced;
  logic        drain_active;
  logic        open_abandon;
  logic        open_close;
  logic        open_runt;
  logic        open_bad_word;
  logic        open_good;
  logic        new_frame;
  logic        new_bad_word;
  logic [2:0]  start_lane;
  logic [2:0]  close_lane;
  logic [2:0]  close_len;
  logic [3:0]  data_below [9];
  logic [3:0]  data_above [9];
  logic [3:0]  open_data_count;
  logic [3:0]  new_data_count;
  logic [4:0]  open_blocks_sum;
  logic [7:0]  short_lane;
  logic [7:0]  start_block;
  logic [7:0]  runt_block;
  logic [7:0]  event_starts;
  logic [7:0]  event_runts;
  logic        event_open_runt;
  logic        event_block_error;
  logic        event_gap;
  logic [3:0]  word_starts;
  logic [2:0]  word_runts;
  logic        word_block_error;

  // frame state
  logic        quiet;
  logic        word_live;
  logic        state_clk;
  logic        record_clk;
  logic        plan_clk;
  logic        open_q;
  logic        wait_q;
  logic        drain_done_q;
  logic        bad_q;
  logic        fill_q;
  logic [3:0]  blocks_q;
  logic        late_q;
  logic [2:0]  late_pos_q;
  logic        carry_q;
  logic        carry_fill_q;
  logic [6:0]  carry_value_q;
  logic [2:0]  gap_q;

  // record of the open frame
  logic             rec_cut_q;
  logic [2:0]       rec_cut_pos_q;
  logic [2:0]       rec_start_q;
  logic [12:0]      rec_cut_base_q;
  logic             rec_cut_live_q;
  logic [12:0]      open_cut_ahead;
  logic [31:0]      rec_cut_mask_q;
  logic [31:0]      rec_flip_mask_q;
  logic             rec_code_q;
  logic [6:0]       rec_code_value_q;
  logic [RULES-1:0] rec_type_q;
  logic [RULES-1:0] rec_type_cond_q;
  logic [RULES-1:0] rec_type_live_q;
  logic [7:0]       rec_type_code_q [RULES];
  logic [2:0]       rec_type_byte_q [RULES];
  logic [12:0]      rec_type_base_q [RULES];
  logic [12:0]      type_ahead [RULES];

  // selections offered with the new frame
  logic [2:0]       sel_act [RULES];
  logic [13:0]      sel_off [RULES];
  logic [RULES-1:0] new_cut_slot;
  logic [RULES-1:0] new_type_slot;
  logic [RULES-1:0] new_cut_win;
  logic [RULES-1:0] new_type_cond;
  logic             new_cut;
  logic [2:0]       slot_pos [RULES];
  logic [11:0]      slot_block [RULES];
  logic [3:0]       slot_shift [RULES];
  logic [3:0]       slot_reach [RULES];
  logic [11:0]      new_cut_block;
  logic [3:0]       new_cut_reach;
  logic [7:0]       new_cut_fit;
  logic [31:0]      new_cut_mask;
  logic [31:0]      new_flip_mask;
  logic             new_code;
  logic [6:0]       new_code_value;

  // truncation of the open frame
  logic [7:0]  open_cut_lane;
  logic [2:0]  open_cut_index;
  logic [2:0]  open_cut_pos;
  logic [7:0]  open_cut_term;
  logic [7:0]  hold_last;
  logic [7:0]  hold_same;
  logic [7:0]  hold_next;
  logic        open_cut_fits;
  logic        open_cut_made;
  logic        spill_fits;
  logic        open_cut_late;
  logic        spill_made;
  logic        open_trunc;
  logic        open_plain;
  logic [7:0]  open_after;

  // truncation of the new frame
  logic [3:0]  new_cut_shift;
  logic [7:0]  new_cut_lane;
  logic [2:0]  new_cut_index;
  logic [3:0]  new_cut_next;
  logic [6:0]  new_cut_end;
  logic [2:0]  new_cut_pos;
  logic [7:0]  new_cut_term;
  logic        new_cut_made;
  logic        new_cut_late;
  logic [7:0]  new_after;

  // bad block types and control codes
  logic [7:0]  type_open [RULES];
  logic [7:0]  type_new [RULES];
  logic [7:0]  type_all;
  logic [7:0]  type_kept;
  logic [7:0]  type_all_code [8];
  logic [7:0]  type_kept_code [8];
  logic [7:0]  trunc_lane;
  logic [7:0]  good_lane;
  logic        late_type;
  logic [7:0]  late_type_code;
  logic [7:0]  code_lane;
  logic [2:0]  code_index [8];
  logic [6:0]  code_value [8];
  logic [7:0]  fill_lane;
  logic [2:0]  open_new_len;
  logic [2:0]  new_new_len;
  logic        carry_next;
  logic        carry_fill_next;
  logic [6:0]  carry_value_next;

  // lane data for the crc engine
  logic [63:0] lane_bytes [8];
  logic [63:0] lane_norm [8];
  logic [7:0]  lane_crc;
  logic [63:0] cut_open_lane;
  logic [63:0] cut_new_lane;

  assign reset = rst | clear;

  // block classes, decoded ahead of the S0 register
  assign is_data = s0_is_data;
  assign is_idle = s0_is_idle;
  assign is_control = s0_is_control;
  assign is_start = s0_is_start;
  assign is_term = s0_is_term;
  assign is_ordered = s0_is_ordered;
  assign term_len = s0_term_len;
  assign is_error = ~(is_data | is_idle | is_control | is_start | is_term | is_ordered);
  assign in_frame_error = ~(is_data | is_start | is_term);

  // the start block after which no start or terminate follows
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      final_start[b] = is_start[b] & ~|((is_start | is_term) & 8'(8'hFE << b));
    end
  end

  // frame walk, flat so that no lane waits on the lane before it
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      logic open_left;
      logic framed;
      open_left = open_q;
      for (int i = 0; i < 8; i++) begin
        if (i < b) begin
          open_left = open_left & ~is_term[i];
        end
      end
      framed = open_left;
      for (int i = 0; i < 8; i++) begin
        logic opened;
        opened = is_start[i] & (i < b);
        for (int k = 0; k < 8; k++) begin
          if (k > i && k < b) begin
            opened = opened & ~is_term[k];
          end
        end
        framed = framed | opened;
      end
      chain[b] = open_left;
      in_frame[b] = framed;
    end
  end

  // lanes below and above each lane
  for (genvar b = 0; b < 8; b++) begin : g_prefix
    localparam logic [7:0] BELOW = 8'((1 << b) - 1);
    localparam logic [7:0] ABOVE = 8'(8'hFE << b);
    assign ended[b] = |((is_start | is_term) & BELOW);
    assign started[b] = |(is_start & BELOW);
    assign error_above[b] = |(in_frame_error & ABOVE);
    assign new_span[b] = |(final_start & BELOW) & ~start_dropped;
    assign open_after[b] = |(open_cut_term & BELOW);
    assign new_after[b] = |(new_cut_term & BELOW);
  end

  // blocks replaced by idles after an enable and after the drain point
  assign drain_active = drain | drain_done_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      replaced[b] = (wait_q & ~started[b] & ~is_start[b]) | (drain_active & ~chain[b]);
    end
  end

  // open and new frame
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_span[b] = open_q & ~ended[b] & ~is_start[b];
      open_term[b] = open_q & ~ended[b] & is_term[b];
      last_start[b] = final_start[b] & ~start_dropped;
    end
  end

  assign open_close = |open_term;
  assign open_abandon = open_q & |(is_start & ~ended);
  assign new_frame = |last_start;

  // the last start is replaced only after the drain point, and every terminate lies below it
  assign start_dropped = drain_active & (~open_q | (|is_term));

  always_comb begin
    start_lane = 3'd0;
    close_lane = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (final_start[b]) begin
        start_lane = 3'(b);
      end
      if (open_term[b]) begin
        close_lane = 3'(b);
      end
    end
  end

  assign close_len = term_len[3*close_lane +: 3];

  // data blocks below and above each lane, picked where the frames end and start
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      data_below[k] = 4'd0;
      data_above[k] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (b < k) begin
          data_below[k] = data_below[k] + {3'd0, is_data[b]};
        end else begin
          data_above[k] = data_above[k] + {3'd0, is_data[b]};
        end
      end
    end
    open_data_count = |(is_start | is_term) ? 4'd0 : data_below[8];
    new_data_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if ((is_start[b] | is_term[b]) & ~ended[b]) begin
        open_data_count = data_below[b];
      end
      if (final_start[b]) begin
        new_data_count = data_above[b+1];
      end
    end
  end

  assign open_blocks_sum = {1'b0, blocks_q} + {1'b0, open_data_count};
  assign open_runt = open_close & (open_blocks_sum < 5'd8);

  // with no block error before it, a terminate in lane b closes after blocks_q+b data blocks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      short_lane[b] = {1'b0, blocks_q} + 5'(b) < 5'd8;
    end
  end

  assign open_bad_word = open_q & (|(open_span & in_frame_error) | open_abandon | |(open_term & short_lane));
  assign new_bad_word = |(final_start & error_above);
  assign open_good = open_close & ~bad_q & ~open_bad_word;

  // events, counted a cycle later
  always_comb begin
    word_block_error = 1'b0;
    for (int b = 0; b < 8; b++) begin
      start_block[b] = is_start[b] & ~replaced[b];
      runt_block[b] = is_term[b] & in_frame[b] & started[b] & ~replaced[b];
      if (~replaced[b]) begin
        if (in_frame[b]) begin
          word_block_error = word_block_error | in_frame_error[b] | is_start[b];
        end else begin
          word_block_error = word_block_error | is_data[b] | is_term[b] | is_error[b];
        end
      end
    end
  end

  always_comb begin
    word_starts = 4'd0;
    word_runts = {2'd0, event_open_runt};
    for (int b = 0; b < 8; b++) begin
      word_starts = word_starts + {3'd0, event_starts[b]};
      word_runts = word_runts + {2'd0, event_runts[b]};
    end
  end

  assign offer = s0_valid & new_frame;

  // selections for the new frame
  always_comb begin
    for (int i = 0; i < RULES; i++) begin
      sel_act[i] = sel_action[3*i +: 3];
      sel_off[i] = sel_offset[14*i +: 14];
      new_cut_slot[i] = sel_valid[i] & ((sel_act[i] == 3'd3) | (sel_act[i] == 3'd4));
      new_type_slot[i] = sel_valid[i] & (sel_act[i] == 3'd1);
    end
  end

  // the truncation with the lowest offset wins, then the lowest slot
  always_comb begin
    for (int i = 0; i < RULES; i++) begin
      new_cut_win[i] = new_cut_slot[i];
      for (int k = 0; k < RULES; k++) begin
        if (k < i) begin
          new_cut_win[i] = new_cut_win[i] & ~(new_cut_slot[k] & (sel_off[k] <= sel_off[i]));
        end
        if (k > i) begin
          new_cut_win[i] = new_cut_win[i] & ~(new_cut_slot[k] & (sel_off[k] < sel_off[i]));
        end
      end
    end
  end

  // cut geometry of each slot, picked by the winner below
  always_comb begin
    for (int i = 0; i < RULES; i++) begin
      logic [14:0] last;
      last = {1'b0, sel_off[i]} - 15'd1;
      slot_pos[i] = last[2:0];
      slot_block[i] = last[14:3];
      if (sel_off[i] == 14'd0) begin
        slot_shift[i] = 4'd0;
      end else if (last[14:3] < 12'd7) begin
        slot_shift[i] = {1'b0, last[5:3]} + 4'd1;
      end else begin
        slot_shift[i] = 4'd8;
      end
      slot_reach[i] = slot_shift[i] + {3'd0, last[2:0] >= 3'd3};
    end
  end

  always_comb begin
    new_cut_pos = 3'd0;
    new_cut_block = 12'd0;
    new_cut_shift = 4'd0;
    new_cut_reach = 4'd0;
    new_cut_mask = 32'h0;
    new_flip_mask = 32'h0;
    new_code = 1'b0;
    new_code_value = 7'h0;
    for (int i = 0; i < RULES; i++) begin
      new_type_cond[i] = 1'b0;
      if (new_cut_win[i]) begin
        new_cut_pos = new_cut_pos | slot_pos[i];
        new_cut_block = new_cut_block | slot_block[i];
        new_cut_shift = new_cut_shift | slot_shift[i];
        new_cut_reach = new_cut_reach | slot_reach[i];
      end
      if (new_cut_win[i] && sel_act[i] == 3'd4) begin
        new_cut_mask = new_cut_mask | sel_mask[32*i +: 32];
      end
      if (sel_valid[i] && sel_act[i] == 3'd0) begin
        new_flip_mask = new_flip_mask ^ sel_mask[32*i +: 32];
      end
    end
    for (int i = RULES - 1; i >= 0; i--) begin
      if (sel_valid[i] && sel_act[i] == 3'd2) begin
        new_code = 1'b1;
        new_code_value = sel_code[8*i +: 7];
      end
      for (int k = 0; k < RULES; k++) begin
        if (new_cut_win[k] && sel_off[i] >= sel_off[k]) begin
          new_type_cond[i] = 1'b1;
        end
      end
    end
  end

  assign new_cut = |new_cut_slot;

  // truncation of the open frame
  assign open_cut_ahead = rec_cut_base_q + {10'd0, rec_start_q};
  assign open_cut_index = open_cut_ahead[2:0];
  assign open_cut_pos = rec_cut_pos_q;
  assign open_cut_lane = (rec_cut_q & rec_cut_live_q & (open_cut_ahead[12:3] == 10'd0)) ? 8'(1 << open_cut_index) : 8'h0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] len;
      len = term_len[3*b +: 3];
      hold_last[b] = is_data[b] | (is_term[b] & (open_cut_pos < len));
      hold_same[b] = is_data[b] | (is_term[b] & ({1'b0, open_cut_pos} + 4'd5 < {1'b0, len}));
      hold_next[b] = is_data[b] | (is_term[b] & (open_cut_pos - 3'd3 < len));
    end
  end

  assign open_cut_term = open_cut_pos <= 3'd2 ? open_cut_lane : {open_cut_lane[6:0], 1'b0};

  // the bad flag is applied last, since a bad frame's lanes take no change anyway
  assign open_cut_fits = (|(open_cut_lane & open_span & hold_last)) & (open_cut_pos <= 3'd2 ? |(open_cut_lane & hold_same) : |(open_cut_term & open_span & hold_next));
  assign open_cut_made = open_cut_fits & ~bad_q & ~open_bad_word;
  assign open_cut_late = open_cut_lane[7] & (open_cut_pos >= 3'd3) & open_span[7] & is_data[7] & ~bad_q & ~open_bad_word;

  // the truncation that waited for this word
  assign spill_fits = late_q & (gap_q <= 3'd5) & open_span[0] & (is_data[0] | (is_term[0] & (late_pos_q - 3'd3 < term_len[2:0])));
  assign spill_made = spill_fits & ~open_bad_word;
  assign open_trunc = fill_q | spill_fits | open_cut_fits;
  assign open_plain = open_good & ~open_trunc;

  // truncation of the new frame
  assign new_cut_lane = (new_frame & new_cut & (new_cut_shift < 4'd8)) ? final_start << new_cut_shift : 8'h0;

  // lane of byte N-1 and position of the new terminate
  assign new_cut_index = start_lane + new_cut_shift[2:0];
  assign new_cut_next = {1'b0, new_cut_pos} + 4'd5;
  assign new_cut_end = {1'b0, start_lane + new_cut_shift[2:0] + {2'b0, new_cut_next[3]}, new_cut_next[2:0]};

  assign new_cut_term = (new_frame & new_cut & (new_cut_reach < 4'd8)) ? final_start << new_cut_reach : 8'h0;

  // the new terminate fits in this word when the start lies low enough
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      new_cut_fit[b] = 5'(b) + {1'b0, new_cut_reach} < 5'd8;
    end
  end

  assign new_cut_made = new_cut & ~start_dropped & (|(final_start & new_cut_fit & ~error_above));
  assign new_cut_late = new_cut_lane[7] & (new_cut_pos >= 3'd3) & ~new_bad_word;

  // idle fill after a new terminate, up to the received terminate or the next start
  assign fill_lane = open_span & ((fill_q ? 8'hFF : 8'h0) | (spill_made ? 8'hFE : 8'h0) | (open_cut_made ? open_after : 8'h0))
                   | (new_cut_made ? new_after : 8'h0);

  // bad block types, the lowest slot wins within a block
  always_comb begin
    for (int i = 0; i < RULES; i++) begin
      logic [7:0] hold;
      logic [7:0] near;
      for (int b = 0; b < 8; b++) begin
        hold[b] = is_data[b] | (is_term[b] & (rec_type_byte_q[i] < term_len[3*b +: 3]));
      end
      type_ahead[i] = rec_type_base_q[i] + {10'd0, rec_start_q};
      near = (rec_type_q[i] & rec_type_live_q[i] & (type_ahead[i][12:3] == 10'd0)) ? 8'(1 << type_ahead[i][2:0]) : 8'h0;
      type_open[i] = near & open_span & hold;
      type_new[i] = (new_type_slot[i] & (sel_off[i][13:3] < 11'd7)) ? final_start << (4'(sel_off[i][5:3]) + 4'd1) : 8'h0;
    end
  end

  // codes with and without the types that a truncation drops, picked once it is known
  always_comb begin
    type_all = 8'h0;
    type_kept = 8'h0;
    for (int b = 0; b < 8; b++) begin
      type_all_code[b] = 8'h0;
      type_kept_code[b] = 8'h0;
    end
    for (int i = RULES - 1; i >= 0; i--) begin
      logic [7:0] hit;
      logic [7:0] kept;
      hit = type_open[i] | type_new[i];
      kept = (type_open[i] & ~{8{rec_type_cond_q[i]}}) | (type_new[i] & ~{8{new_type_cond[i]}});
      for (int b = 0; b < 8; b++) begin
        if (hit[b]) begin
          type_all_code[b] = type_open[i][b] ? rec_type_code_q[i] : sel_code[8*i +: 8];
        end
        if (kept[b]) begin
          type_kept_code[b] = type_open[i][b] ? rec_type_code_q[i] : sel_code[8*i +: 8];
        end
      end
      type_all = type_all | hit;
      type_kept = type_kept | kept;
    end
  end

  // S2 picks between the two and skips the lanes of a bad frame
  assign trunc_lane = (open_span & {8{open_trunc}}) | (new_span & {8{new_cut_made}});
  assign good_lane = (open_span & {8{~bad_q & ~open_bad_word}}) | (new_span & {8{~new_bad_word}});

  assign late_type = type_kept[7];
  assign late_type_code = type_kept_code[7];

  // bad control codes
  assign open_new_len = open_cut_pos + 3'd5;
  assign new_new_len = new_cut_pos + 3'd5;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic after_term;
      logic after_open_cut;
      logic after_new_cut;
      after_term = 1'b0;
      after_open_cut = 1'b0;
      after_new_cut = 1'b0;
      if (b > 0) begin
        after_term = open_term[b-1] & (close_len == 3'd7) & ~replaced[b] & (is_idle[b] | is_control[b]);
        after_open_cut = open_cut_term[b-1] & (open_new_len == 3'd7) & open_span[b];
        after_new_cut = new_cut_term[b-1] & (new_new_len == 3'd7);
      end
      code_lane[b] = (open_plain & rec_code_q & ((open_term[b] & (close_len != 3'd7)) | after_term))
                   | (open_cut_made & rec_code_q & ((open_cut_term[b] & (open_new_len != 3'd7)) | after_open_cut))
                   | (new_cut_made & new_code & ((new_cut_term[b] & (new_new_len != 3'd7)) | after_new_cut));

      // lanes of the new frame lie after those of the open frame
      code_value[b] = new_span[b] ? new_code_value : rec_code_value_q;

      // an idle-based lane takes index 0 at S2
      if (open_cut_made && open_cut_term[b]) begin
        code_index[b] = open_new_len + 3'd1;
      end else if (new_cut_term[b]) begin
        code_index[b] = new_new_len + 3'd1;
      end else if (is_term[b]) begin
        code_index[b] = term_len[3*b +: 3] + 3'd1;
      end else begin
        code_index[b] = 3'd0;
      end
    end

    // lane 0 after a T7 in lane 7 of the previous word, or the terminate that waited for this word
    if (carry_q && (carry_fill_q ? (open_span[0] & ~open_bad_word) : (~replaced[0] & (is_idle[0] | is_control[0])))) begin
      code_lane[0] = 1'b1;
      code_value[0] = carry_value_q;
    end
    if (spill_made && rec_code_q) begin
      code_lane[0] = 1'b1;
      code_index[0] = late_pos_q - 3'd2;
    end
  end

  // a T7 in lane 7 moves its control code to the next word
  assign carry_next = (open_plain & rec_code_q & open_term[7] & (close_len == 3'd7))
                    | (open_cut_made & rec_code_q & open_cut_term[7] & (open_new_len == 3'd7))
                    | (new_cut_made & new_code & new_cut_term[7] & (new_new_len == 3'd7));
  assign carry_fill_next = ~open_term[7];
  assign carry_value_next = new_cut_term[7] ? new_code_value : rec_code_value_q;

  // normalized lanes for the crc engine
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [63:0] payload;
      logic [63:0] tail;
      payload = s0_data[66*b+2 +: 64];
      tail = {8'h0, payload[63:8]};
      for (int k = 0; k < 8; k++) begin
        if (3'(k) >= term_len[3*b +: 3]) begin
          tail[8*k +: 8] = 8'h0;
        end
      end
      lane_bytes[b] = is_term[b] ? tail : payload;
      lane_crc[b] = (open_span[b] & (is_data[b] | is_term[b])) | (new_span[b] & is_data[b]);
      lane_norm[b] = lane_crc[b] ? lane_bytes[b] : 64'h0;
    end
  end

  // a cut lane is a data or terminate block of its frame whenever the cut is used,
  // and a cut at 0 lies in the start block, which carries no frame byte
  always_comb begin
    cut_open_lane = 64'h0;
    cut_new_lane = 64'h0;
    for (int b = 0; b < 8; b++) begin
      if (open_cut_lane[b]) begin
        cut_open_lane = lane_bytes[b];
      end
      if (new_cut_lane[b] && new_cut_shift != 4'd0) begin
        cut_new_lane = lane_bytes[b];
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (3'(k) > open_cut_pos) begin
        cut_open_lane[8*k +: 8] = 8'h0;
      end
      if (3'(k) > new_cut_pos) begin
        cut_new_lane[8*k +: 8] = 8'h0;
      end
    end
  end

  // quiet word
  // a word of idle blocks outside a frame, with no control code due in lane 0,
  // changes no state and leaves as idles, so its per-word registers are not clocked
  assign quiet = (&is_idle) & ~open_q & ~carry_q;
  assign word_live = s0_valid & ~quiet;

  // frame state
  // the fields that a quiet word would rewrite are unused until the next start reloads them
  fei_clock_gate u_state_gate (
    .clk(clk),
    .enable(reset | word_live),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      open_q <= 1'b0;
      wait_q <= 1'b1;
      bad_q <= 1'b0;
      fill_q <= 1'b0;
      blocks_q <= 4'd0;
      late_q <= 1'b0;
      late_pos_q <= 3'd0;
      carry_q <= 1'b0;
      carry_fill_q <= 1'b0;
      carry_value_q <= 7'h0;
    end else begin
      open_q <= in_frame[8] & ~replaced[7];
      wait_q <= wait_q & ~|is_start;
      if (new_frame) begin
        bad_q <= new_bad_word;
        fill_q <= new_cut_made;
        blocks_q <= new_data_count;
        late_q <= new_cut_late;
        late_pos_q <= new_cut_pos;
      end else begin
        bad_q <= bad_q | open_bad_word;
        fill_q <= fill_q | spill_made | open_cut_made;
        blocks_q <= open_blocks_sum > 5'd8 ? 4'd8 : open_blocks_sum[3:0];
        late_q <= open_cut_late;
        late_pos_q <= open_cut_pos;
      end
      carry_q <= carry_next;
      carry_fill_q <= carry_fill_next;
      carry_value_q <= carry_value_next;
    end
  end

  // drain point and gap count, every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done_q <= 1'b0;
      gap_q <= 3'd0;
    end else begin
      drain_done_q <= drain_done_q | (drain & ~(s0_valid ? chain[8] : open_q));
      gap_q <= s0_valid ? 3'd0 : (gap_q == 3'd6 ? 3'd6 : gap_q + 3'd1);
    end
  end

  assign drain_done = drain_done_q;

  // a tracked block lies its base plus the start lane ahead of lane 0, and a passed one stays off
  always_ff @(posedge state_clk) begin
    if (new_frame) begin
      rec_start_q <= start_lane;
      rec_cut_base_q <= {new_cut_block[11], new_cut_block} - 13'd7;
      rec_cut_live_q <= 1'b1;
      rec_cut_pos_q <= new_cut_pos;
    end else begin
      rec_cut_base_q <= rec_cut_base_q - 13'd8;
      rec_cut_live_q <= rec_cut_live_q & ~open_cut_ahead[12] & (open_cut_ahead[11:3] != 9'd0);
    end
    for (int i = 0; i < RULES; i++) begin
      if (new_frame) begin
        rec_type_base_q[i] <= {2'b0, sel_off[i][13:3]} - 13'd7;
        rec_type_live_q[i] <= 1'b1;
      end else begin
        rec_type_base_q[i] <= rec_type_base_q[i] - 13'd8;
        rec_type_live_q[i] <= rec_type_live_q[i] & ~type_ahead[i][12] & (type_ahead[i][11:3] != 9'd0);
      end
    end
  end

  // record taken at the start block
  fei_clock_gate u_record_gate (
    .clk(clk),
    .enable(reset | (s0_valid & new_frame)),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_cut_q <= new_cut;
    rec_cut_mask_q <= new_cut_mask;
    rec_flip_mask_q <= new_flip_mask;
    rec_code_q <= new_code;
    rec_code_value_q <= new_code_value;
    rec_type_q <= new_type_slot;
    rec_type_cond_q <= new_type_cond;
    for (int i = 0; i < RULES; i++) begin
      rec_type_code_q[i] <= sel_code[8*i +: 8];
      rec_type_byte_q[i] <= sel_off[i][2:0];
    end
  end

  // S1 register
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_live <= 1'b0;
      event_starts <= 8'h0;
      event_runts <= 8'h0;
      event_open_runt <= 1'b0;
      event_block_error <= 1'b0;
      event_gap <= 1'b0;
      ev_starts <= 4'd0;
      ev_block_error <= 1'b0;
      ev_runts <= 3'd0;
      ev_gap <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_live <= word_live;
      event_starts <= start_block & {8{s0_valid}};
      event_runts <= runt_block & {8{s0_valid}};
      event_open_runt <= s0_valid & open_runt;
      event_block_error <= s0_valid & word_block_error;
      event_gap <= ~s0_valid & open_q & (gap_q == 3'd4);
      ev_starts <= word_starts;
      ev_block_error <= event_block_error;
      ev_runts <= word_runts;
      ev_gap <= event_gap;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane
    logic        raw_clk;
    logic        crc_clk;
    logic [65:0] raw_q;
    logic [63:0] data_q;
    logic        open_lane_q;
    logic        new_lane_q;

    // an idle block is not stored
    fei_clock_gate u_raw_gate (
      .clk(clk),
      .enable(rst | (s0_valid & ~is_idle[b])),
      .test_enable(scan_en),
      .gated_clk(raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_q <= s0_data[66*b +: 66];
    end

    assign s1_raw[66*b +: 66] = raw_q;

    // a lane of neither frame must read as zero, so it is loaded once more after use
    fei_clock_gate u_crc_gate (
      .clk(clk),
      .enable(reset | (s0_valid & (lane_crc[b] | open_lane_q | new_lane_q))),
      .test_enable(scan_en),
      .gated_clk(crc_clk)
    );

    always_ff @(posedge crc_clk) begin
      if (reset) begin
        data_q <= 64'h0;
        open_lane_q <= 1'b0;
        new_lane_q <= 1'b0;
      end else begin
        data_q <= lane_norm[b];
        open_lane_q <= open_span[b] & (is_data[b] | is_term[b]);
        new_lane_q <= new_span[b] & is_data[b];
      end
    end

    assign s1_lane_data[64*b +: 64] = data_q;
    assign s1_lane_open[b] = open_lane_q;
    assign s1_lane_new[b] = new_lane_q;
  end

  // change plan
  fei_clock_gate u_plan_gate (
    .clk(clk),
    .enable(rst | word_live),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    s1_sof <= new_frame;
    s1_start_lane <= start_lane;
    s1_close <= open_close;
    s1_close_z <= 7'd64 - {1'b0, close_lane, close_len};
    s1_check <= open_good;
    s1_cut_open <= open_cut_made | open_cut_late;
    s1_cut_open_pos <= {open_cut_index, open_cut_pos};
    s1_cut_open_data <= cut_open_lane;
    s1_cut_new <= new_cut_made | new_cut_late;
    s1_cut_new_pos <= {new_cut_index, new_cut_pos};
    s1_cut_new_data <= cut_new_lane;
    s1_idle <= replaced | is_idle | fill_lane;
    s1_type <= type_all;
    s1_type_keep <= type_kept;
    s1_type_drop <= trunc_lane;
    s1_type_good <= good_lane;
    s1_code <= code_lane;
    for (int b = 0; b < 8; b++) begin
      s1_type_code[8*b +: 8] <= type_all_code[b];
      s1_type_keep_code[8*b +: 8] <= type_kept_code[b];
      s1_code_index[3*b +: 3] <= code_index[b];
      s1_code_value[7*b +: 7] <= code_value[b];
    end
    s1_open_place <= open_cut_made | spill_made | open_plain;
    s1_open_flip <= open_plain;
    s1_open_spill <= spill_made;
    // terminate position, new after a truncation or received for a flip
    if (open_cut_made) begin
      s1_open_end <= {1'b0, open_cut_index, open_cut_pos} + 7'd5;
    end else if (spill_made) begin
      s1_open_end <= {4'b0000, late_pos_q - 3'd3};
    end else begin
      s1_open_end <= {1'b0, close_lane, close_len};
    end
    s1_open_mask <= open_plain ? rec_flip_mask_q : rec_cut_mask_q;
    s1_new_place <= new_cut_made;
    s1_new_end <= new_cut_end;
    s1_new_mask <= new_cut_mask;
    s1_late_cut <= open_cut_late | new_cut_late;
    s1_late_new <= new_cut_late;
    s1_late_pos <= new_cut_late ? new_cut_pos : open_cut_pos;
    s1_late_head <= late_type ? {late_type_code, 2'b01} : s0_data[66*7 +: 10];
    s1_ahead_cut <= spill_made;
    s1_ahead_flip <= open_plain & open_term[0] & (close_len <= 3'd3);
    s1_ahead_tail <= close_len[1:0];
    s1_ahead_mask <= spill_made ? rec_cut_mask_q : rec_flip_mask_q;
  end

endmodule
