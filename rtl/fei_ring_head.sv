module fei_ring_head (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        ring_rst,
  input  logic        core_rst_at_ring,
  input  logic        ring_rst_at_core,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_sop,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_sop,
  output logic        ring_out_valid,

  output logic        tile_rst,
  output logic [7:0]  fwd_data,
  output logic        fwd_sop,
  output logic        fwd_valid,
  input  logic [7:0]  ret_data,
  input  logic        ret_sop,
  input  logic        ret_valid,

  output logic        mem_req,
  output logic        mem_write,
  output logic [2:0]  mem_port,
  output logic [7:0]  mem_index,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant,
  input  logic [63:0] mem_rdata
);

  localparam logic [31:0] ID = 32'h4645_4931;
  localparam logic [4:0] QUIET_CYCLES = 5'd31;

  localparam logic [1:0] COLLECT = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] FILL = 2'd2;
  localparam logic [1:0] SEND = 2'd3;

  logic        in_accept;
  logic        in_hold;
  logic [4:0]  in_level;
  logic        ready_next_n;
  logic        ring_side_rst_n;
  logic        in_valid;
  logic [8:0]  in_byte;
  logic        in_pop;
  logic        out_write;
  logic        out_hold;
  logic [4:0]  out_level;
  logic        out_valid;
  logic [8:0]  out_byte;
  logic        out_pop;

  logic [1:0]  state;
  logic [3:0]  count;
  logic [63:0] packet;
  logic [63:0] packet_next;
  logic        memory_access;
  logic        packet_load;
  logic        packet_clk;
  logic        to_head;
  logic        is_write;
  logic        sched_access;
  logic        stage_write;
  logic        scratch_write;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic [31:0] stage;
  logic        stage_clk;
  logic [31:0] read_data;
  logic        start;
  logic        flush;
  logic [4:0]  quiet;
  logic [4:0]  in_flight;
  logic        ret_valid_q;
  logic        ret_sop_q;
  logic [7:0]  ret_data_q;
  logic        ret_clk;

  logic [63:0] collect;
  logic [3:0]  collect_count;
  logic [3:0]  collect_base;
  logic        collect_clk;
  logic        load;
  logic [55:0] rest;
  logic [2:0]  rest_count;
  logic        shift_clk;

  // inbound queue
  // The ready register is a kit flop with an asynchronous set, so ring_in_ready
  // drops the moment either reset asserts, not at the next ring_clk edge. Like
  // the synchronizer flops, it stays out of the scan chains.
  assign in_accept = ring_in_valid & ring_in_ready;
  assign ready_next_n = in_hold | (in_level + 5'(in_accept) >= 5'd16);
  assign ring_side_rst_n = ~(ring_rst | core_rst_at_ring);

  DFFASRHQNx1_ASAP7_75t_R ready_reg (
    .CLK(ring_clk),
    .D(ready_next_n),
    .RESETN(1'b1),
    .SETN(ring_side_rst_n),
    .QN(ring_in_ready)
  );

  fei_ring_fifo u_inbound (
    .scan_en(scan_en),
    .wr_clk(ring_clk),
    .wr_rst(ring_rst),
    .wr_other_rst(core_rst_at_ring),
    .wr_en(in_accept),
    .wr_data({ring_in_sop, ring_in_data}),
    .wr_hold(in_hold),
    .wr_level(in_level),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_other_rst(ring_rst_at_core),
    .rd_en(in_pop),
    .rd_valid(in_valid),
    .rd_data(in_byte)
  );

  // reset chain into tile 0
  always_ff @(posedge core_clk) begin
    tile_rst <= core_rst;
  end

  // request decode, bytes 0 to 7 from bit 63 down
  assign is_write = packet[56];
  assign to_head = packet[54:48] == 7'd0;
  assign sched_access = packet[47:44] == 4'h1;

  assign stage_write = (state == EXECUTE) & to_head & sched_access & is_write & ~packet[32];
  assign scratch_write = (state == EXECUTE) & to_head & is_write & (packet[47:32] == 16'h0001);

  // the memory request leaves a flop, since it fans out to all eight memories
  assign mem_req = (state == EXECUTE) & memory_access;
  assign mem_write = is_write;
  assign mem_port = packet[43:41];
  assign mem_index = packet[40:33];
  assign mem_wdata = {packet[31:0], stage};

  always_comb begin
    case (packet[47:32])
      16'h0000: read_data = ID;
      16'h0001: read_data = scratch;
      default: read_data = 32'd0;
    endcase
  end

  // head state
  assign in_pop = in_valid & (state == COLLECT);
  assign flush = out_hold | (quiet != 5'd0);
  assign start = (state == SEND) & ~fwd_valid & ~flush & ({1'b0, out_level} + {1'b0, in_flight} <= 6'd8);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= COLLECT;
      count <= 4'd0;
      fwd_valid <= 1'b0;
      fwd_sop <= 1'b0;
    end else if (ring_rst_at_core & ~fwd_valid) begin
      state <= COLLECT;
      count <= 4'd0;
    end else begin
      case (state)
        COLLECT: begin
          if (in_pop & in_byte[8]) begin
            count <= 4'd1;
          end else if (in_pop & (count != 4'd0)) begin
            count <= count + 4'd1;
            if (count == 4'd7) begin
              state <= EXECUTE;
            end
          end
        end
        EXECUTE: begin
          if (~mem_req | mem_grant) begin
            state <= (mem_req & ~is_write) ? FILL : SEND;
          end
        end
        FILL: begin
          state <= SEND;
        end
        SEND: begin
          fwd_sop <= start;
          if (start) begin
            fwd_valid <= 1'b1;
          end else if (fwd_valid) begin
            count <= count - 4'd1;
            if (count == 4'd1) begin
              fwd_valid <= 1'b0;
              state <= COLLECT;
            end
          end
        end
      endcase
    end
  end

  // packet register: assembly, node 0 access and transmission
  always_comb begin
    packet_load = 1'b0;
    packet_next = {packet[55:0], 8'h00};
    case (state)
      COLLECT: begin
        packet_load = in_pop;
        packet_next = {packet[55:0], in_byte[7:0]};
      end
      EXECUTE: begin
        packet_load = to_head;
        packet_next = packet;
        packet_next[55] = 1'b1;
        if (~is_write & ~sched_access) begin
          packet_next[31:0] = read_data;
        end
      end
      FILL: begin
        packet_load = 1'b1;
        packet_next = packet;
        packet_next[31:0] = packet[32] ? mem_rdata[63:32] : mem_rdata[31:0];
      end
      SEND: begin
        packet_load = fwd_valid;
      end
    endcase
  end

  fei_clock_gate packet_gate (
    .clk(core_clk),
    .enable(core_rst | packet_load),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= packet_next;
    memory_access <= (packet_next[54:48] == 7'd0) & (packet_next[47:44] == 4'h1) & ~(packet_next[56] & ~packet_next[32]);
  end

  assign fwd_data = packet[63:56];

  // node 0 registers
  fei_clock_gate scratch_gate (
    .clk(core_clk),
    .enable(core_rst | scratch_write),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (core_rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= packet[31:0];
    end
  end

  fei_clock_gate stage_gate (
    .clk(core_clk),
    .enable(core_rst | stage_write),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      stage <= 32'd0;
    end else begin
      stage <= packet[31:0];
    end
  end

  // return path
  fei_clock_gate ret_gate (
    .clk(core_clk),
    .enable(core_rst | ret_valid),
    .test_enable(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_sop_q <= ret_sop;
    ret_data_q <= ret_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  // After either reset, returning bytes are dropped and no packet is sent
  // until the ring has had time to empty. Packets sent before a ring reset,
  // or running ahead of the tiles' reset wave after a core reset, can still
  // come back whole, sop included.
  always_ff @(posedge core_clk) begin
    if (out_hold) begin
      quiet <= QUIET_CYCLES;
    end else if (quiet != 5'd0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // credit: bytes of responses still to come back from the ring
  assign out_write = ret_valid_q & ~flush;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + (start ? 5'd8 : 5'd0) - 5'(out_write);
    end
  end

  // outbound queue
  fei_ring_fifo u_outbound (
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst(core_rst),
    .wr_other_rst(ring_rst_at_core),
    .wr_en(out_write),
    .wr_data({ret_sop_q, ret_data_q}),
    .wr_hold(out_hold),
    .wr_level(out_level),
    .rd_clk(ring_clk),
    .rd_rst(ring_rst),
    .rd_other_rst(core_rst_at_ring),
    .rd_en(out_pop),
    .rd_valid(out_valid),
    .rd_data(out_byte)
  );

  // response buffer on ring_clk
  // A whole response is collected before it starts on ring_out, and once
  // started it runs to the end, so a core reset never cuts a response short.
  // The core reset asserts core_rst_at_ring without a clock and clears
  // collect_count at the next edge, so a response collected but not started
  // must not load at that edge either: every response that has not started
  // is dropped.
  assign load = collect_count[3] & (rest_count == 3'd0) & ~core_rst_at_ring;
  assign out_pop = out_valid & (~collect_count[3] | load);
  assign collect_base = load ? 4'd0 : collect_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_rst_at_ring) begin
      collect_count <= 4'd0;
    end else if (out_pop & out_byte[8]) begin
      collect_count <= 4'd1;
    end else if (out_pop & (collect_base != 4'd0)) begin
      collect_count <= collect_base + 4'd1;
    end else begin
      collect_count <= collect_base;
    end
  end

  fei_clock_gate collect_gate (
    .clk(ring_clk),
    .enable(ring_rst | out_pop),
    .test_enable(scan_en),
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {collect[55:0], out_byte[7:0]};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      rest_count <= 3'd0;
    end else begin
      ring_out_valid <= load | (rest_count != 3'd0);
      ring_out_sop <= load;
      if (load) begin
        rest_count <= 3'd7;
      end else if (rest_count != 3'd0) begin
        rest_count <= rest_count - 3'd1;
      end
    end
  end

  fei_clock_gate shift_gate (
    .clk(ring_clk),
    .enable(ring_rst | load | (rest_count != 3'd0)),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (load) begin
      {ring_out_data, rest} <= collect;
    end else begin
      {ring_out_data, rest} <= {rest, 8'h00};
    end
  end

endmodule
