module fei_slot #(
  parameter int RULES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic active,
  input  logic active_next,
  input  logic [7:0] list_start,
  input  logic [7:0] list_length,
  input  logic [RULES-1:0] rule_armed,
  input  logic [RULES-1:0] rule_armed_next,
  input  logic [RULES*3-1:0] rule_action_next,
  input  logic [RULES*8-1:0] rule_code_next,
  input  logic [RULES*32-1:0] rule_mask_next,
  input  logic offer,
  input  logic deliver,
  input  logic [49:0] entry,
  input  logic grant,
  output logic request,
  output logic [7:0] request_index,
  output logic [10:0] status,
  output logic underrun,
  output logic [1:0] skipped,
  output logic sel_valid,
  output logic [2:0] sel_rule,
  output logic [2:0] sel_action,
  output logic [31:0] sel_mask,
  output logic [7:0] sel_code,
  output logic [13:0] sel_offset
);

  logic cur_valid;
  logic [15:0] cur_interval;
  logic [2:0] cur_rule;
  logic [13:0] cur_offset;
  logic [15:0] frame_count;
  logic [15:0] repeat_count;
  logic pre_valid;
  logic [48:0] pre_entry;
  logic outstanding;
  logic stale;
  logic restart;
  logic [7:0] index;
  logic [7:0] remaining;

  logic [7:0] armed;
  logic [7:0] armed_next;
  logic [48:0] entry_normal;
  logic accept;
  logic pre_ok;
  logic entry_ok;
  logic hit;
  logic exhaust_ready;
  logic wrap;

  logic promote;
  logic load_cur;
  logic load_pre;
  logic counting;
  logic [32:0] source;
  logic cur_valid_next;
  logic pre_valid_next;
  logic [15:0] frame_count_next;
  logic [15:0] repeat_count_next;
  logic sel_valid_next;
  logic [2:0] sel_rule_next;
  logic [2:0] sel_action_next;
  logic [31:0] sel_mask_next;
  logic [7:0] sel_code_next;
  logic [13:0] sel_offset_next;

  logic cur_enable;
  logic cur_clk;
  logic count_enable;
  logic count_clk;
  logic pre_enable;
  logic pre_clk;
  logic pointer_enable;
  logic pointer_clk;
  logic sel_enable;
  logic sel_clk;

  // rule checks
  always_comb begin
    armed = 8'd0;
    armed_next = 8'd0;
    armed[RULES-1:0] = rule_armed;
    armed_next[RULES-1:0] = rule_armed_next;
  end

  assign pre_ok = armed[pre_entry[18:16]];
  assign entry_ok = armed[entry[18:16]];

  // interval and repeat of 0 read as 1
  assign entry_normal[15:0] = (entry[15:0] == 16'd0) ? 16'd1 : entry[15:0];
  assign entry_normal[32:16] = entry[32:16];
  assign entry_normal[48:33] = (entry[48:33] == 16'd0) ? 16'd1 : entry[48:33];

  // selection and promotion
  // the prefetched entry is checked first, and the arriving one takes its
  // place when it is skipped, so up to two entries are dropped in a cycle.
  // both outcomes of the cycle are built from registers and the offer only
  // picks one at the end, since it arrives late from the decoder.
  assign accept = deliver & active & ~stale;
  assign hit = frame_count == 16'd1;
  assign exhaust_ready = active & cur_valid & hit & (repeat_count == 16'd1);
  assign underrun = offer & active & ~cur_valid;

  for (genvar o = 0; o < 2; o++) begin : outcome
    logic exhausted_case;
    logic cur_free_case;
    logic promote_case;
    logic direct_case;
    logic load_cur_case;
    logic load_pre_case;
    logic [1:0] skipped_case;
    logic [48:0] source_case;
    logic [15:0] interval_case;
    logic [15:0] repeats_case;
    logic cur_valid_next_case;
    logic pre_valid_next_case;
    logic [2:0] cur_rule_next_case;
    logic [15:0] frame_count_next_case;
    logic [15:0] repeat_count_next_case;
    logic sel_valid_next_case;
    logic [13:0] sel_offset_next_case;

    assign exhausted_case = (o == 1) & exhaust_ready;
    assign cur_free_case = ~cur_valid | exhausted_case;
    assign promote_case = active & cur_free_case & pre_valid & pre_ok;
    assign direct_case = accept & cur_free_case & ~(pre_valid & pre_ok);
    assign load_cur_case = promote_case | (direct_case & entry_ok);
    assign load_pre_case = accept & ~direct_case;
    assign skipped_case[0] = active & cur_free_case & pre_valid & ~pre_ok;
    assign skipped_case[1] = direct_case & ~entry_ok;

    assign source_case = promote_case ? pre_entry : entry_normal;
    assign interval_case = source_case[15:0];
    assign repeats_case = source_case[48:33];
    assign cur_valid_next_case = active & ((cur_valid & ~exhausted_case) | load_cur_case);
    assign pre_valid_next_case = active & ((pre_valid & ~cur_free_case) | load_pre_case);
    assign cur_rule_next_case = load_cur_case ? source_case[18:16] : cur_rule;
    assign sel_offset_next_case = load_cur_case ? source_case[32:19] : cur_offset;

    if (o == 1) begin : offered
      logic counting_case;

      assign counting_case = active & cur_valid;

      always_comb begin
        frame_count_next_case = frame_count;
        repeat_count_next_case = repeat_count;
        if (load_cur_case) begin
          frame_count_next_case = interval_case;
          repeat_count_next_case = repeats_case;
        end else if (counting_case & hit) begin
          frame_count_next_case = cur_interval;
          repeat_count_next_case = repeat_count - 16'd1;
        end else if (counting_case) begin
          frame_count_next_case = frame_count - 16'd1;
        end
      end
    end else begin : idle
      assign frame_count_next_case = load_cur_case ? interval_case : frame_count;
      assign repeat_count_next_case = load_cur_case ? repeats_case : repeat_count;
    end

    // registered selection for the next offered frame
    assign sel_valid_next_case = active_next & cur_valid_next_case & (frame_count_next_case == 16'd1) & armed_next[cur_rule_next_case];
  end

  assign promote = offer ? outcome[1].promote_case : outcome[0].promote_case;
  assign load_cur = offer ? outcome[1].load_cur_case : outcome[0].load_cur_case;
  assign load_pre = offer ? outcome[1].load_pre_case : outcome[0].load_pre_case;
  assign counting = offer & active & cur_valid;
  assign skipped = offer ? outcome[1].skipped_case : outcome[0].skipped_case;
  assign source = promote ? pre_entry[32:0] : entry_normal[32:0];
  assign cur_valid_next = offer ? outcome[1].cur_valid_next_case : outcome[0].cur_valid_next_case;
  assign pre_valid_next = offer ? outcome[1].pre_valid_next_case : outcome[0].pre_valid_next_case;
  assign frame_count_next = offer ? outcome[1].frame_count_next_case : outcome[0].frame_count_next_case;
  assign repeat_count_next = offer ? outcome[1].repeat_count_next_case : outcome[0].repeat_count_next_case;
  assign sel_valid_next = offer ? outcome[1].sel_valid_next_case : outcome[0].sel_valid_next_case;
  assign sel_rule_next = offer ? outcome[1].cur_rule_next_case : outcome[0].cur_rule_next_case;
  assign sel_offset_next = offer ? outcome[1].sel_offset_next_case : outcome[0].sel_offset_next_case;

  always_comb begin
    sel_action_next = 3'd0;
    sel_mask_next = 32'd0;
    sel_code_next = 8'd0;
    for (int r = 0; r < RULES; r++) begin
      if (sel_rule_next == 3'(r)) begin
        sel_action_next = rule_action_next[r*3 +: 3];
        sel_mask_next = rule_mask_next[r*32 +: 32];
        sel_code_next = rule_code_next[r*8 +: 8];
      end
    end
  end

  // current entry
  assign cur_enable = load_cur | rst;

  fei_clock_gate cur_gate (
    .clk(clk),
    .enable(cur_enable),
    .test_enable(scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_interval <= source[15:0];
    cur_rule <= source[18:16];
    cur_offset <= source[32:19];
  end

  assign count_enable = load_cur | counting | rst;

  fei_clock_gate count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    frame_count <= frame_count_next;
    repeat_count <= repeat_count_next;
  end

  // prefetched entry
  assign pre_enable = load_pre | rst;

  fei_clock_gate pre_gate (
    .clk(clk),
    .enable(pre_enable),
    .test_enable(scan_en),
    .gated_clk(pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_entry <= entry_normal;
  end

  // list pointer
  assign wrap = entry[49] | (remaining == 8'd1);
  assign pointer_enable = (grant & restart) | accept | rst;

  fei_clock_gate pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (grant) begin
      index <= list_start;
      remaining <= list_length;
    end else begin
      index <= index + 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // fetch requests
  assign request = active & ~outstanding & ~pre_valid;
  assign request_index = restart ? list_start : index;
  assign status = {outstanding, pre_valid, cur_valid, request_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      pre_valid <= 1'b0;
      outstanding <= 1'b0;
      stale <= 1'b0;
      restart <= 1'b1;
    end else begin
      cur_valid <= cur_valid_next;
      pre_valid <= pre_valid_next;
      outstanding <= grant | (outstanding & ~deliver);
      stale <= outstanding & ~deliver & (stale | ~active);
      restart <= ~active | (restart & ~grant) | (accept & wrap);
    end
  end

  // registered selection
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= sel_valid_next;
    end
  end

  assign sel_enable = sel_valid_next | rst;

  fei_clock_gate sel_gate (
    .clk(clk),
    .enable(sel_enable),
    .test_enable(scan_en),
    .gated_clk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_rule <= sel_rule_next;
    sel_action <= sel_action_next;
    sel_mask <= sel_mask_next;
    sel_code <= sel_code_next;
    sel_offset <= sel_offset_next;
  end

endmodule
