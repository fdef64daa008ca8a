// a block of three buffers between its ports, with a two-bit output bus,
// and a chip that drives the block's input and buffers its outputs; the
// parasitics in top.spef and tile.spef are written by hand for it
module blk (d, q);
  input d;
  output [1:0] q;
  wire mid;
  BUFx2_ASAP7_75t_R first (.A(d), .Y(mid));
  BUFx2_ASAP7_75t_R drv0 (.A(mid), .Y(q[0]));
  BUFx2_ASAP7_75t_R drv1 (.A(mid), .Y(q[1]));
endmodule
module chip (in, out0, out1);
  input in;
  output out0, out1;
  wire blk_d;
  wire [1:0] blk_q;
  BUFx2_ASAP7_75t_R source (.A(in), .Y(blk_d));
  blk u_blk (.d(blk_d), .q(blk_q));
  BUFx2_ASAP7_75t_R sink0 (.A(blk_q[0]), .Y(out0));
  BUFx2_ASAP7_75t_R sink1 (.A(blk_q[1]), .Y(out1));
endmodule
