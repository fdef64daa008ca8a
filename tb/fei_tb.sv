module fei_tb;
  import fei_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  // ring clock, drifting against the core clock
  // The register-heavy runs clock the ring at 2.53 ns so that all runs fit the bench time budget.
  real ring_half_ns = 5.015;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "actions" || name == "schedule" || name == "ring" || name == "input" || name == "cases" || name == "positions"
          || name == "enable") ring_half_ns = 1.265;
    end
    #3.7;
    forever #(ring_half_ns) ring_clk = !ring_clk;
  end

  // device under test

  logic [527:0] gen_data [PORTS];
  logic [PORTS-1:0] gen_valid = '0;
  wire [PORTS-1:0] gen_ready;
  wire [527:0] pcs_data [PORTS];
  wire [PORTS-1:0] pcs_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_sop = 0;
  logic ring_in_valid = 0;
  wire ring_in_ready;
  wire [7:0] ring_out_data;
  wire ring_out_sop;
  wire ring_out_valid;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [207:0] scan_in = '0;
  wire [207:0] scan_out;

  fei_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .gen0_data      (gen_data[0]),
    .gen0_valid     (gen_valid[0]),
    .gen0_ready     (gen_ready[0]),
    .pcs0_data      (pcs_data[0]),
    .pcs0_valid     (pcs_valid[0]),
    .gen1_data      (gen_data[1]),
    .gen1_valid     (gen_valid[1]),
    .gen1_ready     (gen_ready[1]),
    .pcs1_data      (pcs_data[1]),
    .pcs1_valid     (pcs_valid[1]),
    .gen2_data      (gen_data[2]),
    .gen2_valid     (gen_valid[2]),
    .gen2_ready     (gen_ready[2]),
    .pcs2_data      (pcs_data[2]),
    .pcs2_valid     (pcs_valid[2]),
    .gen3_data      (gen_data[3]),
    .gen3_valid     (gen_valid[3]),
    .gen3_ready     (gen_ready[3]),
    .pcs3_data      (pcs_data[3]),
    .pcs3_valid     (pcs_valid[3]),
    .gen4_data      (gen_data[4]),
    .gen4_valid     (gen_valid[4]),
    .gen4_ready     (gen_ready[4]),
    .pcs4_data      (pcs_data[4]),
    .pcs4_valid     (pcs_valid[4]),
    .gen5_data      (gen_data[5]),
    .gen5_valid     (gen_valid[5]),
    .gen5_ready     (gen_ready[5]),
    .pcs5_data      (pcs_data[5]),
    .pcs5_valid     (pcs_valid[5]),
    .gen6_data      (gen_data[6]),
    .gen6_valid     (gen_valid[6]),
    .gen6_ready     (gen_ready[6]),
    .pcs6_data      (pcs_data[6]),
    .pcs6_valid     (pcs_valid[6]),
    .gen7_data      (gen_data[7]),
    .gen7_valid     (gen_valid[7]),
    .gen7_ready     (gen_ready[7]),
    .pcs7_data      (pcs_data[7]),
    .pcs7_valid     (pcs_valid[7]),
    .ring_in_data   (ring_in_data),
    .ring_in_sop    (ring_in_sop),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_sop   (ring_out_sop),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state

  string test_name = "";
  longint cycle = 0;
  longint release_cycle = 0;
  longint ring_release_cycle = 0;
  bit live = 0;
  bit hold_data = 0;
  sched_mem memory [PORTS];
  port_model model [PORTS];
  port_stim stim [PORTS];
  word_t garbage [PORTS];
  bit accepted_now [PORTS];
  bit offering [PORTS];
  int gap_left [PORTS];
  word_t last_out [PORTS];
  bit last_out_valid [PORTS];
  longint accept_cycles [PORTS][$];
  longint words_in = 0;
  longint words_out = 0;
  longint latency_max = 0;
  int ready_settle = 60;
  word_t case_dut [PORTS][$];
  word_t case_model [PORTS][$];
  bit case_recording = 0;

  // ring host state
  ring_txn tx_queue[$];
  ring_txn tx_current = null;
  int tx_position = 0;
  ring_txn outstanding[$];
  byte unsigned rx_bytes [8];
  int rx_count = 0;
  logic [31:0] head_scratch = '0;
  logic [31:0] head_staged = '0;
  longint responses = 0;

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      memory[k] = new();
      model[k] = new(k, memory[k]);
      stim[k] = new();
      for (int i = 0; i < 528; i += 32) garbage[k][i +: 32] = $urandom;
      gen_data[k] = garbage[k];
      accepted_now[k] = 0;
      offering[k] = 0;
      gap_left[k] = -1;
      last_out[k] = '0;
      last_out_valid[k] = 0;
    end
  end

  // a port control write in flight makes the ready level unknown
  function automatic bit control_in_flight(int k);
    if (tx_current != null) begin
      if (tx_current.write && tx_current.node == k + 1 && tx_current.addr == 0) return 1;
    end
    foreach (tx_queue[i]) if (tx_queue[i].write && tx_queue[i].node == k + 1 && tx_queue[i].addr == 0) return 1;
    foreach (outstanding[i]) if (outstanding[i].write && outstanding[i].node == k + 1 && outstanding[i].addr == 0) return 1;
    return 0;
  endfunction

  function automatic bit judging();
    return live && core_rst_n && cycle > release_cycle + 2;
  endfunction

  // data path monitor and scoreboard compare

  function automatic void compare(int k);
    expected_word e;
    word_t got;
    got = pcs_data[k];
    while (model[k].next_due() < cycle) begin
      fail($sformatf("%s port %0d cycle %0d: word due in cycle %0d did not leave", test_name, k, cycle, model[k].expected[0].due));
      if (case_recording) case_model[k].push_back(model[k].expected[0].data[0]);
      void'(model[k].expected.pop_front());
    end
    if (pcs_valid[k]) begin
      words_out++;
      if (accept_cycles[k].size() != 0) begin
        longint latency;
        latency = cycle - accept_cycles[k].pop_front();
        if (latency > latency_max) latency_max = latency;
      end
      if (model[k].next_due() != cycle) begin
        fail($sformatf("%s port %0d cycle %0d: unexpected word on pcs (next due %0d)", test_name, k, cycle, model[k].next_due()));
      end else begin
        e = model[k].expected.pop_front();
        if (case_recording) case_model[k].push_back(e.data[0]);
        if (e.data[0] == e.data[1]) begin
          if (got != e.data[0]) begin
            fail($sformatf("%s port %0d cycle %0d (in %0d):%s", test_name, k, cycle, cycle - LATENCY, word_diff(e.data[0], got)));
          end
        end else if (got == e.data[0]) begin
          model[k].resolve(e.choice, 0, cycle);
        end else if (got == e.data[1]) begin
          model[k].resolve(e.choice, 1, cycle);
        end else begin
          fail($sformatf("%s port %0d cycle %0d: word matches neither schedule entry:%s | other:%s", test_name, k, cycle,
                         word_diff(e.data[0], got), word_diff(e.data[1], got)));
        end
      end
      if (case_recording) case_dut[k].push_back(got);
      last_out[k] = got;
      last_out_valid[k] = 1;
    end else begin
      if (model[k].next_due() == cycle) begin
        fail($sformatf("%s port %0d cycle %0d: expected word missing (pcs_valid low)", test_name, k, cycle));
        if (case_recording) case_model[k].push_back(model[k].expected[0].data[0]);
        void'(model[k].expected.pop_front());
      end
      if (last_out_valid[k] && got != last_out[k]) begin
        fail($sformatf("%s port %0d cycle %0d: pcs_data changed while pcs_valid is low", test_name, k, cycle));
        last_out[k] = got;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    for (int k = 0; k < PORTS; k++) begin
      accepted_now[k] = gen_valid[k] && gen_ready[k];
      if (live && core_rst_n) begin
        if (accepted_now[k]) begin
          words_in++;
          accept_cycles[k].push_back(cycle);
          model[k].accept(gen_data[k], cycle);
        end
        model[k].tick(cycle, accepted_now[k]);
      end
      if (judging()) begin
        compare(k);
        if (cycle > model[k].state_cycle + ready_settle && !control_in_flight(k)) begin
          if ((model[k].port_en || model[k].draining) && !gen_ready[k]) begin
            fail($sformatf("%s port %0d cycle %0d: gen_ready low on an enabled port", test_name, k, cycle));
          end
          if (!model[k].port_en && !model[k].draining && (gen_ready[k] || pcs_valid[k])) begin
            fail($sformatf("%s port %0d cycle %0d: disabled port shows ready %0b valid %0b", test_name, k, cycle, gen_ready[k], pcs_valid[k]));
          end
        end
      end
    end
  end

  // generator drivers
  always @(negedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (accepted_now[k] && offering[k]) begin
        void'(stim[k].words.pop_front());
        void'(stim[k].gaps.pop_front());
        offering[k] = 0;
        gap_left[k] = -1;
      end
      accepted_now[k] = 0;
      if (!offering[k] && stim[k].words.size() != 0) begin
        if (gap_left[k] < 0) gap_left[k] = stim[k].gaps[0];
        if (gap_left[k] == 0) offering[k] = 1;
        else gap_left[k]--;
      end
      gen_valid[k] = offering[k];
      if (offering[k]) gen_data[k] = stim[k].words[0];
      else if (!hold_data) gen_data[k] = garbage[k] ^ {16{cycle[31:0]}};
    end
  end

  // ring host

  // a schedule write may land at any time from its first byte to its response
  function automatic void head_write_sent(ring_txn t);
    int port;
    if (t.addr >= 'h1000 && t.addr < 'h2000) begin
      port = (t.addr - 'h1000) / 512;
      if (t.addr % 2 == 0) begin
        head_staged = t.data;
      end else begin
        t.entry_index = (t.addr / 2) % 256;
        t.entry_position = memory[port].write(t.entry_index, {t.data, head_staged}, cycle);
      end
    end
  endfunction

  function automatic void head_write(ring_txn t);
    if (t.addr == 'h0001) head_scratch = t.data;
    if (t.entry_position >= 0) memory[(t.addr - 'h1000) / 512].written(t.entry_index, t.entry_position, cycle);
  endfunction

  function automatic void head_check(ring_txn t);
    logic [31:0] expected_value;
    logic [63:0] found[$];
    int port;
    int index;
    expected_value = '0;
    if (t.addr == 'h0000) expected_value = HEAD_ID;
    if (t.addr == 'h0001) expected_value = head_scratch;
    if (t.addr >= 'h1000 && t.addr < 'h2000) begin
      port = (t.addr - 'h1000) / 512;
      index = (t.addr / 2) % 256;
      if (!memory[port].candidates(index, t.sent, t.answered, found) || found.size() != 1) return;
      expected_value = (t.addr % 2) ? found[0][63:32] : found[0][31:0];
    end
    if (t.got != expected_value) begin
      fail($sformatf("%s ring cycle %0d: head register 0x%04h read 0x%08h, expected 0x%08h", test_name, cycle, t.addr, t.got, expected_value));
    end
  endfunction

  function automatic void apply_write(ring_txn t);
    if (t.node == 0) head_write(t);
    else if (t.node <= PORTS) begin
      model[t.node-1].write(t.addr, t.data, t.sent, cycle);
      if (t.addr == 0) model[t.node-1].state_cycle = cycle;
    end
  endfunction

  function automatic logic [7:0] node_header(ring_txn t);
    return 8'(t.node & 'h7f) | ((t.node <= PORTS) ? 8'h80 : 8'h00);
  endfunction

  function automatic bit header_matches(ring_txn t);
    return rx_bytes[0] == t.op && rx_bytes[1] == node_header(t) && {rx_bytes[2], rx_bytes[3]} == 16'(t.addr);
  endfunction

  function automatic void response_done();
    ring_txn t;
    logic [31:0] data;
    responses++;
    data = {rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};
    if (outstanding.size() == 0) begin
      fail($sformatf("%s ring cycle %0d: response without a request (%02h %02h %02h%02h)", test_name, cycle, rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      return;
    end
    t = outstanding[0];
    if (!header_matches(t)) begin
      fail($sformatf("%s ring cycle %0d: response header %02h %02h %02h%02h, expected %02h %02h %04h", test_name, cycle,
                     rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3], t.op, node_header(t), 16'(t.addr)));
      // resume at the request this response belongs to, if it is a later one
      for (int i = 1; i < outstanding.size(); i++) begin
        if (header_matches(outstanding[i])) begin
          for (int k = 0; k < i; k++) begin
            fail($sformatf("%s ring cycle %0d: no response to node %0d address 0x%04h", test_name, cycle, outstanding[0].node, outstanding[0].addr));
            outstanding[0].done = 1;
            void'(outstanding.pop_front());
          end
          t = outstanding[0];
          break;
        end
      end
      if (!header_matches(t)) return;
    end
    void'(outstanding.pop_front());
    t.answered = cycle;
    t.done = 1;
    t.got = data;
    if (t.node > 0 && t.node <= PORTS && t.addr == 0) model[t.node-1].state_cycle = cycle;
    if (t.write || t.node > PORTS) begin
      if (data != t.data) begin
        fail($sformatf("%s ring cycle %0d: node %0d address 0x%04h returned data 0x%08h, expected 0x%08h", test_name, cycle, t.node, t.addr, data, t.data));
      end
      if (t.write && !t.at_send) apply_write(t);
      return;
    end
    if (!t.check) return;
    if (t.node == 0) head_check(t);
    else model[t.node-1].check_read(t.addr, data, t.sent, cycle, $sformatf("%s ring cycle %0d", test_name, cycle));
  endfunction

  always @(negedge ring_clk) begin
    if (tx_current == null && tx_queue.size() != 0) begin
      tx_current = tx_queue.pop_front();
      tx_position = 0;
    end
    if (tx_current != null) begin
      ring_in_valid = 1;
      ring_in_data = tx_current.bytes[tx_position];
      ring_in_sop = tx_current.sops[tx_position];
    end else begin
      ring_in_valid = 0;
      ring_in_data = 8'($urandom);
      ring_in_sop = 1'($urandom);
    end
  end

  longint ready_rise_cycle = 0;
  bit ready_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_in_ready && !ready_seen) ready_rise_cycle = cycle;
    ready_seen = ring_in_ready;
    if (ring_in_valid && ring_in_ready && tx_current != null) begin
      if (tx_position == 0) begin
        tx_current.sent = cycle;
        if (tx_current.write && tx_current.node == 0 && tx_current.respond) head_write_sent(tx_current);
      end
      tx_position++;
      if (tx_position == tx_current.bytes.size()) begin
        tx_current.finished = cycle;
        if (tx_current.at_send) apply_write(tx_current);
        if (tx_current.respond) outstanding.push_back(tx_current);
        else tx_current.done = 1;
        tx_current = null;
      end
    end
    if (live && core_rst_n && ring_rst_n && cycle > ring_release_cycle + 2 && ring_out_valid) begin
      if (ring_out_sop) begin
        if (rx_count != 0) fail($sformatf("%s ring cycle %0d: response cut after %0d bytes", test_name, cycle, rx_count));
        rx_count = 0;
        rx_bytes[rx_count++] = ring_out_data;
      end else if (rx_count == 0) begin
        fail($sformatf("%s ring cycle %0d: ring_out byte without a start", test_name, cycle));
      end else begin
        rx_bytes[rx_count++] = ring_out_data;
      end
      if (rx_count == 8) begin
        rx_count = 0;
        response_done();
      end
    end
  end

  // ring_in_ready against the reset pins

  // The edges are counted from the instant the later pin rises, not from release_cycle, which
  // is taken at the next core edge: with the fast ring clock the first release comes 45 ps
  // before a ring edge. An edge in the time step of the release is not after it, whichever of
  // the blocks below runs first.
  localparam int READY_RELEASE_EDGES = 4;

  bit ready_judged = 0;
  realtime pins_released_at = 0;
  int edges_since_release = 0;

  function automatic void ready_check();
    if (!ready_judged || !ring_in_ready) return;
    if (!core_rst_n || !ring_rst_n) begin
      fail($sformatf("%s ring cycle %0d: ring_in_ready high during a reset", test_name, cycle));
    end else if (edges_since_release < READY_RELEASE_EDGES) begin
      fail($sformatf("%s ring cycle %0d: ring_in_ready high after %0d ring_clk edges from the reset release at %0.3f ns, low until edge %0d expected",
                     test_name, cycle, edges_since_release, pins_released_at, READY_RELEASE_EDGES));
    end
  endfunction

  always @(posedge core_rst_n or posedge ring_rst_n) begin
    if (core_rst_n && ring_rst_n) begin
      pins_released_at = $realtime;
      edges_since_release = 0;
    end
  end

  // ready falls at once, so it is judged 1 ps after the pin
  always @(negedge core_rst_n or negedge ring_rst_n) begin
    edges_since_release = 0;
    #1ps;
    ready_check();
  end

  // sampled before the edge acts, then the edge is counted
  always @(posedge ring_clk) begin
    ready_check();
    if (!core_rst_n || !ring_rst_n) begin
      ready_judged = 1;
      edges_since_release = 0;
    end else if ($realtime > pins_released_at) begin
      edges_since_release++;
    end
  end

  always @(negedge ring_clk) ready_check();

  function automatic ring_txn request(bit write, int node, int addr, logic [31:0] data, logic [7:0] op_bits = 8'h00);
    ring_txn t;
    t = new(write, node, addr, data, op_bits);
    tx_queue.push_back(t);
    return t;
  endfunction

  function automatic void wr(int node, int addr, logic [31:0] data);
    void'(request(1, node, addr, data));
  endfunction

  function automatic void rd(int node, int addr);
    void'(request(0, node, addr, '0));
  endfunction

  function automatic bit ring_idle();
    return tx_queue.size() == 0 && tx_current == null && outstanding.size() == 0;
  endfunction

  task automatic ring_wait();
    longint limit;
    limit = cycle + 20000;
    while (!ring_idle()) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s cycle %0d: ring responses missing (%0d outstanding)", test_name, cycle, outstanding.size()));
        outstanding.delete();
        tx_queue.delete();
        tx_current = null;
        return;
      end
    end
  endtask

  // a response is due within 2000 cycles of the last byte of its request
  task automatic txn_wait(ring_txn t);
    while (!t.done) begin
      @(posedge core_clk);
      if (t.finished != 0 && cycle > t.finished + 2000) begin
        fail($sformatf("%s cycle %0d: no response to node %0d address 0x%04h (bytes taken in cycles %0d to %0d, ring_in_ready rose in cycle %0d)",
                       test_name, cycle, t.node, t.addr, t.sent, t.finished, ready_rise_cycle));
        return;
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // configuration writes

  function automatic void rule(int p, int r, bit arm, int act, int code_value, logic [31:0] mask_value = '0);
    if (mask_value != '0) wr(p + 1, 'h11 + 2*r, mask_value);
    wr(p + 1, 'h10 + 2*r, {16'b0, 8'(code_value), 4'b0, 3'(act), arm});
  endfunction

  function automatic void slot_list(int p, int s, int start, int length);
    wr(p + 1, 'h20 + 2*s, {16'b0, 8'(length), 8'(start)});
  endfunction

  function automatic void sched(int p, int index, logic [63:0] e);
    wr(0, 'h1000 + 512*p + 2*index, e[31:0]);
    wr(0, 'h1000 + 512*p + 2*index + 1, e[63:32]);
  endfunction

  function automatic void ctrl(int p, bit enable, bit schedule);
    ring_txn t;
    t = request(1, p + 1, 'h0000, {30'b0, schedule, enable});
    t.at_send = enable && !model[p].port_en;
  endfunction

  // Every slot of an active port walks a list, so slots without one of their own wait on an
  // entry that selects one frame in 65535. It sits at index 0, where their lists start after reset.
  function automatic void park(int p, int rule_number, int index = 0, int used = RULES);
    sched(p, index, entry(65535, rule_number, 0, 1, 1));
    if (index != 0) for (int s = used; s < RULES; s++) slot_list(p, s, index, 1);
  endfunction

  // frames, the given error counters and the given injection counters
  function automatic void read_counters(int p, int errors, int rules);
    rd(p + 1, 'h40);
    for (int i = 1; i < CNT_INJ; i++) if (errors[i]) rd(p + 1, counter_addr(i));
    for (int r = 0; r < RULES; r++) if (rules[r]) rd(p + 1, counter_addr(CNT_INJ + r));
  endfunction

  // waits

  function automatic bit data_idle();
    for (int k = 0; k < PORTS; k++) begin
      if (stim[k].words.size() != 0 || stim[k].partial.size() != 0 || !model[k].idle()) return 0;
    end
    return 1;
  endfunction

  task automatic drain();
    longint limit;
    for (int k = 0; k < PORTS; k++) stim[k].fill_word();
    limit = cycle + 400000;
    while (!data_idle() && cycle < limit) @(posedge core_clk);
    if (!data_idle()) fail($sformatf("%s cycle %0d: traffic did not drain", test_name, cycle));
    cycles(LATENCY + 4);
  endtask

  task automatic port_drain(int p);
    stim[p].fill_word();
    while (stim[p].words.size() != 0 || !model[p].idle()) @(posedge core_clk);
    cycles(LATENCY + 4);
  endtask

  // resets

  task automatic power_on_reset();
    core_rst_n = 0;
    ring_rst_n = 0;
    cycles(40);
    for (int k = 0; k < PORTS; k++) begin
      if (gen_ready[k] || pcs_valid[k]) fail($sformatf("%s: port %0d ready or valid high in reset", test_name, k));
    end
    if (ring_in_ready || ring_out_valid) fail($sformatf("%s: ring ready or valid high in reset", test_name));
    #0.23;
    ring_rst_n = 1;
    cycles(3);
    #0.37;
    core_rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    ring_release_cycle = cycle;
    for (int k = 0; k < PORTS; k++) model[k].reset(cycle);
    live = 1;
    cycles(ready_settle + 5);
  endtask

  // counts and figures

  task automatic finish();
    cycles(20);
    ring_wait();
    drain();
    ring_wait();
    for (int k = 0; k < PORTS; k++) begin
      if (model[k].expected.size() != 0) fail($sformatf("%s: port %0d has %0d words still expected", test_name, k, model[k].expected.size()));
    end
    $display("cycles %0d, words in %0d, words out %0d, ring responses %0d, mismatches %0d", cycle, words_in, words_out, responses, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", error_count);
    $finish;
  endtask

  // traffic building

  localparam int READ_FCS = 2;
  localparam int READ_BLOCK = 4;
  localparam int READ_RUNT = 8;
  localparam int READ_GAP = 16;
  localparam int READ_UNDERRUN = 32;
  localparam int READ_SKIPPED = 64;
  localparam int READ_ERRORS = 126;

  function automatic void spaced_frame(int p, int length, int gap, int lane = -1);
    stim[p].fill_word();
    stim[p].next_gap = gap;
    stim[p].to_lane((lane < 0) ? $urandom_range(7) : lane);
    stim[p].frame(length);
  endfunction

  // frame whose block number gap_block begins a word that follows the given idle cycles
  function automatic void frame_gap_at(int p, int length, int gap_block, int gap);
    byte unsigned bytes[$];
    block_t blocks[$];
    stim[p].payload(length, 1, bytes);
    stim[p].blocks_of(bytes, blocks);
    foreach (blocks[i]) begin
      if (i == gap_block) begin
        if (stim[p].lane() != 0) fail($sformatf("bench: port %0d gap not at a word boundary", p));
        stim[p].next_gap = gap;
      end
      stim[p].push_block(blocks[i]);
    end
  endfunction

  function automatic void back_to_back(int p, int words, int length = 64);
    while (stim[p].words.size() < words) stim[p].frame(length);
  endfunction

  task automatic ctrl_wait(int p, bit enable, bit schedule);
    ring_txn t;
    t = request(1, p + 1, 'h0000, {30'b0, schedule, enable});
    t.at_send = enable && !model[p].port_en;
    txn_wait(t);
  endtask

  task automatic rule_wait(int p, int r, bit arm, int act, int code_value, logic [31:0] mask_value = '0);
    rule(p, r, arm, act, code_value, mask_value);
    config_wait();
  endtask

  task automatic read_wait(int node, int addr, output logic [31:0] value, input bit check = 1);
    ring_txn t;
    t = request(0, node, addr, '0);
    t.check = check;
    txn_wait(t);
    value = t.got;
  endtask

  task automatic config_wait();
    ring_txn t;
    if (tx_queue.size() == 0) return;
    t = tx_queue[tx_queue.size() - 1];
    txn_wait(t);
  endtask

  function automatic void flush_port(int p);
    stim[p].words.delete();
    stim[p].gaps.delete();
    stim[p].partial.delete();
    offering[p] = 0;
    gap_left[p] = -1;
  endfunction

  function automatic logic [31:0] random_mask();
    return $urandom | 32'h0000_0100;
  endfunction

  // masks matter only to flips and truncations with a bad fcs
  function automatic logic [31:0] mask_for(int act);
    return (act == 0 || act == 4) ? random_mask() : '0;
  endfunction

  // feeder keeps the listed ports busy with random frames
  bit feeding = 0;

  task automatic feeder(bit [PORTS-1:0] ports, int min_length, int max_length);
    while (feeding) begin
      for (int k = 0; k < PORTS; k++) begin
        if (ports[k] && stim[k].words.size() < 6) stim[k].frame($urandom_range(min_length, max_length));
      end
      @(posedge core_clk);
    end
  endtask

  // listed ports with fewer words queued than the given level
  function automatic int ports_below(bit [PORTS-1:0] ports, int level [PORTS]);
    int count;
    count = 0;
    for (int k = 0; k < PORTS; k++) if (ports[k] && stim[k].words.size() < level[k]) count++;
    return count;
  endfunction

  // The power check averages from power_from_ns to power_to_ns. The window opens once the
  // first word of every listed port has come out and closes when one of them runs dry.
  task automatic power_window(bit [PORTS-1:0] ports);
    int queued [PORTS];
    int empty [PORTS];
    for (int k = 0; k < PORTS; k++) begin
      if (ports[k]) stim[k].fill_word();
      queued[k] = stim[k].words.size();
      empty[k] = 1;
    end
    while (ports_below(ports, queued) < $countones(ports)) @(posedge core_clk);
    cycles(LATENCY + 1);
    $display("FIGURE power_from_ns %0d", longint'($ceil($realtime)));

    while (ports_below(ports, empty) == 0) @(posedge core_clk);
    $display("FIGURE power_to_ns %0d", longint'($floor($realtime)));
  endtask

  // one rule per slot, each on an entry of 1000 frames, remaining slots parked
  function automatic void mixed_rules(int p, int first_offset, int slots);
    int act;
    for (int s = 0; s < slots; s++) begin
      act = (p + 2*s) % 5;
      rule(p, s, 1, act, 8'($urandom_range(1, 255)), mask_for(act));
      sched(p, 1 + s, entry(1, s, first_offset + 9*s, 1000, 1));
      slot_list(p, s, 1 + s, 1);
    end
    if (slots < RULES) park(p, 0);
  endfunction

  // workload run with every port loaded and an injection in every frame

  task automatic run_workload();
    int used [PORTS];
    int offset [PORTS][RULES];
    int actions [PORTS][RULES];
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < RULES; s++) begin
        offset[p][s] = 0;
        actions[p][s] = 0;
      end
    end
    actions[1][0] = 1; offset[1][0] = 17;
    actions[2][0] = 2;
    actions[3][0] = 3; offset[3][0] = 30;
    actions[4][0] = 4; offset[4][0] = 45;
    actions[5][1] = 2;
    actions[6][0] = 1; offset[6][0] = 10; actions[6][1] = 3; offset[6][1] = 40;
    actions[7][1] = 4; offset[7][1] = 20;
    used = '{1, 1, 1, 1, 1, 2, 2, 2};
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < used[p]; s++) begin
        rule(p, s, 1, actions[p][s], 8'($urandom_range(1, 255)), mask_for(actions[p][s]));
        sched(p, 1 + s, entry(1, s, offset[p][s], 1000, 1));
        slot_list(p, s, 1 + s, 1);
      end
      park(p, 0);
      ctrl(p, 1, 1);
    end
    ring_wait();
    cycles(220);
    hold_data = 1;
    for (int p = 0; p < PORTS; p++) begin
      stim[p].invalid_pct = 22;
      back_to_back(p, 2300);
    end
    power_window('1);
    drain();
    hold_data = 0;
    $display("FIGURE throughput_pct %0d", (words_in == 0) ? 0 : (words_out * 100) / words_in);
    $display("FIGURE latency_cycles %0d", latency_max);
    for (int p = 0; p < PORTS; p++) begin
      if (model[p].offered_frames == 0 || model[p].selected_frames != model[p].offered_frames) begin
        fail($sformatf("workload: port %0d injected %0d of %0d frames", p, model[p].selected_frames, model[p].offered_frames));
      end
      read_counters(p, 0, (1 << used[p]) - 1);
    end
  endtask

  // idle run with idle blocks only and nothing armed

  task automatic run_idle();
    // high half before any capture
    for (int p = 0; p < PORTS; p++) rd(p + 1, 'h41);
    ring_wait();

    hold_data = 1;
    for (int p = 0; p < PORTS; p++) stim[p].idles(8 * 2500);
    power_window('1);
    drain();
    hold_data = 0;
    for (int p = 0; p < PORTS; p += 7) read_counters(p, READ_BLOCK, 0);
    rd(1, 'h0001);
  endtask

  // partial run with two ports loaded, 6 and 7 unless +ports=A,B names others, and the rest disabled

  task automatic run_partial();
    int loaded [2];
    string text;
    loaded = '{6, 7};
    if ($value$plusargs("ports=%s", text)) begin
      if ($sscanf(text, "%d,%d", loaded[0], loaded[1]) != 2 || $sformatf("%0d,%0d", loaded[0], loaded[1]) != text
          || loaded[0] == loaded[1]
          || loaded[0] < 0 || loaded[0] >= PORTS || loaded[1] < 0 || loaded[1] >= PORTS) begin
        fail($sformatf("partial: +ports=%s does not name two ports", text));
        return;
      end
    end
    for (int p = 0; p < PORTS; p++) if (p != loaded[0] && p != loaded[1]) ctrl(p, 0, 0);
    rule(loaded[0], 0, 1, 0, 0, random_mask());
    rule(loaded[0], 1, 1, 1, 'h27);
    sched(loaded[0], 1, entry(1, 0, 0, 1000, 1));
    sched(loaded[0], 2, entry(1, 1, 33, 1000, 1));
    rule(loaded[1], 0, 1, 4, 0, random_mask());
    rule(loaded[1], 1, 1, 2, 'h3A);
    sched(loaded[1], 1, entry(1, 0, 36, 1000, 1));
    sched(loaded[1], 2, entry(1, 1, 0, 1000, 1));
    foreach (loaded[i]) begin
      slot_list(loaded[i], 0, 1, 1);
      slot_list(loaded[i], 1, 2, 1);
      park(loaded[i], 0);
      ctrl(loaded[i], 1, 1);
    end
    ring_wait();
    cycles(220);
    hold_data = 1;
    foreach (loaded[i]) begin
      stim[loaded[i]].invalid_pct = 22;
      back_to_back(loaded[i], 2500);
    end
    power_window(PORTS'(1 << loaded[0]) | PORTS'(1 << loaded[1]));
    drain();
    hold_data = 0;
    foreach (loaded[i]) begin
      if (model[loaded[i]].offered_frames == 0 || model[loaded[i]].selected_frames != model[loaded[i]].offered_frames) begin
        fail($sformatf("partial: port %0d injected %0d of %0d frames", loaded[i], model[loaded[i]].selected_frames, model[loaded[i]].offered_frames));
      end
      read_counters(loaded[i], READ_UNDERRUN, 3);
    end
    for (int p = 0; p < PORTS; p++) rd(p + 1, 'h0001);
  endtask

  // positions run with a terminate at every byte position of a word, received or made by a truncation

  function automatic void shuffle(ref int values[$]);
    int pick;
    int swap;
    for (int i = values.size() - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = values[i];
      values[i] = values[pick];
      values[pick] = swap;
    end
  endfunction

  // schedule restarted from START with the lists and rules queued in between
  task automatic restart_schedule(int p);
    ctrl_wait(p, 1, 1);
    cycles(220);
  endtask

  // Truncations at 1 to 8 put the new terminate of a frame that starts in lane s at every
  // position from lane s+1 on, and those at 57 to 64 cut the frame in its second word at
  // every byte position. Each entry takes sixteen frames, two starting in each lane. A cut at 0
  // is left out because its new fcs is 0 and shows no misplaced byte.
  task automatic positions_cuts(int p);
    int offsets[$];
    int lanes[$];
    offsets = '{1, 2, 3, 4, 5, 6, 7, 8, 57, 58, 59, 60, 61, 62, 63, 64};
    ctrl(p, 1, 0);
    rule(p, 0, 1, 3, 0);
    rule(p, 1, 1, 4, 0, random_mask());
    foreach (offsets[i]) sched(p, 100 + i, entry(1, i % 2, offsets[i], 16, i == offsets.size() - 1));
    slot_list(p, 0, 100, 0);
    sched(p, 99, entry(65535, 0, 0, 1, 1));
    slot_list(p, 1, 99, 1);
    restart_schedule(p);
    foreach (offsets[i]) begin
      lanes = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7};
      shuffle(lanes);
      foreach (lanes[k]) spaced_frame(p, $urandom_range(70, 100), 8, lanes[k]);
    end
    port_drain(p);
  endtask

  // Bad block types from both slots near the start of a frame of over 65536 bytes, so that a
  // block position kept modulo 1024 words would come round again before the terminate.
  task automatic positions_long(int p);
    ctrl(p, 1, 0);
    for (int s = 0; s < 2; s++) begin
      rule(p, s, 1, 1, 8'($urandom_range(1, 255)));
      sched(p, 120 + s, entry(1, s, $urandom_range(0, 120), 1, 1));
      slot_list(p, s, 120 + s, 1);
    end
    restart_schedule(p);
    spaced_frame(p, $urandom_range(65700, 66000), 8);
    port_drain(p);
  endtask

  task automatic run_positions();
    int order[$];
    int pick;
    int swap;
    for (int p = 4; p < PORTS; p++) begin
      if (p < 6) rule(p, 0, 1, 0, 0, random_mask());
      else rule(p, 0, 1, 1, 'hC3);
      rule(p, 1, 1, 2, 8'($urandom_range(1, 127)));
      sched(p, 1, entry(1, 0, (p < 6) ? 0 : 60, 1000, 1));
      sched(p, 2, entry(1, 1, 0, 1000, 1));
      slot_list(p, 0, 1, 1);
      slot_list(p, 1, 2, 1);
      park(p, 0);
      ctrl(p, 1, 1);
    end
    ring_wait();
    cycles(220);
    for (int p = 0; p < PORTS; p++) begin
      stim[p].invalid_pct = 20;
      for (int round = 0; round < 2; round++) begin
        order.delete();
        for (int i = 0; i < 64; i++) order.push_back(i);
        for (int i = 63; i > 0; i--) begin
          pick = $urandom_range(i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        foreach (order[i]) begin
          stim[p].frame_ending_at(64 + order[i] % 8 + 8 * $urandom_range(0, (round == 0) ? 1 : 6), order[i] / 8);
        end
      end
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      if (model[p].count[CNT_FCS_ERR] != 0 || model[p].count[CNT_FRAMES] != 128) begin
        fail($sformatf("bench: port %0d positions stream has %0d frames and %0d fcs errors", p, model[p].count[CNT_FRAMES], model[p].count[CNT_FCS_ERR]));
      end
      read_counters(p, READ_FCS, (p >= 4) ? 3 : 0);
    end
    fork
      positions_cuts(0);
      positions_cuts(1);
      positions_cuts(2);
      positions_cuts(3);
      positions_cuts(4);
      positions_cuts(5);
      positions_cuts(6);
      positions_cuts(7);
    join
    fork
      positions_long(0);
      positions_long(1);
      positions_long(2);
      positions_long(3);
      positions_long(4);
      positions_long(5);
      positions_long(6);
      positions_long(7);
    join
    for (int p = 0; p < PORTS; p++) read_counters(p, READ_FCS | READ_UNDERRUN, 3);
  endtask

  // actions run with every action, combination and look-ahead case, one focus per port

  task automatic actions_truncate(int p);
    int offsets[$];
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 29, 50, 61, 63, 70, 200};
    rule(p, 0, 1, 3, 0);
    rule(p, 1, 1, 4, 0, random_mask());
    foreach (offsets[i]) sched(p, 1 + i, entry(1, (i / 8 + i) % 2, offsets[i], 1, i == offsets.size() - 1));
    slot_list(p, 0, 1, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 2 * offsets.size(); k++) spaced_frame(p, $urandom_range(64, 140), 40);
    port_drain(p);
    read_counters(p, READ_FCS, 3);
  endtask

  // two rules take every action in turn, on frames with every kind of ending
  task automatic actions_single(int p);
    int acts [3][2];
    int codes [3][2];
    int offsets[$];
    acts = '{'{0, 1}, '{2, 5}, '{6, 7}};
    codes = '{'{0, 'h33}, '{'h2A, 'h5C}, '{'h11, 'h22}};
    offsets = '{0, 0, 7, 8, 63, 1000, 66, 12, 3, 70, 1, 64};
    foreach (offsets[i]) sched(p, 20 + i, entry(1, i % 2, offsets[i], 1, i == offsets.size() - 1));
    slot_list(p, 0, 20, 0);
    park(p, 0);
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) port_drain(p);
      for (int r = 0; r < 2; r++) rule(p, r, 1, acts[phase][r], codes[phase][r], mask_for(acts[phase][r]));
      if (phase == 0) begin
        ctrl_wait(p, 1, 1);
        cycles(220);
      end else begin
        config_wait();
        cycles(20);
      end
      for (int k = 0; k < 18; k++) begin
        case (k % 6)
          3: begin
            stim[p].fill_word();
            stim[p].next_gap = 40;
            stim[p].frame_ending_at(71 + 8 * $urandom_range(0, 3), 7);
            stim[p].next_gap = $urandom_range(0, 4);
            stim[p].push_block(IDLE_BLOCK);
          end
          4: begin
            stim[p].fill_word();
            stim[p].next_gap = 40;
            stim[p].frame_ending_at(71 + 8 * $urandom_range(0, 3), 7);
            stim[p].next_gap = $urandom_range(0, 4);
            stim[p].push_block((k % 12 == 4) ? control_block({8{7'h2D}}) : {56'h12_3456_789A_BCDE, 8'h4B, 2'b01});
          end
          5: begin
            stim[p].fill_word();
            stim[p].next_gap = 40;
            stim[p].frame_ending_at(71 + 8 * $urandom_range(0, 3), 7);
            stim[p].next_gap = $urandom_range(0, 4);
            stim[p].frame($urandom_range(64, 90));
          end
          default: spaced_frame(p, $urandom_range(64, 120), 40);
        endcase
      end
    end
    port_drain(p);
    read_counters(p, READ_FCS, 3);
  endtask

  // two slots select every frame, at equal offsets in every second entry and at nearby ones
  // otherwise, and each phase gives the rules another pair of actions
  task automatic actions_combine(int p, int first_phase, int phases);
    int offsets [2][6];
    int acts [10][2];
    int codes [10][2];
    for (int k = 0; k < 6; k++) begin
      offsets[0][k] = $urandom_range(0, 80);
      offsets[1][k] = offsets[0][k];
      if (k % 4 == 1) offsets[1][k] = offsets[0][k] + $urandom_range(1, 9);
      if (k % 4 == 3) offsets[1][k] = (offsets[0][k] > 9) ? offsets[0][k] - $urandom_range(1, 9) : offsets[0][k] + 20;
    end
    acts = '{'{3, 4}, '{4, 3}, '{3, 0}, '{0, 0}, '{1, 1}, '{3, 1}, '{2, 2}, '{2, 3}, '{0, 1}, '{1, 2}};
    codes = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}, '{'h5A, 'h6C}, '{0, 'h72}, '{'h15, 'h6B}, '{'h29, 0}, '{0, 'h1D}, '{'h47, 'h3B}};
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 6; k++) sched(p, 1 + 16*s + k, entry(1, s, offsets[s][k], 1, k == 5));
      slot_list(p, s, 1 + 16*s, 0);
    end
    park(p, 0);
    for (int phase = first_phase; phase < first_phase + phases; phase++) begin
      if (phase > first_phase) port_drain(p);
      for (int r = 0; r < 2; r++) rule(p, r, 1, acts[phase][r], codes[phase][r], mask_for(acts[phase][r]));
      if (phase == first_phase) begin
        ctrl_wait(p, 1, 1);
        cycles(220);
      end else begin
        config_wait();
        cycles(20);
      end
      for (int k = 0; k < 10; k++) spaced_frame(p, $urandom_range(64, 100), 40);
    end
    port_drain(p);
    read_counters(p, READ_FCS, 3);
  endtask

  task automatic actions_two_cuts(int p);
    rule(p, 0, 1, 3, 0);
    rule(p, 1, 1, 4, 0, random_mask());
    sched(p, 1, entry(1, 0, 50, 1, 0));
    sched(p, 2, entry(1, 1, 12, 1, 0));
    sched(p, 3, entry(1, 0, 0, 1, 0));
    sched(p, 4, entry(1, 1, 0, 1, 1));
    slot_list(p, 0, 1, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int i = 0; i < 14; i++) begin
      // 64-byte frame cut at 50 ends in lane 3, the next starts in lane 5 and is cut at 12
      stim[p].fill_word();
      stim[p].next_gap = 70;
      stim[p].frame_ending_at(64, 3);
      stim[p].push_block(IDLE_BLOCK);
      frame_gap_at(p, $urandom_range(64, 100), 3, i % 7);

      // cut at 0 with the start in lane 7, then in lane 3
      stim[p].fill_word();
      stim[p].next_gap = 70;
      stim[p].to_lane(7);
      frame_gap_at(p, $urandom_range(64, 100), 1, (i + 3) % 7);
      spaced_frame(p, $urandom_range(64, 100), 70, 3);
    end
    port_drain(p);
    read_counters(p, READ_FCS | READ_GAP, 3);
  endtask

  task automatic actions_fcs_gap(int p);
    int length;
    rule(p, 0, 1, 0, 0, random_mask());
    rule(p, 1, 1, 2, 'h5A);
    sched(p, 1, entry(1, 0, 0, 1000, 1));
    sched(p, 2, entry(1, 1, 0, 1000, 1));
    slot_list(p, 0, 1, 1);
    slot_list(p, 1, 2, 1);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);

    // fcs bytes in the word before a terminate in lane 0
    for (int gap = 0; gap < 7; gap++) begin
      for (int j = 0; j < 4; j++) begin
        length = 64 + j + 8 * $urandom_range(0, 3);
        stim[p].fill_word();
        stim[p].next_gap = 30;
        stim[p].to_lane(((-1 - length / 8) % 8 + 8) % 8);
        frame_gap_at(p, length, 1 + length / 8, gap);
      end
    end

    // T7 in lane 7, the next block in the next word
    for (int gap = 0; gap < 7; gap++) begin
      for (int v = 0; v < 3; v++) begin
        stim[p].fill_word();
        stim[p].next_gap = 30;
        stim[p].frame_ending_at(71 + 8 * $urandom_range(0, 3), 7);
        stim[p].next_gap = gap;
        case (v)
          0: stim[p].push_block(IDLE_BLOCK);
          1: stim[p].push_block(control_block({7'h11, 7'h22, 7'h33, 7'h44, 7'h55, 7'h66, 7'h77, 7'h00}));
          default: stim[p].frame($urandom_range(64, 80));
        endcase
      end
    end
    port_drain(p);
    read_counters(p, READ_FCS | READ_GAP, 3);
  endtask

  // frame blocks broken in the given way
  function automatic void broken_frame(int p, int variant);
    byte unsigned bytes[$];
    block_t blocks[$];
    int length;
    int at;
    int lane;
    int gap_block;
    int gap;
    block_t odd;
    length = $urandom_range(64, 110);
    lane = $urandom_range(7);
    gap_block = -1;
    gap = 0;
    if (variant == 4) begin
      length = $urandom_range(9, 60);
      lane = $urandom_range(5, 7);
    end
    stim[p].payload(length, $urandom_range(9) != 0, bytes);
    stim[p].blocks_of(bytes, blocks);
    at = $urandom_range(1, blocks.size() - 1);
    case (variant)
      1: blocks.insert(at, IDLE_BLOCK);
      2: begin
        odd = data_block({$urandom, $urandom});
        odd[1:0] = $urandom_range(1) ? 2'b00 : 2'b11;
        if (at < blocks.size() - 1) blocks[at] = odd;
        else blocks.insert(at, odd);
      end
      3: blocks.insert(at, start_block());
      5: blocks.insert(at, $urandom_range(1) ? control_block({7'h00, 7'h00, 7'h1E, 7'h00, 7'h00, 7'h00, 7'h00, 7'h07})
                                              : {56'hAB_CDEF_0123_4567, 8'h4B, 2'b01});
      6: begin
        blocks.push_front(term_block(3, {$urandom, $urandom}));
        blocks.push_front(data_block({$urandom, $urandom}));
      end
      7: begin
        // every second one has type 0xFD in lane 1, one bit away from T7
        if ($urandom_range(1)) begin
          at = ((1 - lane) % 8 + 8) % 8;
          if (at == 0) at = 8;
          blocks.insert(at, {$urandom, 24'h0, 8'hFD, 2'b01});
        end else begin
          blocks.insert(at, {$urandom, 24'h0, 8'h2D, 2'b01});
        end
      end
      8: begin
        for (int i = blocks.size() - 2; i >= 2; i--) if ((lane + i) % 8 == 0) gap_block = i;
        gap = $urandom_range(5, 12);
      end
      9: begin
        blocks = '{start_block(), data_block({$urandom, $urandom}), term_block(5, {$urandom, $urandom}),
                   start_block(), term_block(2, {$urandom, $urandom}), IDLE_BLOCK, {66{1'b1}}, data_block(64'h0)};
        lane = 0;
      end
      default: ;
    endcase
    stim[p].fill_word();
    stim[p].next_gap = $urandom_range(0, 40);
    stim[p].to_lane(lane);
    foreach (blocks[i]) begin
      if (i == gap_block) stim[p].next_gap = gap;
      stim[p].push_block(blocks[i]);
    end
  endfunction

  task automatic actions_errors(int p);
    rule(p, 0, 1, 3, 0);
    rule(p, 1, 1, 1, 'h99);
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) sched(p, 1 + 16*s + k, entry(1, s, $urandom_range(0, (s == 0) ? 90 : 100), 3, k == 3));
      slot_list(p, s, 1 + 16*s, 0);
    end
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 40; k++) begin
      broken_frame(p, k % 8);
      stim[p].fill_word();
      stim[p].next_gap = 45;
    end
    port_drain(p);
    read_counters(p, READ_ERRORS & ~READ_SKIPPED, 3);
  endtask

  task automatic actions_long(int p);
    longint offered;
    ring_txn t;
    rule(p, 0, 1, 1, 'hB1);
    rule(p, 1, 1, 4, 0, random_mask());
    sched(p, 1, entry(1, 0, 9000, 1, 0));
    sched(p, 2, entry(1, 1, 1400, 1, 1));
    slot_list(p, 0, 1, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);

    // a rule write while a selected frame is open applies to later frames only
    stim[p].invalid_pct = 100;
    offered = model[p].offered_frames;
    spaced_frame(p, 9600, 10, 0);
    while (model[p].offered_frames == offered) @(posedge core_clk);
    t = request(1, p + 1, 'h10, {16'b0, 8'hB2, 4'b0, 3'd1, 1'b1});
    txn_wait(t);
    if (!model[p].in_frame) fail($sformatf("bench: port %0d long frame closed before the rule write", p));
    port_drain(p);
    stim[p].invalid_pct = 0;
    spaced_frame(p, 1500, 40);
    spaced_frame(p, 9600, 40);
    spaced_frame(p, 1300, 40);
    port_drain(p);
    rule(p, 0, 1, 0, 0, random_mask());
    rule(p, 1, 1, 6, 0);
    config_wait();
    cycles(20);
    spaced_frame(p, 9200, 40);
    spaced_frame(p, 1500, 40);
    port_drain(p);
    read_counters(p, READ_FCS, 3);
  endtask

  // A bad block type past the data bytes of a terminate leaves the frame unchanged. The
  // terminates fall in every lane, and where both slots hit one block, slot 0 has the offset
  // past the data, so that its code would win.
  task automatic actions_type_tail(int p);
    int lengths[$];
    int offsets [2];
    int length;
    ctrl(p, 1, 0);
    rule(p, 0, 1, 1, 'h2E);
    rule(p, 1, 1, 1, 'h3C);
    for (int k = 0; k < 24; k++) begin
      length = 64 + 8 * $urandom_range(0, 5) + (5 * k) % 8;
      lengths.push_back(length);
      case (k % 3)
        0: offsets = '{length, length / 8 * 8 + 7};
        1: offsets = '{length - 9, length};
        default: offsets = '{length / 8 * 8 + 7, length - 1};
      endcase
      for (int s = 0; s < 2; s++) sched(p, 40 + 30*s + k, entry(1, s, offsets[s], 1, k == 23));
    end
    slot_list(p, 0, 40, 0);
    slot_list(p, 1, 70, 0);
    restart_schedule(p);
    foreach (lengths[k]) begin
      stim[p].fill_word();
      stim[p].next_gap = 40;
      stim[p].frame_ending_at(lengths[k], k % 8);
    end
    port_drain(p);
    read_counters(p, READ_FCS, 3);
  endtask

  task automatic run_actions();
    fork
      begin
        actions_truncate(0);
        actions_type_tail(0);
      end
      actions_combine(1, 0, 5);
      actions_single(2);
      actions_combine(3, 5, 5);
      actions_two_cuts(4);
      actions_fcs_gap(5);
      actions_errors(6);
      actions_long(7);
    join
  endtask

  // schedule run with list walks, skips, underruns and rewritten entries

  task automatic schedule_walk(int p);
    rule(p, 0, 1, 1, 'h11);
    rule(p, 1, 1, 1, 'h22);
    sched(p, 10, entry(1, 0, 3, 2, 0));
    sched(p, 11, entry(2, 1, 9, 1, 0));
    sched(p, 12, entry(1, 0, 20, 1, 0));
    sched(p, 13, entry(1, 1, 33, 1, 1));
    slot_list(p, 0, 10, 0);
    for (int i = 0; i < 7; i++) sched(p, (250 + i) % 256, entry(1, i % 2, 40 + i, 1, i == 6));
    slot_list(p, 1, 250, 0);
    park(p, 0, 230, 2);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 30; k++) spaced_frame(p, $urandom_range(64, 100), 40);
    port_drain(p);
    for (int s = 0; s < 2; s++) rd(p + 1, 'h21 + 2*s);
    read_counters(p, 0, 3);
  endtask

  task automatic schedule_length(int p);
    rule(p, 0, 1, 1, 'h1A);
    rule(p, 1, 1, 1, 'h2B);
    sched(p, 254, entry(1, 0, 5, 1, 0));
    sched(p, 255, entry(1, 1, 13, 1, 0));
    sched(p, 0, entry(1, 0, 21, 1, 0));
    sched(p, 1, entry(1, 1, 29, 1, 0));
    sched(p, 2, entry(1, 0, 37, 1, 0));
    slot_list(p, 0, 254, 4);
    sched(p, 100, entry(1, 1, 45, 1, 0));
    sched(p, 101, entry(1, 0, 53, 1, 0));
    sched(p, 102, entry(1, 1, 61, 1, 0));
    sched(p, 120, entry(1, 0, 2, 1, 0));
    sched(p, 121, entry(1, 1, 10, 1, 0));
    slot_list(p, 1, 100, 3);
    park(p, 0, 230, 2);
    ctrl_wait(p, 1, 1);
    cycles(220);

    // twelve frames leave slot 1 inside its list, away from a return to START
    for (int k = 0; k < 12; k++) spaced_frame(p, $urandom_range(64, 100), 40);
    port_drain(p);
    cycles(80);
    slot_list(p, 1, 120, 2);
    config_wait();
    cycles(20);
    for (int k = 0; k < 10; k++) spaced_frame(p, $urandom_range(64, 100), 40);
    port_drain(p);
    for (int s = 0; s < 2; s++) rd(p + 1, 'h21 + 2*s);
    read_counters(p, 0, 3);
  endtask

  // skipped entries need a fetch each, so frames are spaced by 60 cycles per skip in a row
  task automatic schedule_skip(int p);
    rule(p, 0, 1, 1, 'h5E);
    rule(p, 1, 1, 1, 'h6F);
    sched(p, 30, entry(1, 0, 4, 1, 0));
    sched(p, 31, entry(1, 2, 8, 1, 0));
    sched(p, 32, entry(1, 1, 12, 2, 0));
    sched(p, 33, entry(1, 5, 16, 1, 0));
    sched(p, 34, entry(1, 6, 20, 1, 0));
    sched(p, 35, entry(1, 0, 24, 1, 0));
    sched(p, 36, entry(1, 7, 28, 1, 0));
    sched(p, 37, entry(1, 1, 32, 1, 1));
    slot_list(p, 0, 30, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 10; k++) spaced_frame(p, $urandom_range(64, 100), 130);
    port_drain(p);
    cycles(130);

    // a current entry whose rule is disarmed selects nothing
    rule_wait(p, 1, 0, 1, 'h6F);
    cycles(20);
    for (int k = 0; k < 5; k++) spaced_frame(p, $urandom_range(64, 100), 300);
    port_drain(p);
    cycles(300);
    rule_wait(p, 1, 1, 1, 'h6F);
    cycles(300);
    for (int k = 0; k < 5; k++) spaced_frame(p, $urandom_range(64, 100), 130);
    port_drain(p);
    read_counters(p, READ_UNDERRUN | READ_SKIPPED, 3);
  endtask

  task automatic schedule_rewrite(int p);
    logic [63:0] versions [2];
    bit busy;
    int which;
    versions[0] = entry(1, 0, 100, 1, 1);
    versions[1] = entry(1, 1, 8192 + 100, 1, 1);
    rule(p, 0, 1, 1, 'hA0);
    rule(p, 1, 1, 1, 'hB0);
    sched(p, 40, versions[0]);
    slot_list(p, 0, 40, 1);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);

    // the entry is fetched at every frame while it is rewritten
    for (int k = 0; k < 12; k++) stim[p].frame(8400);
    which = 1;
    busy = 1;
    while (busy) begin
      sched(p, 40, versions[which]);
      config_wait();
      cycles($urandom_range(0, 40));
      which = 1 - which;
      busy = stim[p].words.size() > 20;
    end
    port_drain(p);
    $display("schedule: port %0d, %0d of %0d frames selected by an entry fetched while it was rewritten", p,
             model[p].undecided_frames, model[p].offered_frames);
    read_counters(p, 0, 3);
  endtask

  task automatic schedule_underrun(int p);
    longint offered;
    logic [31:0] underruns;
    logic [31:0] injected;
    rule(p, 0, 1, 5, 0);
    sched(p, 60, entry(1, 0, 0, 1, 1));
    slot_list(p, 0, 60, 1);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    model[p].unchecked[CNT_UNDERRUN] = 1;
    model[p].unchecked[CNT_INJ] = 1;
    offered = model[p].offered_frames;
    back_to_back(p, 300);
    port_drain(p);
    read_wait(p + 1, counter_addr(CNT_UNDERRUN), underruns, 0);
    read_wait(p + 1, counter_addr(CNT_INJ), injected, 0);
    if (underruns == 0 || underruns + injected != model[p].offered_frames - offered) begin
      fail($sformatf("schedule: port %0d counted %0d underruns and %0d injections for %0d offered frames", p, underruns, injected,
                     model[p].offered_frames - offered));
    end
  endtask

  task automatic schedule_starved(int p);
    logic [31:0] skipped;
    rule(p, 0, 1, 1, 'h3E);
    sched(p, 70, entry(1, 2, 0, 1, 1));
    slot_list(p, 0, 70, 1);
    sched(p, 72, entry(1, 0, 15, 1000, 1));
    slot_list(p, 1, 72, 1);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 12; k++) spaced_frame(p, $urandom_range(64, 100), 20);
    port_drain(p);
    read_counters(p, READ_UNDERRUN, 1);
    read_wait(p + 1, counter_addr(CNT_SKIPPED), skipped, 0);
    if (skipped < 2) fail($sformatf("schedule: port %0d counted %0d skipped entries on a list of one unarmed entry", p, skipped));
  endtask

  // Both slots skip the entry of the absent rule 2 without pause, so the port's memory is
  // fetched every few cycles while the ring reads another entry, and some reads meet a fetch.
  task automatic schedule_collide(int p);
    ring_txn last;
    ctrl(p, 1, 0);
    slot_list(p, 1, 70, 1);
    restart_schedule(p);
    for (int k = 0; k < 48; k++) last = request(0, 0, 'h1000 + 512*p + 2*72 + k % 2, '0);
    txn_wait(last);
  endtask

  task automatic schedule_held(int p);
    rule(p, 0, 1, 1, 'h61);
    rule(p, 1, 1, 1, 'h62);
    sched(p, 80, entry(1, 0, 10, 1, 0));
    sched(p, 81, entry(1, 0, 20, 1, 1));
    slot_list(p, 0, 80, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    rd(p + 1, 'h21);
    sched(p, 81, entry(1, 1, 30, 1, 1));
    config_wait();
    cycles(20);
    for (int k = 0; k < 6; k++) spaced_frame(p, $urandom_range(64, 100), 40);
    port_drain(p);
    read_counters(p, 0, 3);
  endtask

  // Slot 1 selects frame 4097 of a run of runts, one offered in every word, and then none
  // for the next 4097. Slot 0 waits on an entry that never needs a fetch, so nothing underruns.
  task automatic schedule_interval(int p);
    ctrl(p, 1, 0);
    rule(p, 0, 1, 6, 0);
    rule(p, 1, 1, 6, 0);
    sched(p, 90, entry(65535, 0, 0, 1, 1));
    sched(p, 91, entry(4097, 1, 0, 2, 1));
    slot_list(p, 0, 90, 1);
    slot_list(p, 1, 91, 1);
    restart_schedule(p);
    stim[p].fill_word();
    stim[p].to_lane(7);
    stim[p].push_block(start_block());
    for (int k = 0; k < 4160; k++) begin
      stim[p].data_blocks(6);
      stim[p].push_block(term_block($urandom_range(7), {$urandom, $urandom}));
      stim[p].push_block(start_block());
    end
    stim[p].data_blocks(6);
    stim[p].push_block(term_block(0, '0));
    port_drain(p);
    read_counters(p, READ_UNDERRUN | READ_RUNT, 3);
  endtask

  // intervals and repeats above 1, zero read as 1, and one flip rule selected by two slots
  task automatic schedule_slots(int p);
    rule(p, 0, 1, 1, 'h71);
    rule(p, 1, 1, 0, 0, random_mask());
    sched(p, 1, entry(3, 0, 5, 2, 0));
    sched(p, 2, entry(2, 1, 0, 3, 1));
    slot_list(p, 0, 1, 0);
    sched(p, 8, entry(5, 1, 0, 4, 0));
    sched(p, 9, entry(0, 0, 27, 0, 1));
    slot_list(p, 1, 8, 0);
    park(p, 0);
    ctrl_wait(p, 1, 1);
    cycles(220);
    for (int k = 0; k < 24; k++) spaced_frame(p, $urandom_range(64, 100), 30);
    port_drain(p);
    cycles(80);

    // schedule disabled, so the slots clear and restart from START
    ctrl_wait(p, 1, 0);
    rd(p + 1, 'h21);
    for (int k = 0; k < 4; k++) spaced_frame(p, $urandom_range(64, 100), 30);
    port_drain(p);
    ctrl_wait(p, 1, 1);
    cycles(150);
    for (int k = 0; k < 14; k++) spaced_frame(p, $urandom_range(64, 100), 30);
    port_drain(p);
    cycles(80);

    // no rule armed, so the slots are inactive
    for (int r = 0; r < RULES; r++) wr(p + 1, 'h10 + 2*r, 32'h0);
    config_wait();
    rd(p + 1, 'h23);
    for (int k = 0; k < 4; k++) spaced_frame(p, $urandom_range(64, 100), 30);
    port_drain(p);
    read_counters(p, READ_UNDERRUN, 3);
  endtask

  // The schedule is enabled while a frame is offered in every word, so the first entry of each
  // slot arrives in a cycle with an offer. Runts give that rate, each made of six data blocks
  // and a terminate after a start in lane 7. Both rules do nothing, since the device underruns
  // for a fetch time that the scoreboard does not model, and the counts are checked against
  // the 100 cycles that the interface allows after SCHED_EN is set.
  task automatic schedule_offers(int p);
    ring_txn t;
    longint offered_first;
    longint offered_settled;
    longint offered_last;
    longint settle;
    logic [31:0] start_count [3];
    logic [31:0] end_count [3];
    int addr [3];
    addr[0] = counter_addr(CNT_UNDERRUN);
    addr[1] = counter_addr(CNT_INJ);
    addr[2] = counter_addr(CNT_INJ + 1);
    ctrl(p, 1, 0);
    rule(p, 0, 1, 5, 0);
    rule(p, 1, 1, 6, 0);
    for (int s = 0; s < 2; s++) begin
      sched(p, 140 + s, entry(1, s, 0, 65535, 1));
      slot_list(p, s, 140 + s, 1);
    end
    config_wait();
    model[p].unchecked[CNT_UNDERRUN] = 1;
    model[p].unchecked[CNT_INJ] = 1;
    model[p].unchecked[CNT_INJ + 1] = 1;
    for (int i = 0; i < 3; i++) read_wait(p + 1, addr[i], start_count[i], 0);

    // runts back to back, with the schedule enabled once they flow
    stim[p].fill_word();
    stim[p].to_lane(7);
    stim[p].push_block(start_block());
    offered_first = model[p].offered_frames;
    offered_settled = -1;
    settle = NEVER;
    t = null;
    while (cycle < settle + 300) begin
      if (stim[p].words.size() < 4) begin
        stim[p].data_blocks(6);
        stim[p].push_block(term_block($urandom_range(7), {$urandom, $urandom}));
        stim[p].push_block(start_block());
      end
      if (t == null && model[p].offered_frames > offered_first + 20) begin
        offered_first = model[p].offered_frames;
        t = request(1, p + 1, 'h0000, 32'h3);
      end
      if (t != null && t.done && settle == NEVER) settle = t.answered + 100;
      if (cycle >= settle && offered_settled < 0) offered_settled = model[p].offered_frames;
      @(posedge core_clk);
    end
    offered_last = model[p].offered_frames;
    stim[p].data_blocks(6);
    stim[p].push_block(term_block(0, '0));
    port_drain(p);

    for (int i = 0; i < 3; i++) read_wait(p + 1, addr[i], end_count[i], 0);
    $display("schedule: port %0d, %0d underruns and %0d and %0d selections for %0d frames offered, %0d of them after the first 100 cycles", p,
             end_count[0] - start_count[0], end_count[1] - start_count[1], end_count[2] - start_count[2], offered_last - offered_first,
             offered_last - offered_settled);
    if (end_count[0] - start_count[0] > 2 * (offered_settled - offered_first)) begin
      fail($sformatf("schedule: port %0d counted %0d underruns, %0d frames were offered in the 100 cycles after SCHED_EN was set",
                     p, end_count[0] - start_count[0], offered_settled - offered_first));
    end
    for (int r = 0; r < 2; r++) begin
      if (end_count[1 + r] - start_count[1 + r] < offered_last - offered_settled) begin
        fail($sformatf("schedule: port %0d selected %0d frames for rule %0d, %0d were offered later than 100 cycles after SCHED_EN was set",
                       p, end_count[1 + r] - start_count[1 + r], r, offered_last - offered_settled));
      end
    end
  endtask

  task automatic run_schedule();
    fork
      schedule_walk(0);
      schedule_length(1);
      schedule_skip(2);
      schedule_rewrite(3);
      schedule_underrun(4);
      begin
        schedule_starved(5);
        schedule_collide(5);
      end
      begin
        schedule_held(6);
        schedule_interval(6);
      end
      schedule_slots(7);
    join
    fork
      schedule_offers(0);
      schedule_offers(1);
      schedule_offers(2);
      schedule_offers(3);
      schedule_offers(4);
      schedule_offers(5);
      schedule_offers(6);
      schedule_offers(7);
    join
  endtask

  // ring run with every register, unmapped space, broken packets and counter captures

  int unmapped_tile[$] = '{'h0002, 'h000F, 'h0018, 'h001F, 'h0028, 'h003F, 'h004C, 'h0100, 'h1000, 'hFFFF};

  function automatic void tile_registers(int p);
    int n;
    n = p + 1;
    rd(n, 'h0000);
    rd(n, 'h0001);
    wr(n, 'h0001, 32'hFFFF_FFFF);
    rd(n, 'h0001);
    for (int r = 0; r < RULES; r++) begin
      wr(n, 'h10 + 2*r, 32'hFFFF_FFFF);
      rd(n, 'h10 + 2*r);
      wr(n, 'h10 + 2*r, 32'h0000_A50A | r);
      rd(n, 'h10 + 2*r);
      wr(n, 'h11 + 2*r, 32'h8421_0000 | (r << 4) | p);
      rd(n, 'h11 + 2*r);
    end
    for (int s = 0; s < RULES; s++) begin
      wr(n, 'h20 + 2*s, {16'b0, 8'(3*s + 1), 8'(50*s + 7)});
      rd(n, 'h20 + 2*s);
      wr(n, 'h21 + 2*s, 32'h0000_07FF);
      rd(n, 'h21 + 2*s);
    end
    for (int r = 0; r < RULES; r++) wr(n, 'h10 + 2*r, 32'h0);
    wr(n, 'h0000, 32'h3);
    rd(n, 'h0000);
    wr(n, 'h0000, 32'h1);
    for (int i = 0; i < COUNTERS; i++) begin
      wr(n, counter_addr(i), 32'h0101_0101 * (i + 1) + p);
      rd(n, counter_addr(i));
    end
    wr(n, 'h41, 32'h0000_BEEF);
    rd(n, 'h41);
    rd(n, 'h40);
    rd(n, 'h41);
    foreach (unmapped_tile[i]) begin
      wr(n, unmapped_tile[i], 32'hFFFF_FFFF);
      rd(n, unmapped_tile[i]);
    end
  endfunction

  function automatic void raw_bytes(byte unsigned values[$], bit first_sop);
    ring_txn t;
    t = new(0, 0, 0, 0, 0);
    t.bytes = values;
    t.sops.delete();
    foreach (values[i]) t.sops.push_back(first_sop && i == 0);
    t.respond = 0;
    tx_queue.push_back(t);
  endfunction

  // The release falls just after a core edge and before the next ring edge, so that the
  // first request reaches the head as early as the two reset synchronizers allow.
  task automatic ring_reset_alone();
    ring_txn second;
    realtime ring_edge;
    ring_rst_n = 0;
    drop_ring_traffic();
    rd(0, 'h0000);
    second = request(0, 1, 'h0000, '0);
    repeat (4) @(posedge ring_clk);
    ring_edge = $realtime;
    while ($realtime < ring_edge + 1.3) @(posedge core_clk);
    #0.05;
    ring_rst_n = 1;
    ring_release_cycle = cycle;
    txn_wait(second);
    if (!second.done) begin
      tx_current = null;
      tx_queue.delete();
      outstanding.delete();
    end
    ring_wait();
  endtask

  task automatic run_ring();
    int addr;
    int head_unmapped[$];
    int ports[$];
    head_unmapped = '{'h0002, 'h0FFF, 'h2000, 'h8001, 'hFFFF};

    // head
    rd(0, 'h0000);
    wr(0, 'h0000, 32'hFFFF_FFFF);
    rd(0, 'h0000);
    wr(0, 'h0001, 32'hA5C3_5A3C);
    rd(0, 'h0001);
    wr(0, 'h0001, 32'h0F0F_F0F0);
    rd(0, 'h0001);
    foreach (head_unmapped[i]) begin
      wr(0, head_unmapped[i], 32'hDEAD_BEEF);
      rd(0, head_unmapped[i]);
    end

    // schedule memories with all bits set, then fewer, then a staged low half
    ports = '{0, 3, 7};
    foreach (ports[k]) begin
      addr = 'h1000 + 512*ports[k] + 2*(200 + k);
      sched(ports[k], 200 + k, '1);
      rd(0, addr);
      rd(0, addr + 1);
      sched(ports[k], 200 + k, {32'h0000_0001, 32'h8000_0000});
      rd(0, addr);
      rd(0, addr + 1);
      wr(0, addr, 32'h1234_5678);
      rd(0, addr);
      wr(0, addr + 1, 32'h0000_0002);
      rd(0, addr);
      rd(0, addr + 1);
    end

    // one index in every memory, read so that each read takes another memory than the one before
    for (int p = 0; p < PORTS; p++) sched(p, 210, {32'hC0DE_0000 | 32'(p << 8) | 32'(p), 32'h5A00_0000 | 32'(p << 16) | 32'(~p & 7)});
    for (int p = 0; p < PORTS; p++) begin
      rd(0, 'h1000 + 512*p + 2*210 + 1);
      rd(0, 'h1000 + 512*((p + 5) % PORTS) + 2*210);
    end

    // a read of one memory right behind a write of the next
    for (int p = 0; p < PORTS; p++) begin
      sched((p + 1) % PORTS, 211, {32'(p + 1), 32'hFFFF_0000 >> p});
      rd(0, 'h1000 + 512*p + 2*210 + p % 2);
    end

    // op bits, absent nodes, broken packets
    void'(request(0, 0, 'h0000, '0, 8'hA4));
    void'(request(1, 0, 'h0001, 32'h55AA_55AA, 8'h5A));
    rd(0, 'h0001);
    rd(9, 'h0000);
    wr(9, 'h0010, 32'h1234_5678);
    void'(request(0, 'h45, 'h0000, 32'hCAFE_F00D));
    raw_bytes('{8'h00, 8'h00, 8'h00}, 1);
    rd(0, 'h0000);
    raw_bytes('{8'h01, 8'h00, 8'h00, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44}, 0);
    rd(0, 'h0001);

    // every register of tile 0 and a sample of the others
    tile_registers(0);
    for (int p = 1; p < PORTS; p++) begin
      wr(p + 1, 'h11 + 2*(p % RULES), 32'h1111_1111 * p);
      rd(p + 1, 'h11 + 2*(p % RULES));
      rd(p + 1, 'h0001);
      wr(p + 1, counter_addr(CNT_RUNT), p);
      rd(p + 1, counter_addr(CNT_RUNT));
    end
    ring_wait();

    // counters across the wrap, read during traffic
    wr(4, 'h40, 32'hFFFF_FF40);
    wr(4, 'h41, 32'h0000_7FFE);
    wr(5, counter_addr(CNT_BLOCK_ERR), 32'hFFFF_FFF0);
    wr(5, counter_addr(CNT_RUNT), 32'hFFFF_FFFF);
    wr(5, counter_addr(CNT_FRAMES), 32'hFFFF_FFFE);
    ring_wait();
    back_to_back(3, 1000);
    for (int k = 0; k < 40; k++) broken_frame(4, 9 - k % 2);
    for (int k = 0; k < 12; k++) begin
      rd(4, 'h40);
      rd(4, 'h41);
      rd(5, counter_addr(CNT_BLOCK_ERR));
      rd(5, counter_addr(CNT_RUNT));
    end
    drain();
    ring_wait();

    // a write leaves the capture alone
    rd(4, counter_addr(CNT_FCS_ERR));
    wr(4, 'h41, 32'h0000_1234);
    rd(4, 'h41);
    rd(4, 'h40);
    rd(4, 'h41);
    rd(5, 'h40);
    rd(5, 'h41);
    read_counters(4, READ_ERRORS, 0);
    ring_wait();

    // ring resets alone at three phases of the two clocks
    for (int k = 0; k < 3; k++) begin
      ring_reset_alone();
      cycles(37 * k);
    end
  endtask

  // enable run with one port disabled in mid-frame and one between frames

  task automatic enable_mid_frame(int p);
    ring_txn t;
    longint limit;
    int n;
    n = p + 1;
    for (int k = 0; k < 4; k++) spaced_frame(p, $urandom_range(64, 200), 10);
    stim[p].fill_word();
    stim[p].push_block(start_block());
    stim[p].data_blocks(7);
    while (!model[p].in_frame || stim[p].words.size() != 0) @(posedge core_clk);

    // the disable waits for the terminate of the open frame
    t = request(1, n, 'h0000, 32'h2);
    while (!t.done) begin
      if (stim[p].words.size() < 3) begin
        stim[p].next_gap = 3;
        stim[p].data_blocks(8);
      end
      @(posedge core_clk);
    end
    if (!model[p].draining) fail($sformatf("bench: port %0d frame closed before the disable", p));
    t = request(0, n, 'h0001, '0);
    while (!t.done) begin
      if (stim[p].words.size() < 3) begin
        stim[p].next_gap = 3;
        stim[p].data_blocks(8);
      end
      @(posedge core_clk);
    end
    stim[p].data_blocks(2);
    stim[p].push_block(term_block(3, {$urandom, $urandom}));
    stim[p].push_block(IDLE_BLOCK);
    stim[p].push_block(start_block());
    stim[p].data_blocks(3);
    stim[p].frame(90);
    stim[p].frame(70);
    stim[p].fill_word();
    limit = cycle + 300;
    while (gen_ready[p] && cycle < limit) @(posedge core_clk);
    if (gen_ready[p]) fail($sformatf("enable: port %0d gen_ready still high after the frame closed", p));
    flush_port(p);
    cycles(60);

    // registers of a disabled port
    rd(n, 'h0001);
    rd(n, 'h0000);
    wr(n, 'h13, 32'h1357_9BDF);
    rd(n, 'h13);
    wr(n, counter_addr(CNT_RUNT), 32'h42);
    rd(n, counter_addr(CNT_RUNT));
    config_wait();

    // enable with data blocks waiting: idles until the next start
    stim[p].data_blocks(8 * 4);
    t = request(1, n, 'h0000, 32'h3);
    t.at_send = 1;
    txn_wait(t);
    for (int k = 0; k < 30; k++) begin
      stim[p].next_gap = $urandom_range(0, 4);
      stim[p].data_blocks(8);
    end
    cycles(150);
    for (int k = 0; k < 8; k++) spaced_frame(p, $urandom_range(64, 200), 10);
    port_drain(p);
    read_counters(p, READ_BLOCK | READ_RUNT, 1);
  endtask

  task automatic enable_between_frames(int p);
    int n;
    n = p + 1;
    for (int k = 0; k < 8; k++) spaced_frame(p, $urandom_range(64, 200), 10);
    port_drain(p);
    ctrl_wait(p, 0, 1);
    cycles(60);
    rd(n, 'h0001);
    wr(n, 'h15, 32'h2468_ACE0);
    rd(n, 'h15);
    rd(n, 'h21);
    config_wait();
    ctrl_wait(p, 1, 1);
    cycles(150);
    rd(n, 'h0001);
    for (int k = 0; k < 8; k++) spaced_frame(p, $urandom_range(64, 200), 10);
    port_drain(p);
    read_counters(p, 0, 1);
  endtask

  // Idle words 12 cycles apart, so that in some phase of the disable the last
  // word accepted is alone in the input register when gen_ready falls, and the
  // root gate must still wait for it. The request leaves on a ring edge, and
  // the words move by a cycle a round against it.
  task automatic disable_lone_word(int p);
    ring_txn t;
    port_drain(p);
    for (int k = 0; k < 24; k++) begin
      @(posedge ring_clk);
      t = request(1, p + 1, 'h0000, 32'h2);
      for (int w = 0; w < 30; w++) begin
        stim[p].next_gap = (w == 0) ? 11 + k % 12 : 11;
        stim[p].idles(8);
      end
      txn_wait(t);
      cycles(40);
      flush_port(p);
      ctrl_wait(p, 1, 1);
      cycles(20);
    end
    port_drain(p);
  endtask

  int ctrl_ports[$] = '{0, 2, 5, 7};

  task automatic run_enable();
    mixed_rules(0, 12, 1);
    mixed_rules(2, 20, 1);
    mixed_rules(5, 31, 1);
    mixed_rules(7, 9, 2);
    foreach (ctrl_ports[i]) ctrl(ctrl_ports[i], 1, 1);
    ring_wait();
    cycles(220);
    for (int p = 0; p < PORTS; p++) stim[p].invalid_pct = 20;
    feeding = 1;
    fork
      feeder(8'b1101_1011, 64, 300);
    join_none
    fork
      enable_mid_frame(2);
      enable_between_frames(5);
    join
    disable_lone_word(5);
    feeding = 0;
    drain();
    read_counters(0, 0, 1);
    read_counters(7, 0, 3);
  endtask

  // resets run, each domain reset alone in mid-traffic and in mid-packet

  task automatic start_partial_request();
    ring_txn t;
    ring_wait();
    t = request(0, 0, 'h0ABC, '0);
    while (tx_current != t || tx_position < 3) @(posedge ring_clk);
    @(negedge ring_clk);
    #1.3;
  endtask

  function automatic void drop_ring_traffic();
    tx_current = null;
    tx_queue.delete();
    outstanding.delete();
    if (rx_count != 0) fail("bench: response in progress at a reset");
    rx_count = 0;
  endfunction

  task automatic run_resets();
    ring_txn first;
    bit open_frames;
    foreach (ctrl_ports[i]) begin
      mixed_rules(ctrl_ports[i], 3 + 7*i, 1 + i % 2);
      ctrl(ctrl_ports[i], 1, 1);
    end
    wr(0, 'h0001, 32'h1234_5678);
    ring_wait();
    cycles(220);
    for (int p = 0; p < PORTS; p++) stim[p].invalid_pct = 22;
    feeding = 1;
    fork
      feeder('1, 64, 400);
    join_none
    cycles(200);

    // ring reset alone
    start_partial_request();
    ring_rst_n = 0;
    drop_ring_traffic();
    first = request(0, 0, 'h0000, '0);
    repeat (4) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1;
    ring_release_cycle = cycle;
    txn_wait(first);
    rd(0, 'h0001);
    rd(1, counter_addr(CNT_INJ));
    ring_wait();
    cycles(200);

    // core reset alone
    start_partial_request();
    open_frames = 0;
    for (int p = 0; p < PORTS; p++) open_frames |= model[p].in_frame;
    if (!open_frames) fail("bench: no frame open at the core reset");
    core_rst_n = 0;
    drop_ring_traffic();
    head_scratch = '0;
    for (int p = 0; p < PORTS; p++) begin
      model[p].reset(cycle);
      accept_cycles[p].delete();
      last_out_valid[p] = 0;
    end
    first = request(0, 1, 'h0000, '0);
    cycles(25);
    #0.41;
    core_rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    txn_wait(first);

    // high half before any capture, then the other registers
    for (int p = 0; p < PORTS; p++) rd(p + 1, 'h41);
    rd(0, 'h0001);
    rd(3, 'h10);
    rd(0, 'h1000 + 512*7 + 3);
    cycles(200);
    feeding = 0;
    drain();

    // injection again after the reset
    foreach (ctrl_ports[i]) begin
      for (int s = 0; s < 1 + i % 2; s++) begin
        rule(ctrl_ports[i], s, 1, (ctrl_ports[i] + s) % 5, 8'($urandom_range(1, 255)), mask_for((ctrl_ports[i] + s) % 5));
        slot_list(ctrl_ports[i], s, 1 + s, 1);
      end
      ctrl(ctrl_ports[i], 1, 1);
    end
    ring_wait();
    cycles(220);
    feeding = 1;
    fork
      feeder('1, 64, 400);
    join_none
    cycles(300);
    feeding = 0;
    drain();
    foreach (ctrl_ports[i]) read_counters(ctrl_ports[i], READ_BLOCK, 1);
  endtask

  // input that breaks the rules, with rules armed on every port

  // The eighth start of the word opens a frame that closes as usual, and the seven before it
  // are abandoned. The counter must take all eight, one more than a three-bit count holds.
  task automatic input_starts(int p);
    logic [31:0] start_count;
    logic [31:0] end_count;
    read_wait(p + 1, counter_addr(CNT_FRAMES), start_count);
    stim[p].fill_word();
    stim[p].next_gap = 20;
    for (int b = 0; b < 7; b++) stim[p].push_block(start_block());
    stim[p].frame($urandom_range(64, 120));
    port_drain(p);
    read_wait(p + 1, counter_addr(CNT_FRAMES), end_count);
    if (end_count - start_count != 8) begin
      fail($sformatf("input: port %0d CNT_FRAMES rose by %0d over a word of eight start blocks, expected 8", p, end_count - start_count));
    end
  endtask

  task automatic input_port(int p);
    for (int k = 0; k < 40; k++) broken_frame(p, (k + p) % 10);
    port_drain(p);
    input_starts(p);
  endtask

  task automatic run_input();
    int acts [PORTS][2];
    acts = '{'{3, 1}, '{0, 2}, '{4, 2}, '{1, 0}, '{2, 3}, '{0, 4}, '{1, 2}, '{3, 0}};
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        rule(p, s, 1, acts[p][s], 8'($urandom_range(1, 255)), mask_for(acts[p][s]));
        sched(p, 1 + s, entry(1, s, $urandom_range(0, 70), 1000, 1));
        slot_list(p, s, 1 + s, 1);
      end
      park(p, 0);
      ctrl(p, 1, 1);
    end
    ring_wait();
    cycles(220);
    fork
      input_port(0);
      input_port(1);
      input_port(2);
      input_port(3);
      input_port(4);
      input_port(5);
      input_port(6);
      input_port(7);
    join
    for (int p = 0; p < PORTS; p++) read_counters(p, (p % 2 == 0) ? READ_ERRORS : READ_RUNT | READ_GAP, 0);
  endtask

  // directed cases of the reference model, replayed on the device and on the scoreboard

  localparam int CASE_WORDS = 4096;
  localparam int CASE_CONFIG = 1024;

  logic [543:0] case_in [CASE_WORDS];
  logic [527:0] case_out [CASE_WORDS];
  logic [63:0] case_cfg [CASE_CONFIG];
  localparam int CASE_COUNTERS = 11;

  logic [63:0] case_cnt [CASE_COUNTERS];

  function automatic int case_lines_in();
    for (int i = 0; i < CASE_WORDS; i++) if (case_in[i][543]) return i;
    return CASE_WORDS;
  endfunction

  function automatic int case_lines_out();
    for (int i = 0; i < CASE_WORDS; i++) if (case_out[i] == '1) return i;
    return CASE_WORDS;
  endfunction

  function automatic int case_lines_cfg();
    for (int i = 0; i < CASE_CONFIG; i++) if (case_cfg[i][63:56] == 8'hFF) return i;
    return CASE_CONFIG;
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic core_reset();
    core_rst_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      model[p].reset(cycle);
      accept_cycles[p].delete();
      last_out_valid[p] = 0;
    end
    head_scratch = '0;
    cycles(25);
    #0.41;
    core_rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    cycles(ready_settle + 5);
  endtask

  word_t case_words [PORTS][$];
  int case_gaps [PORTS][$];
  word_t case_expected [PORTS][$];
  logic [63:0] case_counts [PORTS][$];

  // load one case onto port p and queue its configuration and traffic
  task automatic case_load(int p, string name, output int out_words);
    string base;
    int words;
    int configs;
    int gap;
    base = {"tests/cases/", name};
    foreach (case_in[i]) case_in[i] = {1'b1, 543'b0};
    foreach (case_out[i]) case_out[i] = '1;
    foreach (case_cfg[i]) case_cfg[i] = {8'hFF, 56'b0};
    foreach (case_cnt[i]) case_cnt[i] = '0;
    if (!file_exists({base, "_in.mem"}) || !file_exists({base, "_out.mem"}) || !file_exists({base, "_cnt.mem"})) begin
      fail($sformatf("cases: files of case %s missing", name));
      out_words = 0;
      return;
    end
    $readmemh({base, "_in.mem"}, case_in);
    $readmemh({base, "_out.mem"}, case_out);
    if (file_exists({base, "_cfg.mem"})) $readmemh({base, "_cfg.mem"}, case_cfg);
    $readmemh({base, "_cnt.mem"}, case_cnt);
    words = case_lines_in();
    configs = case_lines_cfg();
    out_words = case_lines_out();
    for (int i = 0; i < configs; i++) begin
      if (case_cfg[i][63:56] == 8'd1) wr(p + 1, case_cfg[i][47:32], case_cfg[i][31:0]);
      else if (case_cfg[i][63:56] == 8'd2) wr(0, 'h1000 + 512*p + case_cfg[i][47:32], case_cfg[i][31:0]);
      else fail($sformatf("cases: %s configuration line %0d has target %0d", name, i, case_cfg[i][63:56]));
    end
    case_words[p].delete();
    case_gaps[p].delete();
    gap = 0;
    for (int i = 0; i < words; i++) begin
      if (case_in[i][528]) begin
        case_words[p].push_back(case_in[i][527:0]);
        case_gaps[p].push_back(gap);
        gap = 0;
      end else begin
        gap++;
      end
    end
    for (int i = 0; i < out_words; i++) case_expected[p].push_back(case_out[i]);
    for (int i = 0; i < CASE_COUNTERS; i++) case_counts[p].push_back(case_cnt[i]);
  endtask

  function automatic void case_compare(int p, string name);
    if (case_dut[p].size() != case_expected[p].size()) begin
      fail($sformatf("cases: %s on port %0d: device sent %0d words, case expects %0d", name, p, case_dut[p].size(), case_expected[p].size()));
    end
    if (case_model[p].size() != case_expected[p].size()) begin
      fail($sformatf("cases: %s: scoreboard predicts %0d words, case expects %0d", name, case_model[p].size(), case_expected[p].size()));
    end
    foreach (case_expected[p][i]) begin
      if (i < case_dut[p].size() && case_dut[p][i] != case_expected[p][i]) begin
        fail($sformatf("cases: %s on port %0d word %0d, device against case:%s", name, p, i, word_diff(case_expected[p][i], case_dut[p][i])));
      end
      if (i < case_model[p].size() && case_model[p][i] != case_expected[p][i]) begin
        fail($sformatf("cases: %s word %0d, scoreboard against case:%s", name, i, word_diff(case_expected[p][i], case_model[p][i])));
      end
    end
    for (int i = 0; i < CASE_COUNTERS; i++) begin
      if (((i < COUNTERS) ? 64'(model[p].count[i]) : 64'h0) != case_counts[p][i]) begin
        fail($sformatf("cases: %s counter 0x%02h, scoreboard 0x%0h, case 0x%0h", name, counter_addr(i),
                       (i < COUNTERS) ? 64'(model[p].count[i]) : 64'h0, case_counts[p][i]));
      end
    end
  endfunction

  // counters of the device against the case, all read in one go
  task automatic case_counters(string names[$], int first);
    ring_txn reads [PORTS][CASE_COUNTERS];
    for (int p = 0; p < PORTS && first + p < names.size(); p++) begin
      for (int i = 0; i < CASE_COUNTERS; i++) reads[p][i] = request(0, p + 1, counter_addr(i), '0);
    end
    ring_wait();
    for (int p = 0; p < PORTS && first + p < names.size(); p++) begin
      for (int i = 0; i < CASE_COUNTERS; i++) begin
        if (reads[p][i].got != case_counts[p][i][31:0]) begin
          fail($sformatf("cases: %s on port %0d counter 0x%02h, device 0x%08h, case 0x%0h", names[first + p], p, counter_addr(i),
                         reads[p][i].got, case_counts[p][i]));
        end
      end
    end
  endtask

  task automatic run_cases();
    int fd;
    string line;
    string name;
    string names[$];
    int out_words;
    int batch;
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("cases: tests/cases/index.txt not found");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      name = "";
      void'($sscanf(line, "%s", name));
      if (name.len() != 0 && name.substr(0, 0) != "#") names.push_back(name);
    end
    $fclose(fd);
    if (names.size() == 0) fail("cases: index lists no case");
    batch = 0;
    while (batch < names.size()) begin
      if (batch != 0) core_reset();
      for (int p = 0; p < PORTS; p++) begin
        case_dut[p].delete();
        case_model[p].delete();
        case_expected[p].delete();
        case_counts[p].delete();
        case_words[p].delete();
        case_gaps[p].delete();
        if (batch + p < names.size()) case_load(p, names[batch + p], out_words);
      end
      ring_wait();
      cycles(220);
      case_recording = 1;
      for (int p = 0; p < PORTS; p++) begin
        foreach (case_words[p][i]) begin
          stim[p].words.push_back(case_words[p][i]);
          stim[p].gaps.push_back(case_gaps[p][i]);
        end
      end
      drain();
      cycles(20);
      case_recording = 0;
      for (int p = 0; p < PORTS && batch + p < names.size(); p++) case_compare(p, names[batch + p]);
      case_counters(names, batch);
      $display("cases %0d to %0d of %0d replayed", batch, (batch + PORTS < names.size()) ? batch + PORTS - 1 : names.size() - 1, names.size());
      batch += PORTS;
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "positions": run_positions();
      "actions": run_actions();
      "schedule": run_schedule();
      "ring": run_ring();
      "enable": run_enable();
      "resets": run_resets();
      "input": run_input();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("shown=%d", error_limit));
    fork
      begin
        #(200000 * period_ns * 1ns);
        $display("BENCH FAIL watchdog in %s at cycle %0d", test_name, cycle);
        $finish;
      end
    join_none
    power_on_reset();
    run_test();
    finish();
  end

endmodule
