module fei_ring_node (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [7:0] fwd_in_data,
  input  logic fwd_in_sop,
  input  logic fwd_in_valid,
  output logic [7:0] fwd_out_data,
  output logic fwd_out_sop,
  output logic fwd_out_valid,
  input  logic [7:0] ret_in_data,
  input  logic ret_in_sop,
  input  logic ret_in_valid,
  output logic [7:0] ret_out_data,
  output logic ret_out_sop,
  output logic ret_out_valid,
  output logic [15:0] addr,
  output logic [31:0] packet_data,
  output logic write_strobe,
  output logic read_strobe,
  input  logic [31:0] read_data
);

  logic fwd_enable;
  logic fwd_clk;
  logic fwd_busy;
  logic [2:0] fwd_count;
  logic claim;
  logic claimed;
  logic write_op;
  logic continuing;
  logic at_node;
  logic at_read;
  logic at_held;
  logic at_addr;
  logic at_data;
  logic at_write;
  logic [7:0] fwd_byte;
  logic replace;
  (* keep *) logic [7:0] modified;
  logic [7:0] node_byte;
  logic [7:0] read_byte;
  logic [7:0] held_byte;

  logic addr_enable;
  logic addr_clk;
  logic data_enable;
  logic data_clk;

  logic ret_enable;
  logic ret_clk;
  logic ret_busy;
  logic [2:0] ret_count;
  logic [7:0] ret_byte;
  logic [7:0] ret_node_byte;

  // forward byte position
  // the role of the next byte is decoded from the packet state, so the input
  // pins only steer the last multiplexer.
  assign continuing = fwd_in_valid & ~fwd_in_sop;
  assign at_node = fwd_busy & (fwd_count == 3'd1);
  assign at_read = fwd_busy & claimed & ~write_op & (fwd_count == 3'd4);
  assign at_held = fwd_busy & claimed & ~write_op & fwd_count[2] & (fwd_count[1:0] != 2'd0);
  assign at_addr = fwd_busy & claimed & (fwd_count[2:1] == 2'd1);
  assign at_data = fwd_busy & claimed & fwd_count[2];
  assign at_write = fwd_busy & claimed & write_op & (fwd_count == 3'd7);

  // node claim
  assign claim = fwd_in_data == 8'd1;
  assign node_byte = {fwd_in_data[7] | claim, fwd_in_data[6:0] - 7'd1};
  assign read_byte = read_data[31:24];
  assign held_byte = packet_data[31:24];

  // the kept net holds the read multiplexer apart from the last select, so
  // synthesis cannot move the late sop from the neighbour into the tree.
  always_comb begin
    modified = held_byte;
    if (at_node) begin
      modified = node_byte;
    end
    if (at_read) begin
      modified = read_byte;
    end
  end

  assign replace = ~fwd_in_sop & (at_node | at_read | at_held);
  assign fwd_byte = replace ? modified : fwd_in_data;

  // forward register and packet state
  assign fwd_enable = fwd_in_valid | rst;

  fei_clock_gate fwd_gate (
    .clk(clk),
    .enable(fwd_enable),
    .test_enable(scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_out_data <= fwd_byte;
    fwd_out_sop <= fwd_in_sop;
  end

  always_ff @(posedge fwd_clk) begin
    if (rst) begin
      fwd_busy <= 1'b0;
      fwd_count <= 3'd0;
      claimed <= 1'b0;
      write_op <= 1'b0;
    end else if (fwd_in_sop) begin
      fwd_busy <= 1'b1;
      fwd_count <= 3'd1;
      claimed <= 1'b0;
      write_op <= fwd_in_data[0];
    end else if (fwd_busy) begin
      fwd_busy <= fwd_count != 3'd7;
      fwd_count <= fwd_count + 3'd1;
      if (fwd_count == 3'd1) begin
        claimed <= claim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_out_valid <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      fwd_out_valid <= fwd_in_valid;
      write_strobe <= continuing & at_write;
    end
  end

  // address of a claimed packet
  assign addr_enable = (continuing & at_addr) | rst;

  fei_clock_gate addr_gate (
    .clk(clk),
    .enable(addr_enable),
    .test_enable(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (fwd_count[0]) begin
      addr[7:0] <= fwd_in_data;
    end else begin
      addr[15:8] <= fwd_in_data;
    end
  end

  // data bytes
  // a read takes all four bytes at byte 4 and shifts them out, so a read
  // never tears. A write collects them and is applied in the next cycle.
  assign read_strobe = continuing & at_read;
  assign data_enable = (continuing & at_data) | rst;

  fei_clock_gate data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write_op) begin
      packet_data <= {packet_data[23:0], fwd_in_data};
    end else if (fwd_count == 3'd4) begin
      packet_data <= {read_data[23:0], 8'd0};
    end else begin
      packet_data <= {packet_data[23:0], 8'd0};
    end
  end

  // return path
  assign ret_node_byte = {ret_in_data[7], ret_in_data[6:0] + 7'd1};
  assign ret_byte = (~ret_in_sop & ret_busy & (ret_count == 3'd1)) ? ret_node_byte : ret_in_data;
  assign ret_enable = ret_in_valid | rst;

  fei_clock_gate ret_gate (
    .clk(clk),
    .enable(ret_enable),
    .test_enable(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_out_data <= ret_byte;
    ret_out_sop <= ret_in_sop;
  end

  always_ff @(posedge ret_clk) begin
    if (rst) begin
      ret_busy <= 1'b0;
      ret_count <= 3'd0;
    end else if (ret_in_sop) begin
      ret_busy <= 1'b1;
      ret_count <= 3'd1;
    end else if (ret_busy) begin
      ret_busy <= ret_count != 3'd7;
      ret_count <= ret_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= ret_in_valid;
    end
  end

endmodule
