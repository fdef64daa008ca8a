module fei_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [65:0] IDLE_BLOCK = {56'b0, 8'h1E, 2'b01};
  localparam logic [527:0] IDLE_WORD = {8{IDLE_BLOCK}};
  localparam int LATENCY = 11;
  localparam int READY_LIMIT = 8;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] RULE_CFG0 = 16'h0010;
  localparam logic [15:0] RULE_MASK0 = 16'h0011;
  localparam logic [15:0] RULE_CFG1 = 16'h0012;
  localparam logic [15:0] RULE_MASK1 = 16'h0013;
  localparam logic [15:0] RULE_CFG2 = 16'h0014;
  localparam logic [15:0] CNT_FRAMES_LO = 16'h0040;
  localparam logic [15:0] CNT_FRAMES_HI = 16'h0041;
  localparam logic [15:0] CNT_RUNT = 16'h0044;

  // clock

  logic core_clk = 0;
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  always @(posedge core_clk) cycle++;

  // device under test

  logic scan_en = 0;
  logic [24:0] scan_in = '0;
  wire [24:0] scan_out;
  logic [527:0] gen_data = IDLE_WORD;
  logic gen_valid = 0;
  wire gen_ready;
  wire [527:0] pcs_data;
  wire pcs_valid;
  logic rst_in = 1;
  logic [7:0] ring_fwd_in_data = '0;
  logic ring_fwd_in_sop = 0;
  logic ring_fwd_in_valid = 0;
  wire [7:0] ring_ret_out_data;
  wire ring_ret_out_sop;
  wire ring_ret_out_valid;
  logic sched_in_valid = 0;
  logic [2:0] sched_in_hop = '0;
  logic [2:0] sched_in_slot = '0;
  logic [63:0] sched_in_entry = '0;
  wire [7:0] req_out_valid;
  wire [23:0] req_out_slot;
  wire [63:0] req_out_index;
  wire rst_out;
  wire [7:0] ring_fwd_out_data;
  wire ring_fwd_out_sop;
  wire ring_fwd_out_valid;
  logic [7:0] ring_ret_in_data = '0;
  logic ring_ret_in_sop = 0;
  logic ring_ret_in_valid = 0;
  wire sched_out_valid;
  wire [2:0] sched_out_hop;
  wire [2:0] sched_out_slot;
  wire [63:0] sched_out_entry;
  logic [6:0] req_in_valid = '0;
  logic [20:0] req_in_slot = '0;
  logic [55:0] req_in_index = '0;

  fei_tile dut (
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .gen_data           (gen_data),
    .gen_valid          (gen_valid),
    .gen_ready          (gen_ready),
    .pcs_data           (pcs_data),
    .pcs_valid          (pcs_valid),
    .rst_in             (rst_in),
    .ring_fwd_in_data   (ring_fwd_in_data),
    .ring_fwd_in_sop    (ring_fwd_in_sop),
    .ring_fwd_in_valid  (ring_fwd_in_valid),
    .ring_ret_out_data  (ring_ret_out_data),
    .ring_ret_out_sop   (ring_ret_out_sop),
    .ring_ret_out_valid (ring_ret_out_valid),
    .sched_in_valid     (sched_in_valid),
    .sched_in_hop       (sched_in_hop),
    .sched_in_slot      (sched_in_slot),
    .sched_in_entry     (sched_in_entry),
    .req_out_valid      (req_out_valid),
    .req_out_slot       (req_out_slot),
    .req_out_index      (req_out_index),
    .rst_out            (rst_out),
    .ring_fwd_out_data  (ring_fwd_out_data),
    .ring_fwd_out_sop   (ring_fwd_out_sop),
    .ring_fwd_out_valid (ring_fwd_out_valid),
    .ring_ret_in_data   (ring_ret_in_data),
    .ring_ret_in_sop    (ring_ret_in_sop),
    .ring_ret_in_valid  (ring_ret_in_valid),
    .sched_out_valid    (sched_out_valid),
    .sched_out_hop      (sched_out_hop),
    .sched_out_slot     (sched_out_slot),
    .sched_out_entry    (sched_out_entry),
    .req_in_valid       (req_in_valid),
    .req_in_slot        (req_in_slot),
    .req_in_index       (req_in_index)
  );

  // bench state

  typedef struct packed {
    logic valid;
    logic sop;
    logic [7:0] data;
  } beat_t;

  typedef struct packed {
    logic rst;
    logic forward_valid;
    logic forward_sop;
    logic [7:0] forward_data;
    logic return_valid;
    logic return_sop;
    logic [7:0] return_data;
    logic sched_valid;
    logic [2:0] sched_hop;
    logic [2:0] sched_slot;
    logic [63:0] sched_entry;
    logic [6:0] req_valid;
    logic [20:0] req_slot;
    logic [55:0] req_index;
  } inputs_t;

  beat_t forward_beats[$];
  beat_t return_beats[$];
  logic [63:0] responses[$];
  logic [31:0] read_values[$];

  int reset_left = 12;
  bit words_on = 0;
  bit feeds_on = 0;
  bit turn = 0;

  int errors = 0;
  int shown = 12;
  int packets = 0;
  int responses_seen = 0;
  int words_seen = 0;
  int dropped = 0;

  // model state
  inputs_t taken = '{rst: 1'b1, default: '0};
  logic reset_at_edge = 1;
  int forward_position = 8;
  bit forward_claimed = 0;
  bit forward_write = 0;
  logic [31:0] forward_read = '0;
  int return_position = 8;
  logic [63:0] accepted = '0;
  bit ready_seen = 0;
  longint release_cycle = 0;
  bit word_sent = 0;
  logic [63:0] response = '0;
  int response_count = 0;

  // outputs of the cycle before
  logic [7:0] last_forward_data = '0;
  logic last_forward_sop = 0;
  logic [7:0] last_return_data = '0;
  logic last_return_sop = 0;
  logic [2:0] last_sched_hop = '0;
  logic [2:0] last_sched_slot = '0;
  logic [63:0] last_sched_entry = '0;
  logic [23:0] last_req_slot = '0;
  logic [63:0] last_req_index = '0;

  function automatic void error(string text);
    errors++;
    if (errors <= shown) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // packets

  function automatic void queue_packet(bit on_return, logic [63:0] packet);
    beat_t beat;
    int gap;
    gap = $urandom_range(3);
    for (int i = -gap; i < 8; i++) begin
      beat = (i < 0) ? beat_t'(0) : {1'b1, 1'(i == 0), packet[56 - 8 * i +: 8]};
      if (on_return) return_beats.push_back(beat);
      else forward_beats.push_back(beat);
    end
    packets++;
  endfunction

  function automatic void send(bit write, logic [7:0] node, logic [15:0] address, logic [31:0] data, logic [31:0] value = '0);
    logic [7:0] op;
    bit claimed;
    op = {7'($urandom), write};
    claimed = !node[7] && node[6:0] == 7'd1;
    if (claimed && !write) read_values.push_back(value);
    if (turn) responses.push_back({op, claimed ? node | 8'h80 : node, address, (claimed && !write) ? value : data});
    queue_packet(0, {op, node, address, data});
  endfunction

  function automatic void write_register(logic [15:0] address, logic [31:0] data);
    send(1, 8'h01, address, data);
  endfunction

  function automatic void read_register(logic [15:0] address, logic [31:0] value);
    send(0, 8'h01, address, 32'($urandom), value);
  endfunction

  function automatic void send_return(logic [7:0] node);
    logic [63:0] packet;
    packet = {8'($urandom), node, 16'($urandom), 32'($urandom)};
    responses.push_back({packet[63:56], node[7], node[6:0] + 7'd1, packet[47:0]});
    queue_packet(1, packet);
  endfunction

  // forward ring model

  function automatic logic [7:0] forward_byte(logic [7:0] data, logic sop);
    if (sop) begin
      forward_position = 0;
      forward_write = data[0];
      forward_claimed = 0;
      return data;
    end
    if (forward_position < 8) forward_position++;
    if (forward_position == 1) begin
      forward_claimed = !data[7] && data[6:0] == 7'd1;
      return {data[7] | forward_claimed, data[6:0] - 7'd1};
    end
    if (forward_claimed && !forward_write && forward_position >= 4 && forward_position <= 7) begin
      if (forward_position == 4) begin
        if (read_values.size() == 0) error("claimed read with no read expected");
        else forward_read = read_values.pop_front();
      end
      return forward_read[8 * (7 - forward_position) +: 8];
    end
    return data;
  endfunction

  function automatic void check_forward();
    logic [7:0] expected;
    if (reset_at_edge) begin
      forward_position = 8;
      if (ring_fwd_out_valid) begin
        error($sformatf("ring_fwd_out_valid high, rst_out was 1 in the cycle before (forward input valid %0b)", taken.forward_valid));
      end
      return;
    end
    if (ring_fwd_out_valid != taken.forward_valid) begin
      error($sformatf("ring_fwd_out_valid %0b, forward input valid was %0b in the cycle before", ring_fwd_out_valid, taken.forward_valid));
    end
    if (!taken.forward_valid) begin
      if (ring_fwd_out_data != last_forward_data || ring_fwd_out_sop != last_forward_sop) error("forward output changed without a valid forward input");
      return;
    end
    expected = forward_byte(taken.forward_data, taken.forward_sop);
    if (ring_fwd_out_sop != taken.forward_sop || ring_fwd_out_data != expected) begin
      error($sformatf("forward output sop %0b data %02h, expected sop %0b data %02h (byte %0d)", ring_fwd_out_sop, ring_fwd_out_data,
                      taken.forward_sop, expected, forward_position));
    end
  endfunction

  // return ring model

  function automatic void check_return();
    logic [7:0] expected;
    if (reset_at_edge) begin
      return_position = 8;
      if (ring_ret_out_valid) begin
        error($sformatf("ring_ret_out_valid high, rst_out was 1 in the cycle before (return input valid %0b)", taken.return_valid));
      end
      return;
    end
    if (ring_ret_out_valid != taken.return_valid) begin
      error($sformatf("ring_ret_out_valid %0b, return input valid was %0b in the cycle before", ring_ret_out_valid, taken.return_valid));
    end
    if (!taken.return_valid) begin
      if (ring_ret_out_data != last_return_data || ring_ret_out_sop != last_return_sop) error("return output changed without a valid return input");
      return;
    end
    if (taken.return_sop) return_position = 0;
    else if (return_position < 8) return_position++;
    expected = taken.return_data;
    if (return_position == 1) expected[6:0] = expected[6:0] + 7'd1;
    if (ring_ret_out_sop != taken.return_sop || ring_ret_out_data != expected) begin
      error($sformatf("return output sop %0b data %02h, expected sop %0b data %02h (byte %0d)", ring_ret_out_sop, ring_ret_out_data,
                      taken.return_sop, expected, return_position));
    end
  endfunction

  // responses on the return ring

  function automatic void collect_response();
    // bytes sent as rst_in rises pass the tile but belong to no response
    if (reset_at_edge || taken.rst) begin
      response_count = 0;
      return;
    end
    if (!ring_ret_out_valid) return;
    if (ring_ret_out_sop) begin
      if (response_count != 0) error($sformatf("response cut after %0d bytes", response_count));
      response_count = 0;
    end else if (response_count == 0) begin
      error("return byte outside a response");
      return;
    end
    response = {response[55:0], ring_ret_out_data};
    response_count++;
    if (response_count < 8) return;
    response_count = 0;
    responses_seen++;
    if (responses.size() == 0) error($sformatf("unexpected response %016h", response));
    else if (response != responses[0]) error($sformatf("response %016h, expected %016h", response, responses.pop_front()));
    else void'(responses.pop_front());
  endfunction

  // schedule bus and request chain

  function automatic void check_schedule();
    bit expected;
    expected = taken.sched_valid && taken.sched_hop != 3'd0;
    if (reset_at_edge) begin
      if (sched_out_valid) begin
        error($sformatf("sched_out_valid high, rst_out was 1 in the cycle before (input valid %0b hop %0d)", taken.sched_valid, taken.sched_hop));
      end
      return;
    end
    if (sched_out_valid != expected) begin
      error($sformatf("sched_out_valid %0b, input valid %0b hop %0d in the cycle before", sched_out_valid, taken.sched_valid, taken.sched_hop));
    end else if (expected && {sched_out_hop, sched_out_slot, sched_out_entry} != {taken.sched_hop - 3'd1, taken.sched_slot, taken.sched_entry}) begin
      error($sformatf("schedule bus hop %0d slot %0d entry %016h, expected hop %0d slot %0d entry %016h", sched_out_hop, sched_out_slot,
                      sched_out_entry, taken.sched_hop - 3'd1, taken.sched_slot, taken.sched_entry));
    end
    if (!taken.sched_valid && {sched_out_hop, sched_out_slot, sched_out_entry} != {last_sched_hop, last_sched_slot, last_sched_entry}) begin
      error("schedule bus output changed without a valid input");
    end
  endfunction

  function automatic void check_requests();
    if (req_out_valid[0]) error("own request valid with no slot active");
    for (int i = 1; i < 8; i++) begin
      if (reset_at_edge) begin
        if (req_out_valid[i]) begin
          error($sformatf("req_out_valid[%0d] high, rst_out was 1 in the cycle before (req_in_valid[%0d] %0b)", i, i - 1, taken.req_valid[i-1]));
        end
        continue;
      end
      if (req_out_valid[i] != taken.req_valid[i-1]) begin
        error($sformatf("req_out_valid[%0d] %0b, req_in_valid[%0d] was %0b", i, req_out_valid[i], i - 1, taken.req_valid[i-1]));
      end else if (taken.req_valid[i-1]) begin
        if (req_out_slot[3*i +: 3] != taken.req_slot[3*(i-1) +: 3] || req_out_index[8*i +: 8] != taken.req_index[8*(i-1) +: 8]) begin
          error($sformatf("request position %0d slot %0d index %0d, expected slot %0d index %0d", i, req_out_slot[3*i +: 3],
                          req_out_index[8*i +: 8], taken.req_slot[3*(i-1) +: 3], taken.req_index[8*(i-1) +: 8]));
        end
      end else if (req_out_slot[3*i +: 3] != last_req_slot[3*i +: 3] || req_out_index[8*i +: 8] != last_req_index[8*i +: 8]) begin
        error($sformatf("request position %0d changed without a valid input", i));
      end
    end
  endfunction

  // reset chain and data ports

  function automatic void check_reset_chain();
    if (rst_out != taken.rst) error($sformatf("rst_out %0b, rst_in was %0b in the cycle before", rst_out, taken.rst));
  endfunction

  function automatic void check_data();
    if (taken.rst) begin
      if (gen_ready) error("gen_ready high while the tile is in reset");
      ready_seen = 0;
      word_sent = 0;
      release_cycle = cycle;
    end else if (gen_ready) begin
      ready_seen = 1;
    end else if (ready_seen) begin
      error("gen_ready fell outside reset with the port enabled");
    end else if (cycle > release_cycle + READY_LIMIT) begin
      error($sformatf("gen_ready still low %0d cycles after reset", cycle - release_cycle));
      ready_seen = 1;
    end
    if (pcs_valid != accepted[LATENCY-1]) begin
      error($sformatf("pcs_valid %0b, word accepted %0d cycles before %0b", pcs_valid, LATENCY, accepted[LATENCY-1]));
    end
    if ((pcs_valid || word_sent) && pcs_data != IDLE_WORD) error("pcs_data is not the idle word");
    if (pcs_valid) begin
      word_sent = 1;
      words_seen++;
    end
    accepted = {accepted[62:0], gen_valid & gen_ready};
  endfunction

  function automatic void remember_outputs();
    last_forward_data = ring_fwd_out_data;
    last_forward_sop = ring_fwd_out_sop;
    last_return_data = ring_ret_out_data;
    last_return_sop = ring_ret_out_sop;
    last_sched_hop = sched_out_hop;
    last_sched_slot = sched_out_slot;
    last_sched_entry = sched_out_entry;
    last_req_slot = req_out_slot;
    last_req_index = req_out_index;
  endfunction

  // drivers

  function automatic beat_t noise(bit boundary);
    return {1'(boundary || $urandom_range(1) != 0), 1'($urandom), 8'($urandom)};
  endfunction

  function automatic void drive();
    beat_t beat;
    bit resetting;
    bit boundary;
    bit feeding;
    rst_in = reset_left != 0;
    if (reset_left != 0) reset_left--;

    // inputs in reset
    // taken.rst is rst_out in this cycle and reset_at_edge is rst_out in the
    // cycle before. In reset the valids are random, and they are set in the
    // cycle before rst_out rises and in the cycles either side of its fall,
    // where an entry's hop is kept above 0 so that it would be passed on.
    resetting = rst_in || taken.rst;
    boundary = rst_in != taken.rst || (reset_at_edge && !taken.rst);
    feeding = feeds_on || resetting || reset_at_edge;

    if (resetting) beat = noise(boundary);
    else beat = (forward_beats.size() != 0) ? forward_beats.pop_front() : beat_t'(0);
    ring_fwd_in_valid = beat.valid;
    ring_fwd_in_sop = beat.valid ? beat.sop : 1'($urandom);
    ring_fwd_in_data = beat.valid ? beat.data : 8'($urandom);

    // the turn stands for tile 7, whose forward output is its own return input;
    // in reset the return input is driven on its own, so that it too carries bytes
    if (turn && !resetting) begin
      ring_ret_in_valid = ring_fwd_out_valid;
      ring_ret_in_sop = ring_fwd_out_sop;
      ring_ret_in_data = ring_fwd_out_data;
    end else begin
      if (resetting) beat = noise(boundary);
      else beat = (return_beats.size() != 0) ? return_beats.pop_front() : beat_t'(0);
      ring_ret_in_valid = beat.valid;
      ring_ret_in_sop = beat.valid ? beat.sop : 1'($urandom);
      ring_ret_in_data = beat.valid ? beat.data : 8'($urandom);
    end

    sched_in_valid = feeding && (boundary || $urandom_range(1) != 0);
    sched_in_hop = boundary ? 3'($urandom_range(7, 1)) : 3'($urandom);
    sched_in_slot = 3'($urandom);
    sched_in_entry = {$urandom, $urandom};
    req_in_valid = feeding ? (boundary ? 7'h7F : 7'($urandom)) : 7'd0;
    req_in_slot = 21'($urandom);
    req_in_index = {$urandom, $urandom};

    gen_valid = words_on && $urandom_range(3) != 0;
  endfunction

  function automatic inputs_t inputs();
    return {rst_in, ring_fwd_in_valid, ring_fwd_in_sop, ring_fwd_in_data, ring_ret_in_valid, ring_ret_in_sop, ring_ret_in_data,
            sched_in_valid, sched_in_hop, sched_in_slot, sched_in_entry, req_in_valid, req_in_slot, req_in_index};
  endfunction

  // sample a quarter cycle after the new inputs, so that a path with no register shows them
  always @(negedge core_clk) begin
    reset_at_edge = taken.rst;
    taken = inputs();
    drive();
    #(period_ns / 4.0);

    if (cycle >= 1) check_reset_chain();

    // outputs are judged once the tile's own reset has acted
    if (cycle >= 2) begin
      check_forward();
      check_return();
      collect_response();
      check_schedule();
      check_requests();
      check_data();
      if (reset_at_edge) dropped += int'(taken.forward_valid) + int'(taken.return_valid) + int'(taken.sched_valid) + $countones(taken.req_valid);
    end

    remember_outputs();
  end

  // sequence steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain();
    while (forward_beats.size() != 0 || return_beats.size() != 0) @(posedge core_clk);
    cycles(4);
    if (responses.size() != 0) error($sformatf("%0d responses did not return, first %016h", responses.size(), responses[0]));
    if (read_values.size() != 0) error($sformatf("%0d claimed reads did not pass", read_values.size()));
    responses.delete();
    read_values.delete();
  endtask

  // stop the words a full pipeline ahead of a reset, since a word that a reset catches inside the tile may or may not leave
  task automatic reset_tile(int length);
    words_on = 0;
    feeds_on = 0;
    drain();
    cycles(LATENCY + 3);
    reset_left = length;
    cycles(1);
    leave_reset();
  endtask

  // start whole packets in the cycle in which rst_out falls, the first one in
  // which the tile takes them, by dropping the gaps queued ahead of them
  task automatic leave_reset();
    while (reset_left != 0) @(posedge core_clk);
    read_register(CTRL, 32'h0000_0001);
    if (!turn) send_return(8'($urandom));
    while (!forward_beats[0].valid) void'(forward_beats.pop_front());
    while (return_beats.size() != 0 && !return_beats[0].valid) void'(return_beats.pop_front());
    cycles(4);
    words_on = 1;
    feeds_on = 1;
  endtask

  task automatic registers_after_reset();
    read_register(CTRL, 32'h0000_0001);
    read_register(STATUS, 32'h0000_0001);
    read_register(RULE_CFG1, '0);
    read_register(RULE_MASK0, '0);
    read_register(RULE_MASK1, '0);
    read_register(CNT_RUNT, '0);
  endtask

  function automatic logic [7:0] other_node();
    logic [7:0] nodes[] = '{8'h00, 8'h02, 8'h03, 8'h05, 8'h08, 8'h09, 8'h41, 8'h7F, 8'h80, 8'h81, 8'h82, 8'hC1, 8'hFF};
    return nodes[$urandom_range(nodes.size() - 1)];
  endfunction

  // test sequence

  initial begin
    int seed = 1;
    logic [7:0] nodes[] = '{8'h00, 8'h02, 8'h03, 8'h08, 8'h09, 8'h7F, 8'h80, 8'h81, 8'h82, 8'hFF};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shown=%d", shown));
    void'($urandom(seed));

    // register access through the turn
    turn = 1;
    leave_reset();
    registers_after_reset();
    write_register(RULE_MASK0, 32'hA5C3_5A17);
    read_register(RULE_MASK0, 32'hA5C3_5A17);
    foreach (nodes[i]) send(1, nodes[i], RULE_MASK0, 32'($urandom));
    read_register(RULE_MASK0, 32'hA5C3_5A17);
    write_register(RULE_CFG1, 32'hFFFF_FFFE);
    read_register(RULE_CFG1, 32'h0000_FF0E);
    write_register(RULE_CFG2, 32'hFFFF_FFFF);
    read_register(RULE_CFG2, '0);
    read_register(RULE_CFG0, '0);
    write_register(CNT_RUNT, 32'h1234_5678);
    read_register(CNT_RUNT, 32'h1234_5678);
    write_register(CNT_FRAMES_HI, 32'h9876_BEEF);
    write_register(CNT_FRAMES_LO, 32'hCAFE_F00D);
    read_register(CNT_FRAMES_LO, 32'hCAFE_F00D);
    read_register(CNT_FRAMES_HI, 32'h0000_BEEF);
    foreach (nodes[i]) send(0, nodes[i], 16'($urandom), 32'($urandom));
    drain();

    // both rings busy, responses leave eastward
    turn = 0;
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 0) read_register(RULE_MASK0, 32'hA5C3_5A17);
      else send(1'($urandom), other_node(), 16'($urandom), 32'($urandom));
      send_return(8'($urandom));
    end
    drain();

    // one-cycle reset
    reset_tile(1);
    drain();
    turn = 1;
    registers_after_reset();
    write_register(RULE_MASK1, 32'h0F1E_2D3C);
    read_register(RULE_MASK1, 32'h0F1E_2D3C);
    for (int i = 0; i < 8; i++) send(1'($urandom), other_node(), 16'($urandom), 32'($urandom));
    drain();

    // longer reset
    reset_tile(5);
    registers_after_reset();
    drain();

    cycles(20);
    $display("cycles %0d, packets %0d, responses %0d, words out %0d, inputs dropped in reset %0d, errors %0d", cycle, packets, responses_seen,
             words_seen, dropped, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20000 * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
