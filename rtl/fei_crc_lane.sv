module fei_crc_lane #(
  parameter int LANE = 7
) (
  input  logic [63:0] data,
  output logic [31:0] term
);

  import fei_crc_pkg::*;

  localparam logic [2047:0] ROWS = lane_matrix(LANE);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign term[i] = ^(ROWS[64*i +: 64] & data);
  end

endmodule
