package fei_crc_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL_STATE = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // zero bytes forward, or backward for a negative count
  function automatic logic [31:0] advance(input logic [31:0] state, input int bytes);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < 8 * bytes; step++) begin
      result = (result >> 1) ^ (result[0] ? POLYNOMIAL : 32'h0);
    end
    for (int step = 0; step < -8 * bytes; step++) begin
      result = {result[30:0] ^ (result[31] ? POLYNOMIAL[30:0] : 31'h0), result[31]};
    end
    return result;
  endfunction

  // one lane from a zero state, then moved to the end of the word
  function automatic logic [31:0] lane_state(input logic [63:0] data, input int lane);
    logic [31:0] result;
    result = 32'h0;
    for (int k = 0; k < 8; k++) begin
      result = advance(result ^ {24'h0, data[8*k +: 8]}, 1);
    end
    return advance(result, 8 * (7 - lane));
  endfunction

  // matrices are flattened by rows: bit j of row i is bit 32*i+j (64*i+j for a lane)
  function automatic logic [1023:0] advance_matrix(input int bytes);
    logic [1023:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'h1 << j, bytes);
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [2047:0] lane_matrix(input int lane);
    logic [2047:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      column = lane_state(64'h1 << j, lane);
      for (int i = 0; i < 32; i++) begin
        rows[64*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // K[s]: the initial state carried past the lanes after a start in lane s
  function automatic logic [255:0] start_states();
    logic [255:0] states;
    for (int lane = 0; lane < 8; lane++) begin
      states[32*lane +: 32] = advance(INITIAL_STATE, 8 * (7 - lane));
    end
    return states;
  endfunction

  // residue after z zero bytes, entry 0 for z = 64
  function automatic logic [2047:0] residue_table();
    logic [2047:0] residues;
    residues[31:0] = advance(RESIDUE, 64);
    for (int z = 1; z < 64; z++) begin
      residues[32*z +: 32] = advance(RESIDUE, z);
    end
    return residues;
  endfunction

  function automatic logic [31:0] product(input logic [1023:0] rows, input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[32*i +: 32] & state);
    end
    return result;
  endfunction

endpackage
