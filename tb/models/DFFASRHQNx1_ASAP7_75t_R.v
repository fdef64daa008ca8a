// behavioural model of the kit's flop with asynchronous set and clear
// The kit's own model is built from primitives that Verilator does not
// evaluate. RESETN low clears Q and SETN low sets it, both without a clock.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= !D;
  end
endmodule
