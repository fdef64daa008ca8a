module fei_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // two inverting kit flops, so the output has the polarity of the input
  DFFHQNx1_ASAP7_75t_R first_stage (
    .CLK(clk),
    .D(d),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R second_stage (
    .CLK(clk),
    .D(first_n),
    .QN(q)
  );

endmodule
