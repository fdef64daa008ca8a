module fei_counters #(
  parameter int RULES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [15:0] addr,
  input  logic [31:0] write_data,
  input  logic write_strobe,
  input  logic read_strobe,
  output logic [31:0] read_data,
  input  logic [3:0] ev_starts,
  input  logic ev_block_error,
  input  logic [2:0] ev_runts,
  input  logic ev_gap,
  input  logic ev_fcs_error,
  input  logic [RULES-1:0] underrun,
  input  logic [2*RULES-1:0] skipped,
  input  logic [RULES-1:0] injected
);

  localparam int COUNTERS = 8 + RULES;
  localparam int FRAMES_HIGH = 1;
  localparam int EVENTS = 10 + 4 * RULES;

  logic [3:0] step [COUNTERS];
  logic [COUNTERS-1:0] load;
  logic [31:0] read_value [COUNTERS];
  logic [3:0] underrun_step;
  logic [3:0] skipped_step;
  logic frames_carry;
  logic [15:0] frames_high;
  logic [15:0] capture_high;
  logic counter_addr;
  logic capture;
  logic capture_enable;
  logic capture_clk;
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] events_q;
  logic event_enable;
  logic event_clk;
  logic [3:0] starts_q;
  logic block_error_q;
  logic [2:0] runts_q;
  logic gap_q;
  logic fcs_error_q;
  logic [RULES-1:0] underrun_q;
  logic [2*RULES-1:0] skipped_q;
  logic [RULES-1:0] injected_q;

  // event register
  // events are counted one cycle after they occur, which takes the slot
  // and decoder logic out of the counter adders.
  assign events = {ev_starts, ev_block_error, ev_runts, ev_gap, ev_fcs_error, underrun, skipped, injected};
  assign event_enable = (|events) | (|events_q) | rst;

  fei_clock_gate event_gate (
    .clk(clk),
    .enable(event_enable),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  assign {starts_q, block_error_q, runts_q, gap_q, fcs_error_q, underrun_q, skipped_q, injected_q} = events_q;

  always_comb begin
    underrun_step = 4'd0;
    skipped_step = 4'd0;
    for (int s = 0; s < RULES; s++) begin
      underrun_step = underrun_step + 4'(underrun_q[s]);
    end
    for (int s = 0; s < 2 * RULES; s++) begin
      skipped_step = skipped_step + 4'(skipped_q[s]);
    end
  end

  // a write of the high half also drops the low half's increment
  assign step[0] = load[FRAMES_HIGH] ? 4'd0 : starts_q;
  assign step[1] = {3'd0, frames_carry};
  assign step[2] = {3'd0, fcs_error_q};
  assign step[3] = {3'd0, block_error_q};
  assign step[4] = {1'b0, runts_q};
  assign step[5] = {3'd0, gap_q};
  assign step[6] = underrun_step;
  assign step[7] = skipped_step;

  for (genvar r = 0; r < RULES; r++) begin : injection
    assign step[8 + r] = {3'd0, injected_q[r]};
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic enable;
    logic counter_clk;

    assign load[i] = write_strobe & (addr == 16'h0040 + 16'(i));
    assign enable = (|step[i]) | load[i] | rst;

    fei_clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    if (i == FRAMES_HIGH) begin : high
      always_ff @(posedge counter_clk) begin
        if (rst) begin
          frames_high <= 16'd0;
        end else if (load[i]) begin
          frames_high <= write_data[15:0];
        end else begin
          frames_high <= frames_high + 16'd1;
        end
      end

      assign read_value[i] = {16'd0, capture_high};
    end else begin : full
      logic [31:0] count;
      logic [31:0] sum;

      if (i == 0) begin : carry
        logic [32:0] wide_sum;

        assign wide_sum = {1'b0, count} + {29'd0, step[i]};
        assign sum = wide_sum[31:0];
        assign frames_carry = wide_sum[32] & ~load[i];
      end else begin : plain
        assign sum = count + {28'd0, step[i]};
      end

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          count <= 32'd0;
        end else if (load[i]) begin
          count <= write_data;
        end else begin
          count <= sum;
        end
      end

      assign read_value[i] = count;
    end
  end

  // capture of the high half
  // only the high half of CNT_FRAMES is held. Every other counter read
  // captures again and returns the live value, which equals the capture.
  assign counter_addr = (addr[15:6] == 10'd1) & (addr[5:0] < 6'(COUNTERS));
  assign capture = read_strobe & counter_addr & (addr[5:0] != 6'(FRAMES_HIGH));
  assign capture_enable = capture | rst;

  fei_clock_gate capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      capture_high <= 16'd0;
    end else begin
      capture_high <= frames_high;
    end
  end

  // read data of the counter addresses
  always_comb begin
    read_data = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (addr == 16'h0040 + 16'(i)) begin
        read_data = read_value[i];
      end
    end
  end

endmodule
