// A core reset alone against a response on its way out of the ring head.
//
// Interface, Requests that meet: a core reset alone drops every response that
// has not started on ring_out, and one already started runs to its end. The
// bench sends a read, then lowers core_rst_n at a time swept across the
// arrival of its response in the ring side's response buffer, with ring_rst_n
// high throughout. From the first ring_clk edge after the pin falls no sop may
// appear on ring_out until a read sent after the reset is answered, and that
// answer must be the new read's. Each sweep runs for a read of the head
// (node 0) and of tile 0 (node 1); the first ring_clk edge falls at
// +ring_phase_ps, so the two runs meet the core clock at other phases.
//
// With +stray the bench checks a ring reset alone instead: a request cut
// short by the reset is dropped, and bytes that follow no sop are dropped.
// It sends five bytes of a read of node 0, resets the ring side once the head
// has taken them, then sends seven bytes without a sop and a whole read, and
// requires exactly one response, the read's.
module fei_ring_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam logic [31:0] ID = 32'h4645_4931;
  // positions of the pin's fall, each STEP_NS later than the one before, from
  // EARLY_NS before the response's sop was seen in the calibration read
  localparam int STEPS = 26;
  localparam real STEP_NS = 2.1;
  localparam real EARLY_NS = 47.0;
  localparam int RESET_CYCLES = 30;

  // clocks and resets

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 1.0;
  real ring_half_ns = 5.015;
  int ring_phase_ps = 3700;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    #(ring_phase_ps * 1ps);
    forever #(ring_half_ns) ring_clk = !ring_clk;
  end

  // device under test, with the ports idle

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

  initial begin
    for (int k = 0; k < PORTS; k++) gen_data[k] = '0;
  end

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

  // verdict

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) $display("%0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    #200us;
    fail("watchdog: the sweep did not finish");
    $display("BENCH FAIL (%0d mismatches)", error_count);
    $finish;
  end

  // host side of ring_in: the bytes of one request, presented from a negative
  // edge and taken at a positive edge with ring_in_ready high

  logic [7:0] tx_bytes [8];
  int tx_length = 8;
  bit tx_sop = 1;
  int tx_count = 0;
  bit tx_busy = 0;
  realtime tx_done_at = 0;

  initial begin
    for (int i = 0; i < 8; i++) tx_bytes[i] = '0;
  end

  always @(negedge ring_clk) begin
    ring_in_valid = tx_busy;
    ring_in_data = tx_busy ? tx_bytes[tx_count] : 8'h00;
    ring_in_sop = tx_busy && tx_sop && tx_count == 0;
  end

  always @(posedge ring_clk) begin
    if (tx_busy && ring_in_valid && ring_in_ready) begin
      tx_count++;
      if (tx_count == tx_length) begin
        tx_busy = 0;
        tx_count = 0;
        tx_done_at = $realtime;
      end
    end
  end

  // up to 8 bytes, with a sop on the first one or on none
  task automatic send_bytes(logic [7:0] values [$], bit first_sop);
    realtime limit;
    foreach (values[i]) tx_bytes[i] = values[i];
    tx_length = values.size();
    tx_sop = first_sop;
    tx_count = 0;
    tx_busy = 1;
    limit = $realtime + 2us;
    while (tx_busy) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("%0d bytes not taken within 2 us", values.size()));
        tx_busy = 0;
      end
    end
  endtask

  task automatic send_read(int node, logic [15:0] addr);
    send_bytes('{8'h00, 8'(node), addr[15:8], addr[7:0], 8'h00, 8'h00, 8'h00, 8'h00}, 1);
  endtask

  // ring_out, sampled at the negative edge after the positive edge that sent it

  logic [7:0] rx_bytes [8];
  int rx_count = 0;
  int responses = 0;
  realtime sop_at = 0;
  logic [63:0] last_response = '0;

  // watch: set at the first positive ring_clk edge with core_rst_n low, and
  // cleared when the answer to the read sent after the reset has been taken
  bit watch = 0;
  // allowed: the read sent after the reset has been taken, so the next
  // response must be its answer
  bit allowed = 0;
  bit answered = 0;
  logic [63:0] expected = '0;

  initial begin
    for (int i = 0; i < 8; i++) rx_bytes[i] = '0;
  end

  // live: the power-on reset is over; sweeping: a sweep step's reset may come
  bit live = 0;
  bit sweeping = 0;
  int sops = 0;

  always @(posedge ring_clk) begin
    if (sweeping && !core_rst_n) watch = 1;
  end

  always @(negedge ring_clk) begin
    if (live) begin
      if (ring_out_valid && ring_out_sop) begin
        if (watch && !allowed) begin
          fail("sop on ring_out after the core reset and before the read sent after it was taken");
        end
        rx_count = 0;
        sops++;
        sop_at = $realtime;
      end
      if (ring_out_valid) begin
        if (rx_count < 8) rx_bytes[rx_count] = ring_out_data;
        rx_count++;
        if (rx_count == 8) begin
          responses++;
          last_response = {rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3],
                           rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};
          if (watch && allowed) begin
            if (last_response !== expected) begin
              fail($sformatf("answer to the read sent after the reset is %016h, %016h expected", last_response, expected));
            end
            answered = 1;
            allowed = 0;
            watch = 0;
          end
        end
      end
    end
  end

  task automatic wait_response(int count, realtime limit_ns, string what);
    realtime limit;
    limit = $realtime + limit_ns;
    while (responses < count) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("no response to %s within %0.0f ns", what, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_ready();
    realtime limit;
    limit = $realtime + 2us;
    while (ring_in_ready !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail("ring_in_ready low 2 us after the reset");
        return;
      end
    end
  endtask

  // quiet: no byte on ring_out for 40 ring cycles
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge ring_clk);
      quiet = ring_out_valid ? 0 : quiet + 1;
    end
  endtask

  // bytes without a sop after a ring reset that cut a request short
  task automatic stray_bytes();
    int count_before;
    send_bytes('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 1);
    // the reset empties the inbound queue, so the head takes all five first
    repeat (40) @(posedge core_clk);
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1;
    wait_ready();
    count_before = responses;
    send_bytes('{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77}, 0);
    send_read(0, 16'h0000);
    wait_response(count_before + 1, 3000, "the read after the stray bytes");
    settle();
    repeat (200) @(posedge core_clk);
    if (responses != count_before + 1) begin
      fail($sformatf("%0d responses to one read, bytes without a sop after a ring reset were answered",
                     responses - count_before));
    end else if (last_response !== {8'h00, 8'h80, 16'h0000, ID}) begin
      fail($sformatf("answer to the read after the stray bytes is %016h", last_response));
    end
  endtask

  // the sweep

  real sop_delay_ns [2];
  int nodes [2] = '{0, 1};
  int started [2] = '{0, 0};
  int dropped [2] = '{0, 0};

  initial begin
    int count_before;
    realtime fall_at;

    // power-on reset of both domains
    repeat (40) @(posedge core_clk);
    if (ring_in_ready || ring_out_valid) fail("ring ready or valid high in reset");
    #0.23;
    ring_rst_n = 1;
    repeat (3) @(posedge core_clk);
    #0.37;
    core_rst_n = 1;
    repeat (5) @(posedge core_clk);
    live = 1;
    wait_ready();

    if ($test$plusargs("stray")) begin
      stray_bytes();
      $display("responses %0d, mismatches %0d", responses, error_count);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d mismatches)", error_count);
      $finish;
    end

    // calibration: the time from a read's last byte to its sop
    foreach (nodes[n]) begin
      count_before = responses;
      send_read(nodes[n], 16'h0000);
      wait_response(count_before + 1, 3000, $sformatf("the calibration read of node %0d", nodes[n]));
      sop_delay_ns[n] = sop_at - tx_done_at;
      $display("node %0d: sop %0.3f ns after the read's last byte", nodes[n], sop_delay_ns[n]);
      settle();
    end

    foreach (nodes[n]) begin
      for (int step = 0; step < STEPS; step++) begin
        count_before = sops;
        send_read(nodes[n], nodes[n] == 0 ? 16'h0001 : 16'h0000);
        fall_at = tx_done_at + sop_delay_ns[n] - EARLY_NS + step * STEP_NS;
        if (fall_at > $realtime) #(fall_at - $realtime);
        sweeping = 1;
        core_rst_n = 0;
        if (sops > count_before) started[n]++;
        else dropped[n]++;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.37;
        core_rst_n = 1;
        wait_ready();
        // the answer expected: node 0, bit 7 of the node byte set, ID
        expected = {8'h00, 8'h80, 16'h0000, ID};
        answered = 0;
        send_read(0, 16'h0000);
        allowed = 1;
        begin
          realtime limit;
          limit = $realtime + 3us;
          while (!answered) begin
            @(posedge core_clk);
            if ($realtime > limit) begin
              fail($sformatf("node %0d step %0d: no answer to the read sent after the reset", nodes[n], step));
              break;
            end
          end
        end
        allowed = 0;
        watch = 0;
        sweeping = 0;
        settle();
      end
      $display("node %0d: %0d steps with the response started before the reset, %0d with it not started",
               nodes[n], started[n], dropped[n]);
    end

    $display("responses %0d, mismatches %0d", responses, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", error_count);
    $finish;
  end

endmodule
