module fei_crc_correct (
  input  logic        s5_clk,
  input  logic        s6_clk,
  input  logic        s7_clk,
  input  logic [31:0] s4_state,
  input  logic [5:0]  s4_pos,
  output logic [31:0] s7_fcs
);

  logic [31:0] back_1;
  logic [31:0] back_2;
  logic [31:0] back_4;
  logic [31:0] back_8;
  logic [31:0] back_16;
  logic [31:0] back_32;
  logic [31:0] s5_state;
  logic [31:0] s6_state;
  logic [5:2]  s5_pos;
  logic [5:4]  s6_pos;

  // S5 steps
  // the state is 63 - pos bytes ahead, so a step is taken where pos has a 0
  fei_crc_step #(
    .BYTES(-1)
  ) u_back_1 (
    .state(s4_state),
    .take(!s4_pos[0]),
    .result(back_1)
  );

  fei_crc_step #(
    .BYTES(-2)
  ) u_back_2 (
    .state(back_1),
    .take(!s4_pos[1]),
    .result(back_2)
  );

  always_ff @(posedge s5_clk) begin
    s5_state <= back_2;
    s5_pos <= s4_pos[5:2];
  end

  // S6 steps
  fei_crc_step #(
    .BYTES(-4)
  ) u_back_4 (
    .state(s5_state),
    .take(!s5_pos[2]),
    .result(back_4)
  );

  fei_crc_step #(
    .BYTES(-8)
  ) u_back_8 (
    .state(back_4),
    .take(!s5_pos[3]),
    .result(back_8)
  );

  always_ff @(posedge s6_clk) begin
    s6_state <= back_8;
    s6_pos <= s5_pos[5:4];
  end

  // S7 steps and complement
  fei_crc_step #(
    .BYTES(-16)
  ) u_back_16 (
    .state(s6_state),
    .take(!s6_pos[4]),
    .result(back_16)
  );

  fei_crc_step #(
    .BYTES(-32)
  ) u_back_32 (
    .state(back_16),
    .take(!s6_pos[5]),
    .result(back_32)
  );

  always_ff @(posedge s7_clk) begin
    s7_fcs <= ~back_32;
  end

endmodule
