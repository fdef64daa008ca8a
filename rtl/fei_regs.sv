module fei_regs #(
  parameter int RULES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [15:0] addr,
  input  logic [31:0] write_data,
  input  logic write_strobe,
  output logic [31:0] read_data,
  input  logic [2:0] status,
  input  logic [RULES*11-1:0] slot_status,
  input  logic [31:0] counter_read_data,
  output logic port_en,
  output logic active,
  output logic active_next,
  output logic [RULES-1:0] rule_armed,
  output logic [RULES-1:0] rule_armed_next,
  output logic [RULES*3-1:0] rule_action_next,
  output logic [RULES*8-1:0] rule_code_next,
  output logic [RULES*32-1:0] rule_mask_next,
  output logic [RULES*8-1:0] slot_start,
  output logic [RULES*8-1:0] slot_length
);

  logic control_write;
  logic control_enable;
  logic control_clk;
  logic sched_en;
  logic port_en_next;
  logic sched_en_next;

  logic [RULES*3-1:0] rule_action;
  logic [RULES*8-1:0] rule_code;
  logic [RULES*32-1:0] rule_mask;
  logic [RULES-1:0] config_write;
  logic [RULES-1:0] mask_write;
  logic [RULES-1:0] list_write;

  // control
  assign control_write = write_strobe & (addr == 16'h0000);
  assign control_enable = control_write | rst;

  fei_clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      port_en <= 1'b1;
      sched_en <= 1'b0;
    end else begin
      port_en <= write_data[0];
      sched_en <= write_data[1];
    end
  end

  assign port_en_next = control_write ? write_data[0] : port_en;
  assign sched_en_next = control_write ? write_data[1] : sched_en;
  assign active = port_en & sched_en & (|rule_armed);
  assign active_next = port_en_next & sched_en_next & (|rule_armed_next);

  // rules
  for (genvar r = 0; r < RULES; r++) begin : rule
    logic config_enable;
    logic config_clk;
    logic mask_enable;
    logic mask_clk;
    logic armed;
    logic [2:0] action;
    logic [7:0] code;
    logic [31:0] mask;

    assign config_write[r] = write_strobe & (addr == 16'h0010 + 16'(2 * r));
    assign mask_write[r] = write_strobe & (addr == 16'h0011 + 16'(2 * r));

    assign config_enable = config_write[r] | rst;

    fei_clock_gate config_gate (
      .clk(clk),
      .enable(config_enable),
      .test_enable(scan_en),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (rst) begin
        armed <= 1'b0;
        action <= 3'd0;
        code <= 8'd0;
      end else begin
        armed <= write_data[0];
        action <= write_data[3:1];
        code <= write_data[15:8];
      end
    end

    assign mask_enable = mask_write[r] | rst;

    fei_clock_gate mask_gate (
      .clk(clk),
      .enable(mask_enable),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        mask <= 32'd0;
      end else begin
        mask <= write_data;
      end
    end

    assign rule_armed[r] = armed;
    assign rule_action[r*3 +: 3] = action;
    assign rule_code[r*8 +: 8] = code;
    assign rule_mask[r*32 +: 32] = mask;

    // values after this cycle's write, for the registered selection
    assign rule_armed_next[r] = config_write[r] ? write_data[0] : armed;
    assign rule_action_next[r*3 +: 3] = config_write[r] ? write_data[3:1] : action;
    assign rule_code_next[r*8 +: 8] = config_write[r] ? write_data[15:8] : code;
    assign rule_mask_next[r*32 +: 32] = mask_write[r] ? write_data : mask;
  end

  // slot lists
  for (genvar s = 0; s < RULES; s++) begin : slot
    logic list_enable;
    logic list_clk;
    logic [7:0] start;
    logic [7:0] length;

    assign list_write[s] = write_strobe & (addr == 16'h0020 + 16'(2 * s));
    assign list_enable = list_write[s] | rst;

    fei_clock_gate list_gate (
      .clk(clk),
      .enable(list_enable),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (rst) begin
        start <= 8'd0;
        length <= 8'd0;
      end else begin
        start <= write_data[7:0];
        length <= write_data[15:8];
      end
    end

    assign slot_start[s*8 +: 8] = start;
    assign slot_length[s*8 +: 8] = length;
  end

  // read multiplexer
  always_comb begin
    read_data = counter_read_data;
    if (addr == 16'h0000) begin
      read_data = {30'd0, sched_en, port_en};
    end
    if (addr == 16'h0001) begin
      read_data = {29'd0, status};
    end
    for (int r = 0; r < RULES; r++) begin
      if (addr == 16'h0010 + 16'(2 * r)) begin
        read_data = {16'd0, rule_code[r*8 +: 8], 4'd0, rule_action[r*3 +: 3], rule_armed[r]};
      end
      if (addr == 16'h0011 + 16'(2 * r)) begin
        read_data = rule_mask[r*32 +: 32];
      end
    end
    for (int s = 0; s < RULES; s++) begin
      if (addr == 16'h0020 + 16'(2 * s)) begin
        read_data = {16'd0, slot_length[s*8 +: 8], slot_start[s*8 +: 8]};
      end
      if (addr == 16'h0021 + 16'(2 * s)) begin
        read_data = {21'd0, slot_status[s*11 +: 11]};
      end
    end
  end

endmodule
