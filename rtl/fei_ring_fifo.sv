module fei_ring_fifo (
  input  logic       scan_en,

  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_other_rst,
  input  logic       wr_en,
  input  logic [8:0] wr_data,
  output logic       wr_hold,
  output logic [4:0] wr_level,

  input  logic       rd_clk,
  input  logic       rd_rst,
  input  logic       rd_other_rst,
  input  logic       rd_en,
  output logic       rd_valid,
  output logic [8:0] rd_data
);

  localparam int DEPTH = 16;

  logic [DEPTH*9-1:0] entries;
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] wr_gray_synced;
  logic       wr_released;
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_synced;
  logic [4:0] rd_bin_synced;
  logic       rd_released;
  logic       rd_hold;
  logic       write;
  logic       read;

  // pointer crossings
  for (genvar i = 0; i < 5; i++) begin : crossing
    fei_sync write_pointer (
      .clk(rd_clk),
      .d(wr_gray[i]),
      .q(wr_gray_synced[i])
    );

    fei_sync read_pointer (
      .clk(wr_clk),
      .d(rd_gray[i]),
      .q(rd_gray_synced[i])
    );
  end

  // write side
  // Either reset holds the pointer at 0 at once. The side stays held after
  // both resets end until the read pointer it sees is back at 0, so neither
  // side can act on a pointer left over from before the reset.
  assign wr_hold = wr_rst | wr_other_rst | ~wr_released;
  assign write = wr_en & ~wr_hold;
  assign wr_bin_next = wr_bin + {4'd0, write};

  always_ff @(posedge wr_clk) begin
    if (wr_rst | wr_other_rst) begin
      wr_released <= 1'b0;
    end else if (rd_gray_synced == 5'd0) begin
      wr_released <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin <= 5'd0;
      wr_gray <= 5'd0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gray_to_binary
    assign rd_bin_synced[i] = ^rd_gray_synced[4:i];
  end

  assign wr_level = wr_bin - rd_bin_synced;

  // storage
  // The entry gates take wr_en rather than write, to keep the asynchronous hold
  // out of a clock-gate enable. A word stored while the side is held is never
  // read, because the pointer stays at 0.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic       entry_clk;
    logic [8:0] word;

    fei_clock_gate gate (
      .clk(wr_clk),
      .enable(wr_rst | (wr_en & (wr_bin[3:0] == 4'(i)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[i*9 +: 9] = word;
  end

  // read side
  assign rd_hold = rd_rst | rd_other_rst | ~rd_released;
  assign rd_valid = ~rd_hold & (rd_gray != wr_gray_synced);
  assign read = rd_en & rd_valid;
  assign rd_bin_next = rd_bin + {4'd0, read};
  assign rd_data = entries[rd_bin[3:0]*9 +: 9];

  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_other_rst) begin
      rd_released <= 1'b0;
    end else if (wr_gray_synced == 5'd0) begin
      rd_released <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin <= 5'd0;
      rd_gray <= 5'd0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
