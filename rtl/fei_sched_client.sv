module fei_sched_client #(
  parameter int RULES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic sched_in_valid,
  input  logic [2:0] sched_in_hop,
  input  logic [2:0] sched_in_slot,
  input  logic [63:0] sched_in_entry,
  output logic sched_out_valid,
  output logic [2:0] sched_out_hop,
  output logic [2:0] sched_out_slot,
  output logic [63:0] sched_out_entry,
  input  logic [6:0] req_in_valid,
  input  logic [20:0] req_in_slot,
  input  logic [55:0] req_in_index,
  output logic [7:0] req_out_valid,
  output logic [23:0] req_out_slot,
  output logic [63:0] req_out_index,
  input  logic [RULES-1:0] request,
  input  logic [RULES*8-1:0] request_index,
  output logic [RULES-1:0] grant,
  output logic [RULES-1:0] deliver
);

  logic sched_enable;
  logic sched_clk;
  logic local_valid;
  logic own_enable;
  logic own_clk;
  logic [2:0] own_slot;
  logic [7:0] own_index;
  logic [2:0] own_slot_q;
  logic [7:0] own_index_q;

  // schedule bus
  // one register holds the entry, both for passing it on and for delivery
  // to the slots in the next cycle.
  assign sched_enable = sched_in_valid | rst;

  fei_clock_gate sched_gate (
    .clk(clk),
    .enable(sched_enable),
    .test_enable(scan_en),
    .gated_clk(sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    sched_out_hop <= sched_in_hop - 3'd1;
    sched_out_slot <= sched_in_slot;
    sched_out_entry <= sched_in_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_out_valid <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      sched_out_valid <= sched_in_valid & (sched_in_hop != 3'd0);
      local_valid <= sched_in_valid & (sched_in_hop == 3'd0);
    end
  end

  for (genvar s = 0; s < RULES; s++) begin : delivery
    assign deliver[s] = local_valid & (sched_out_slot == 3'(s));
  end

  // own request, lowest slot first
  always_comb begin
    grant = '0;
    own_slot = 3'd0;
    own_index = 8'd0;
    for (int s = RULES - 1; s >= 0; s--) begin
      if (request[s]) begin
        grant = '0;
        grant[s] = 1'b1;
        own_slot = 3'(s);
        own_index = request_index[s*8 +: 8];
      end
    end
  end

  assign own_enable = (|request) | rst;

  fei_clock_gate own_gate (
    .clk(clk),
    .enable(own_enable),
    .test_enable(scan_en),
    .gated_clk(own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_slot_q <= own_slot;
    own_index_q <= own_index;
  end

  assign req_out_slot[2:0] = own_slot_q;
  assign req_out_index[7:0] = own_index_q;

  // request chain
  for (genvar i = 1; i < 8; i++) begin : position
    logic enable;
    logic position_clk;
    logic [2:0] slot;
    logic [7:0] index;

    assign enable = req_in_valid[i-1] | rst;

    fei_clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      slot <= req_in_slot[3*(i-1) +: 3];
      index <= req_in_index[8*(i-1) +: 8];
    end

    assign req_out_slot[3*i +: 3] = slot;
    assign req_out_index[8*i +: 8] = index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_valid <= 8'd0;
    end else begin
      req_out_valid <= {req_in_valid, |request};
    end
  end

endmodule
