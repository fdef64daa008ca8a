module fei_dp_stage #(
  parameter int PLAN_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_live,
  input  logic [527:0]         in_lanes,
  input  logic [7:0]           in_idle,
  input  logic [PLAN_BITS-1:0] in_plan,
  output logic                 out_valid,
  output logic                 out_live,
  output logic [527:0]         out_lanes,
  output logic [7:0]           out_idle,
  output logic [PLAN_BITS-1:0] out_plan
);

  logic plan_clk;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
      out_live <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_live <= in_live;
    end
  end

  // an idle lane travels as its flag alone
  for (genvar b = 0; b < 8; b++) begin : g_lane
    logic        lane_clk;
    logic [65:0] lane_q;

    fei_clock_gate u_lane_gate (
      .clk(clk),
      .enable(rst | (in_live & ~in_idle[b])),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= in_lanes[66*b +: 66];
    end

    assign out_lanes[66*b +: 66] = lane_q;
  end

  fei_clock_gate u_plan_gate (
    .clk(clk),
    .enable(rst | in_live),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    out_idle <= in_idle;
    out_plan <= in_plan;
  end

endmodule
