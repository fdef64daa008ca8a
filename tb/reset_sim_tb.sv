module reset_sim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int LATENCY = 11;
  localparam int READY_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int RESET_NS = 60;
  localparam int TRAFFIC_CYCLES = 40;
  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1e, 2'b01};
  localparam logic [65:0] START_BLOCK = {56'hd5_55_55_55_55_55_55, 8'h78, 2'b01};
  localparam logic [65:0] TERMINATE_BLOCK = {56'd0, 8'h87, 2'b01};
  localparam logic [31:0] HEAD_ID = 32'h4645_4931;

  // clocks at unrelated phases

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // device under test

  logic core_rst_n;
  logic ring_rst_n;
  logic [527:0] gen_data [PORTS];
  logic [PORTS-1:0] gen_valid;
  wire [PORTS-1:0] gen_ready;
  wire [527:0] pcs_data [PORTS];
  wire [PORTS-1:0] pcs_valid;
  logic [7:0] ring_in_data;
  logic ring_in_sop;
  logic ring_in_valid;
  wire ring_in_ready;
  wire [7:0] ring_out_data;
  wire ring_out_sop;
  wire ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [207:0] scan_in;
  wire [207:0] scan_out;

  fei_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .gen0_data(gen_data[0]),
    .gen1_data(gen_data[1]),
    .gen2_data(gen_data[2]),
    .gen3_data(gen_data[3]),
    .gen4_data(gen_data[4]),
    .gen5_data(gen_data[5]),
    .gen6_data(gen_data[6]),
    .gen7_data(gen_data[7]),
    .gen0_valid(gen_valid[0]),
    .gen1_valid(gen_valid[1]),
    .gen2_valid(gen_valid[2]),
    .gen3_valid(gen_valid[3]),
    .gen4_valid(gen_valid[4]),
    .gen5_valid(gen_valid[5]),
    .gen6_valid(gen_valid[6]),
    .gen7_valid(gen_valid[7]),
    .gen0_ready(gen_ready[0]),
    .gen1_ready(gen_ready[1]),
    .gen2_ready(gen_ready[2]),
    .gen3_ready(gen_ready[3]),
    .gen4_ready(gen_ready[4]),
    .gen5_ready(gen_ready[5]),
    .gen6_ready(gen_ready[6]),
    .gen7_ready(gen_ready[7]),
    .pcs0_data(pcs_data[0]),
    .pcs1_data(pcs_data[1]),
    .pcs2_data(pcs_data[2]),
    .pcs3_data(pcs_data[3]),
    .pcs4_data(pcs_data[4]),
    .pcs5_data(pcs_data[5]),
    .pcs6_data(pcs_data[6]),
    .pcs7_data(pcs_data[7]),
    .pcs0_valid(pcs_valid[0]),
    .pcs1_valid(pcs_valid[1]),
    .pcs2_valid(pcs_valid[2]),
    .pcs3_valid(pcs_valid[3]),
    .pcs4_valid(pcs_valid[4]),
    .pcs5_valid(pcs_valid[5]),
    .pcs6_valid(pcs_valid[6]),
    .pcs7_valid(pcs_valid[7]),
    .ring_in_data(ring_in_data),
    .ring_in_sop(ring_in_sop),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_sop(ring_out_sop),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results

  int checks = 0;
  int failures = 0;
  int words_compared = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("reset-sim: FAIL at %0.1f ns: %s", $realtime, message);
      end
    end
  endfunction

  // traffic of 72-byte frames, two words each

  logic [PORTS-1:0] traffic = '0;
  logic [PORTS-1:0] second_word = '0;
  logic [PORTS-1:0] offered = '0;
  logic [PORTS-1:0] started = '0;
  logic [PORTS-1:0] draining = '0;
  logic [PORTS-1:0] closed = '0;
  bit pause = 0;
  int words_out [PORTS];

  function automatic logic [527:0] frame_word(input bit second);
    logic [527:0] word;
    for (int b = 0; b < 8; b++) begin
      word[66*b +: 66] = {$urandom, $urandom, 2'b10};
    end
    if (second) begin
      word[66*2 +: 66] = TERMINATE_BLOCK;
      for (int b = 3; b < 8; b++) begin
        word[66*b +: 66] = IDLE_BLOCK;
      end
    end else begin
      word[65:0] = START_BLOCK;
    end
    return word;
  endfunction

  // blocks before the first start after a reset, and after the terminate
  // that closes a disable, leave as idles
  function automatic logic [527:0] expected_word(input int port, input logic [527:0] word);
    logic [527:0] result;
    for (int b = 0; b < 8; b++) begin
      if (word[66*b +: 66] == START_BLOCK) begin
        started[port] = 1'b1;
      end
      result[66*b +: 66] = (started[port] && !closed[port]) ? word[66*b +: 66] : IDLE_BLOCK;
      if (draining[port] && word[66*b +: 66] == TERMINATE_BLOCK) begin
        closed[port] = 1'b1;
      end
    end
    return result;
  endfunction

  // core domain, sampled in the middle of each cycle

  longint cycle = 0;
  bit checking = 0;
  bit core_reset_settled = 0;
  logic expect_valid [PORTS][LATENCY];
  logic [527:0] expect_data [PORTS][LATENCY];

  always @(negedge core_clk) begin
    int slot;
    slot = int'(cycle % LATENCY);
    for (int k = 0; k < PORTS; k++) begin
      if (core_reset_settled) begin
        check(gen_ready[k] === 1'b0, $sformatf("gen%0d_ready is %b in reset", k, gen_ready[k]));
        check(pcs_valid[k] === 1'b0, $sformatf("pcs%0d_valid is %b in reset", k, pcs_valid[k]));
      end
      if (checking) begin
        check(!$isunknown(gen_ready[k]), $sformatf("gen%0d_ready is %b", k, gen_ready[k]));
        check(!$isunknown(pcs_valid[k]), $sformatf("pcs%0d_valid is %b", k, pcs_valid[k]));
        if (pcs_valid[k] === 1'b1) begin
          check(!$isunknown(pcs_data[k]), $sformatf("pcs%0d_data has unknown bits while valid", k));
        end
        if (core_rst_n === 1'b1) begin
          check(pcs_valid[k] === expect_valid[k][slot],
                $sformatf("pcs%0d_valid is %b, %0d cycles after an accepted word %b", k, pcs_valid[k],
                          LATENCY, expect_valid[k][slot]));
          if (expect_valid[k][slot] && pcs_valid[k] === 1'b1) begin
            check(pcs_data[k] === expect_data[k][slot], $sformatf("pcs%0d_data differs from the word sent", k));
            words_compared++;
          end
          if (pcs_valid[k] === 1'b1) begin
            words_out[k]++;
          end
        end
      end

      // the word accepted at the last edge makes way for the next one
      if (offered[k]) begin
        second_word[k] = ~second_word[k];
        gen_data[k] = frame_word(second_word[k]);
      end
      if (pause && second_word[k]) begin
        traffic[k] = 1'b0;
      end
      gen_valid[k] = traffic[k] & ($urandom_range(7) != 0);

      // a word offered to a ready port is taken at the next edge
      offered[k] = gen_valid[k] & gen_ready[k];
      expect_valid[k][slot] = core_rst_n & offered[k];
      if (core_rst_n === 1'b1 && offered[k]) begin
        expect_data[k][slot] = expected_word(k, gen_data[k]);
      end
    end
    cycle++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // gen_ready of every port rises within READY_CYCLES of the release
  task automatic wait_ready(input string step);
    int waited;
    waited = 0;
    while (gen_ready !== '1 && waited < 4 * READY_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    check(waited <= READY_CYCLES, $sformatf("%s: gen_ready is %b after %0d cycles", step, gen_ready, waited));
    $display("reset-sim: %s: gen_ready is %b %0d cycles after release", step, gen_ready, waited);
  endtask

  task automatic core_reset(input string step);
    // assert between edges, away from both clocks
    @(negedge core_clk);
    #0.23;
    core_rst_n = 1'b0;
    started = '0;
    draining = '0;
    closed = '0;
    #0.05;
    check(ring_in_ready === 1'b0, $sformatf("%s: ring_in_ready is %b right after core_rst_n falls", step,
                                            ring_in_ready));
    core_cycles(SETTLE_CYCLES);
    core_reset_settled = 1;
    #(RESET_NS - SETTLE_CYCLES);
    core_reset_settled = 0;
    #0.31;
    core_rst_n = 1'b1;
    $display("reset-sim: %s: core reset released at %0.2f ns", step, $realtime);
    wait_ready(step);
  endtask

  // ring domain, sampled in the middle of each ring cycle

  int responses = 0;
  logic [63:0] response;
  logic [63:0] collect;
  int collected = 0;

  always @(negedge ring_clk) begin
    if (checking) begin
      check(!$isunknown(ring_in_ready), $sformatf("ring_in_ready is %b", ring_in_ready));
      check(!$isunknown(ring_out_valid), $sformatf("ring_out_valid is %b", ring_out_valid));
      check(!$isunknown(ring_out_sop), $sformatf("ring_out_sop is %b", ring_out_sop));
      if (ring_out_valid === 1'b1) begin
        check(!$isunknown(ring_out_data), $sformatf("ring_out_data is %h while valid", ring_out_data));
      end
    end
    if (core_reset_settled) begin
      check(ring_in_ready === 1'b0, $sformatf("ring_in_ready is %b in a core reset", ring_in_ready));
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sop === 1'b1) begin
        collected = 0;
      end
      collect = {collect[55:0], ring_out_data};
      collected++;
      if (collected == 8) begin
        response = collect;
        responses++;
      end
    end
  end

  // a byte is driven mid-cycle and taken at the next edge if ready is high
  task automatic ring_send(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_data = packet[63-8*i -: 8];
      ring_in_sop = (i == 0);
      ring_in_valid = 1'b1;
      while (ring_in_ready !== 1'b1) begin
        @(negedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
  endtask

  task automatic ring_access(input bit write, input int node, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    logic [63:0] request;
    int earlier;
    int waited;
    request = {7'd0, write, 1'b0, 7'(node), addr, data};
    earlier = responses;
    ring_send(request);
    waited = 0;
    while (responses == earlier && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    check(responses > earlier, $sformatf("no response to node %0d address %h", node, addr));
    check(response[63:32] == {request[63:56], 1'b1, request[54:32]},
          $sformatf("response %h to request %h", response, request));
    if (write) begin
      check(response[31:0] == data, $sformatf("write response %h to request %h", response, request));
    end
    result = response[31:0];
  endtask

  task automatic check_read(input string step, input int node, input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] result;
    ring_access(0, node, addr, 32'd0, result);
    check(result === value, $sformatf("%s: node %0d address %h reads %h, expected %h", step, node, addr, result,
                                      value));
  endtask

  task automatic check_ports(input string step, input logic [15:0] addr, input logic [31:0] value);
    for (int k = 0; k < PORTS; k++) begin
      check_read(step, k + 1, addr, value);
    end
  endtask

  task automatic run_traffic(input string step);
    int earlier [PORTS];
    for (int k = 0; k < PORTS; k++) begin
      earlier[k] = words_out[k];
    end
    core_cycles(TRAFFIC_CYCLES);
    for (int k = 0; k < PORTS; k++) begin
      check(words_out[k] - earlier[k] > TRAFFIC_CYCLES / 2,
            $sformatf("%s: port %0d sent %0d words in %0d cycles", step, k, words_out[k] - earlier[k],
                      TRAFFIC_CYCLES));
    end
  endtask

  // sequence

  initial begin
    logic [31:0] result;
    int waited;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    gen_valid = '0;
    for (int k = 0; k < PORTS; k++) begin
      gen_data[k] = frame_word(0);
      words_out[k] = 0;
    end
    ring_in_data = 8'd0;
    ring_in_sop = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset-sim: scan_en and test_mode held at 0, so scan_out is not checked");

    // (a) power-on reset, then a core reset in mid traffic
    core_cycles(SETTLE_CYCLES);
    core_reset_settled = 1;
    #(100.3 - SETTLE_CYCLES - 0.5);
    core_reset_settled = 0;
    ring_rst_n = 1'b1;
    #3.4;
    core_rst_n = 1'b1;
    checking = 1;
    $display("reset-sim: power-on reset released at %0.2f ns, checks start", $realtime);
    wait_ready("power-on");
    check_read("power-on", 0, 16'h0000, HEAD_ID);
    traffic = '1;
    run_traffic("power-on");
    core_reset("reset in traffic");
    run_traffic("reset in traffic");

    // the ring is exercised with every frame held open, which keeps the run short
    pause = 1;
    core_cycles(2 * LATENCY);
    check(traffic === '0, $sformatf("pause: traffic is %b", traffic));
    check_read("reset in traffic", 0, 16'h0000, HEAD_ID);
    check_ports("reset in traffic", 16'h0000, 32'h1);

    // (b) every port disabled through a core reset
    for (int k = 0; k < PORTS; k++) begin
      ring_access(1, k + 1, 16'h0000, 32'h0, result);
      draining[k] = 1'b1;
    end
    core_cycles(LATENCY);
    check(gen_ready === '1, $sformatf("disable: gen_ready is %b with every frame open", gen_ready));
    pause = 0;
    traffic = '1;
    waited = 0;
    while (gen_ready !== '0 && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    check(gen_ready === '0, $sformatf("disable: gen_ready is %b", gen_ready));
    $display("reset-sim: disable: gen_ready is %b %0d cycles after the frames resumed", gen_ready, waited);
    core_cycles(2 * LATENCY);
    check(pcs_valid === '0, $sformatf("disable: pcs_valid is %b", pcs_valid));
    check_ports("disabled", 16'h0001, 32'h4);
    core_reset("reset while disabled");
    run_traffic("reset while disabled");
    pause = 1;
    check_ports("reset while disabled", 16'h0000, 32'h1);

    $display("reset-sim: %0d words compared at the pcs ports", words_compared);
    $display("reset-sim: %0d checks, %0d failures", checks, failures);
    $finish;
  end

  initial begin
    #20000;
    check(0, "watchdog expired");
    $display("reset-sim: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
