module fei_dp_classify (
  input  logic [527:0] data,
  output logic [7:0]   is_data,
  output logic [7:0]   is_idle,
  output logic [7:0]   is_control,
  output logic [7:0]   is_start,
  output logic [7:0]   is_term,
  output logic [7:0]   is_ordered,
  output logic [23:0]  term_len
);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [65:0] blk;
      logic        ctrl;
      blk = data[66*b +: 66];
      ctrl = blk[1:0] == 2'b01;
      is_data[b] = blk[1:0] == 2'b10;
      is_idle[b] = ctrl & (blk[9:2] == 8'h1E) & (blk[65:10] == 56'h0);
      is_control[b] = ctrl & (blk[9:2] == 8'h1E) & (blk[65:10] != 56'h0);
      is_start[b] = ctrl & (blk[9:2] == 8'h78);
      is_ordered[b] = ctrl & (blk[9:2] == 8'h4B);
      is_term[b] = ctrl;
      term_len[3*b +: 3] = 3'd0;
      case (blk[9:2])
        8'h87: term_len[3*b +: 3] = 3'd0;
        8'h99: term_len[3*b +: 3] = 3'd1;
        8'hAA: term_len[3*b +: 3] = 3'd2;
        8'hB4: term_len[3*b +: 3] = 3'd3;
        8'hCC: term_len[3*b +: 3] = 3'd4;
        8'hD2: term_len[3*b +: 3] = 3'd5;
        8'hE1: term_len[3*b +: 3] = 3'd6;
        8'hFF: term_len[3*b +: 3] = 3'd7;
        default: is_term[b] = 1'b0;
      endcase
    end
  end

endmodule
