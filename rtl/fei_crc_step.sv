module fei_crc_step #(
  parameter int BYTES = 8
) (
  input  logic [31:0] state,
  input  logic        take,
  output logic [31:0] result
);

  import fei_crc_pkg::*;

  localparam logic [1023:0] ROWS = advance_matrix(BYTES);

  assign result = take ? product(ROWS, state) : state;

endmodule
