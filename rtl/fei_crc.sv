module fei_crc (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic [511:0] s1_lane_data,
  input  logic [7:0]   s1_lane_open,
  input  logic [7:0]   s1_lane_new,
  input  logic         s1_sof,
  input  logic [2:0]   s1_start_lane,
  input  logic         s1_close,
  input  logic [6:0]   s1_close_z,
  input  logic         s1_check,
  input  logic         s1_cut_open,
  input  logic [5:0]   s1_cut_open_pos,
  input  logic [63:0]  s1_cut_open_data,
  input  logic         s1_cut_new,
  input  logic [5:0]   s1_cut_new_pos,
  input  logic [63:0]  s1_cut_new_data,
  output logic         fcs_error,
  output logic [31:0]  s7_fcs_open,
  output logic [31:0]  s7_fcs_new
);

  import fei_crc_pkg::*;

  localparam logic [255:0] START_STATES = start_states();
  localparam logic [2047:0] RESIDUES = residue_table();
  localparam logic [1023:0] BY_WORD = advance_matrix(64);

  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic        s6_valid;

  logic        s2_clk;
  logic        s3_clk;
  logic        s4_clk;
  logic        loop_clk;
  logic        s5_clk;
  logic        s6_clk;
  logic        s7_clk;

  logic [31:0] cut_open_term;
  logic [31:0] cut_new_term;
  logic [31:0] cut_open_by_8;
  logic [31:0] cut_new_by_8;
  logic [7:0][31:0] s2_lane_term;
  logic [7:0]  s2_lane_open;
  logic [7:0]  s2_lane_new;
  logic        s2_sof;
  logic        s2_load;
  logic [2:0]  s2_start_lane;
  logic        s2_check;
  logic [5:0]  s2_close_z;
  logic [31:0] s2_cut_open_term;
  logic [5:0]  s2_cut_open_pos;
  logic [31:0] s2_cut_new_term;
  logic [5:0]  s2_cut_new_pos;

  logic [31:0] open_term;
  logic [31:0] new_term;
  logic [31:0] cut_open_prefix;
  logic [31:0] cut_new_prefix;
  logic [2:0]  cut_open_lane;
  logic [2:0]  cut_new_lane;
  logic [31:0] cut_open_by_16;
  logic [31:0] cut_new_by_16;
  logic [31:0] cut_open_shifted;
  logic [31:0] cut_new_shifted;
  logic [31:0] s3_open_term;
  logic [31:0] s3_new_state;
  logic [31:0] s3_cut_open_term;
  logic [31:0] s3_cut_new_state;
  logic        s3_sof;
  logic        s3_load;
  logic        s3_check;
  logic [5:0]  s3_close_z;
  logic [5:0]  s3_cut_open_pos;
  logic [5:0]  s3_cut_new_pos;

  logic [31:0] crc_state;
  logic [31:0] advanced;
  logic [31:0] close_state;
  logic [31:0] s4_close_state;
  logic [31:0] s4_cut_open_state;
  logic [31:0] s4_cut_new_state;
  logic        s4_check;
  logic [5:0]  s4_close_z;
  logic [5:0]  s4_cut_open_pos;
  logic [5:0]  s4_cut_new_pos;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // stage clock gates
  fei_clock_gate u_s2_gate (
    .clk(clk),
    .enable(rst | s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  fei_clock_gate u_s3_gate (
    .clk(clk),
    .enable(rst | s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  fei_clock_gate u_s4_gate (
    .clk(clk),
    .enable(rst | s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  fei_clock_gate u_loop_gate (
    .clk(clk),
    .enable(rst | clear | (s3_valid & s3_load)),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  fei_clock_gate u_s5_gate (
    .clk(clk),
    .enable(rst | s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  fei_clock_gate u_s6_gate (
    .clk(clk),
    .enable(rst | s5_valid),
    .test_enable(scan_en),
    .gated_clk(s6_clk)
  );

  fei_clock_gate u_s7_gate (
    .clk(clk),
    .enable(rst | s6_valid),
    .test_enable(scan_en),
    .gated_clk(s7_clk)
  );

  // S2 lane terms
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] term;
    logic [31:0] term_q;

    // a lane of neither frame keeps its old term, which S3 masks off
    fei_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (s1_valid & (s1_lane_open[lane] | s1_lane_new[lane]))),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    fei_crc_lane #(
      .LANE(lane)
    ) u_term (
      .data(s1_lane_data[64*lane +: 64]),
      .term(term)
    );

    always_ff @(posedge lane_clk) begin
      term_q <= term;
    end

    assign s2_lane_term[lane] = term_q;
  end

  // S2 cut terms
  fei_crc_lane #(
    .LANE(7)
  ) u_cut_open_term (
    .data(s1_cut_open_data),
    .term(cut_open_term)
  );

  fei_crc_lane #(
    .LANE(7)
  ) u_cut_new_term (
    .data(s1_cut_new_data),
    .term(cut_new_term)
  );

  // the 8-byte step of the lane shift is taken before the S2 register,
  // because S2 has the slack that the rest of the shift lacks in S3
  fei_crc_step #(
    .BYTES(8)
  ) u_cut_open_8 (
    .state(cut_open_term),
    .take(!s1_cut_open_pos[3]),
    .result(cut_open_by_8)
  );

  fei_crc_step #(
    .BYTES(8)
  ) u_cut_new_8 (
    .state(cut_new_term),
    .take(!s1_cut_new_pos[3]),
    .result(cut_new_by_8)
  );

  always_ff @(posedge s2_clk) begin
    s2_lane_open <= s1_lane_open;
    s2_lane_new <= s1_lane_new;
    s2_sof <= s1_sof;
    s2_load <= s1_sof | (|s1_lane_open);
    s2_start_lane <= s1_start_lane;
    s2_check <= s1_close & s1_check;
    // z = 64 wraps to entry 0 of the residue table
    s2_close_z <= s1_close_z[5:0];
    s2_cut_open_term <= cut_open_by_8;
    s2_cut_open_pos <= s1_cut_open_pos;
    s2_cut_new_term <= cut_new_by_8;
    s2_cut_new_pos <= s1_cut_new_pos;
  end

  // S3 word terms and cut prefixes
  assign cut_open_lane = s2_cut_open_pos[5:3];
  assign cut_new_lane = s2_cut_new_pos[5:3];

  always_comb begin
    open_term = '0;
    new_term = '0;
    cut_open_prefix = '0;
    cut_new_prefix = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (s2_lane_open[lane]) begin
        open_term = open_term ^ s2_lane_term[lane];
      end
      if (s2_lane_new[lane]) begin
        new_term = new_term ^ s2_lane_term[lane];
      end
      if (s2_lane_open[lane] && lane < cut_open_lane) begin
        cut_open_prefix = cut_open_prefix ^ s2_lane_term[lane];
      end
      if (s2_lane_new[lane] && lane < cut_new_lane) begin
        cut_new_prefix = cut_new_prefix ^ s2_lane_term[lane];
      end
    end
  end

  // S3 lane shift of the cut terms
  fei_crc_step #(
    .BYTES(16)
  ) u_cut_open_16 (
    .state(s2_cut_open_term),
    .take(!cut_open_lane[1]),
    .result(cut_open_by_16)
  );

  fei_crc_step #(
    .BYTES(32)
  ) u_cut_open_32 (
    .state(cut_open_by_16),
    .take(!cut_open_lane[2]),
    .result(cut_open_shifted)
  );

  fei_crc_step #(
    .BYTES(16)
  ) u_cut_new_16 (
    .state(s2_cut_new_term),
    .take(!cut_new_lane[1]),
    .result(cut_new_by_16)
  );

  fei_crc_step #(
    .BYTES(32)
  ) u_cut_new_32 (
    .state(cut_new_by_16),
    .take(!cut_new_lane[2]),
    .result(cut_new_shifted)
  );

  always_ff @(posedge s3_clk) begin
    s3_open_term <= open_term;
    s3_new_state <= START_STATES[32*s2_start_lane +: 32] ^ new_term;
    s3_cut_open_term <= cut_open_shifted ^ cut_open_prefix;
    s3_cut_new_state <= START_STATES[32*s2_start_lane +: 32] ^ cut_new_shifted ^ cut_new_prefix;
    s3_sof <= s2_sof;
    s3_load <= s2_load;
    s3_check <= s2_check;
    s3_close_z <= s2_close_z;
    s3_cut_open_pos <= s2_cut_open_pos;
    s3_cut_new_pos <= s2_cut_new_pos;
  end

  // S4 loop
  assign advanced = product(BY_WORD, crc_state);
  assign close_state = advanced ^ s3_open_term;

  always_ff @(posedge loop_clk) begin
    if (rst || clear) begin
      crc_state <= '0;
    end else if (s3_sof) begin
      crc_state <= s3_new_state;
    end else begin
      crc_state <= close_state;
    end
  end

  // S4 closing and cut states
  always_ff @(posedge s4_clk) begin
    s4_close_state <= close_state;
    s4_cut_open_state <= advanced ^ s3_cut_open_term;
    s4_cut_new_state <= s3_cut_new_state;
    s4_check <= s3_check;
    s4_close_z <= s3_close_z;
    s4_cut_open_pos <= s3_cut_open_pos;
    s4_cut_new_pos <= s3_cut_new_pos;
  end

  // S5 residue check
  always_ff @(posedge clk) begin
    if (rst) begin
      fcs_error <= 1'b0;
    end else begin
      fcs_error <= s4_valid & s4_check & (s4_close_state != RESIDUES[32*s4_close_z +: 32]);
    end
  end

  // S5 to S7 corrections
  fei_crc_correct u_open_correct (
    .s5_clk(s5_clk),
    .s6_clk(s6_clk),
    .s7_clk(s7_clk),
    .s4_state(s4_cut_open_state),
    .s4_pos(s4_cut_open_pos),
    .s7_fcs(s7_fcs_open)
  );

  fei_crc_correct u_new_correct (
    .s5_clk(s5_clk),
    .s6_clk(s6_clk),
    .s7_clk(s7_clk),
    .s4_state(s4_cut_new_state),
    .s4_pos(s4_cut_new_pos),
    .s7_fcs(s7_fcs_new)
  );

endmodule
