module fei_dp_place (
  input  logic         enable,
  input  logic [6:0]   term_at,
  output logic [255:0] pick
);

  // fcs byte i lies at word position term_at-4+i, after the type byte of the terminate
  // or at the top of the lane below it
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < 8; q++) begin
        for (int i = 0; i < 4; i++) begin
          logic in_term;
          logic in_lane_below;
          in_term = (term_at[6:3] == 4'(b)) && q != 0 && q + 3 - i <= 7 && term_at[2:0] == 3'(q + 3 - i);
          in_lane_below = (term_at[6:3] == 4'(b + 1)) && q - 4 - i >= 0 && term_at[2:0] == 3'(q - 4 - i);
          pick[32*b + 4*q + i] = enable & (in_term | in_lane_below);
        end
      end
    end
  end

endmodule
