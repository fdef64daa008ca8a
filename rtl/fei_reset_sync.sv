module fei_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic synced_n;

  // the pin forces both stages, so rst asserts without a clock and releases on the second edge
  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(synced_n)
  );

  assign rst = test_mode ? ~rst_n : ~synced_n;

endmodule
