module fei_arbiter #(
  parameter int RULES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   req_valid,
  input  logic [23:0]  req_slot,
  input  logic [63:0]  req_index,

  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [2:0]   ring_port,
  input  logic [7:0]   ring_index,
  input  logic [63:0]  ring_wdata,
  output logic         ring_grant,
  output logic [63:0]  ring_rdata,

  output logic [7:0]   ram_ce,
  output logic [7:0]   ram_we,
  output logic [63:0]  ram_addr,
  output logic [63:0]  ram_wd,
  input  logic [511:0] ram_rd,

  output logic         sched_valid,
  output logic [2:0]   sched_hop,
  output logic [2:0]   sched_slot,
  output logic [63:0]  sched_entry
);

  logic [7:0]  port_pending;
  logic [23:0] pick_slot;
  logic [63:0] pick_index;
  logic        grant;
  logic [7:0]  grant_onehot;
  logic [2:0]  grant_port;
  logic [2:0]  grant_slot;
  logic [7:0]  grant_index;
  logic [7:0]  port_after;
  logic [7:0]  port_request;
  logic        fetch_valid;
  logic [2:0]  fetch_port;
  logic [2:0]  fetch_slot;
  logic [7:0]  fetch_index;
  logic        read_valid;
  logic [2:0]  read_port;
  logic [2:0]  read_slot;
  logic        fetch_clk;
  logic        read_clk;
  logic        sched_clk;
  logic [7:0]  ring_read_select;

  // pending requests, one per port and slot
  for (genvar p = 0; p < 8; p++) begin : port
    logic               port_clk;
    logic               served;
    logic [RULES-1:0]   pending;
    logic [RULES-1:0]   arrive;
    logic [RULES-1:0]   leave;
    logic [RULES*8-1:0] index;
    logic [2:0]         last_slot;
    logic [2:0]         slot_choice;
    logic [2:0]         slot_candidate;
    logic [7:0]         index_choice;

    assign served = grant_onehot[p];

    fei_clock_gate gate (
      .clk(clk),
      .enable(rst | req_valid[p] | port_pending[p]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    // slots in rotation, to keep a slot that asks again at once from starving the others
    always_comb begin
      slot_choice = last_slot;
      for (int step = RULES; step >= 1; step--) begin
        slot_candidate = 3'((int'(last_slot) + step) % RULES);
        for (int s = 0; s < RULES; s++) begin
          if (pending[s] & (slot_candidate == 3'(s))) begin
            slot_choice = slot_candidate;
          end
        end
      end
    end

    always_comb begin
      index_choice = 8'd0;
      for (int s = 0; s < RULES; s++) begin
        if (slot_choice == 3'(s)) begin
          index_choice = index[8*s +: 8];
        end
      end
    end

    for (genvar s = 0; s < RULES; s++) begin : slot
      assign arrive[s] = req_valid[p] & (req_slot[3*p +: 3] == 3'(s));
      assign leave[s] = served & (slot_choice == 3'(s));
    end

    assign port_pending[p] = |pending;
    assign pick_slot[3*p +: 3] = slot_choice;
    assign pick_index[8*p +: 8] = index_choice;

    always_ff @(posedge port_clk) begin
      if (rst) begin
        pending <= '0;
        last_slot <= 3'd0;
      end else begin
        pending <= (pending & ~leave) | arrive;
        if (served) begin
          last_slot <= slot_choice;
        end
      end
    end

    always_ff @(posedge port_clk) begin
      for (int s = 0; s < RULES; s++) begin
        if (arrive[s]) begin
          index[8*s +: 8] <= req_index[8*p +: 8];
        end
      end
    end
  end

  // round robin over the ports, one fetch a cycle
  // port_after marks the ports above the one served last. The lowest pending
  // port among them wins, or else the lowest pending port overall.
  assign grant = |port_pending;
  assign port_request = |(port_pending & port_after) ? port_pending & port_after : port_pending;

  always_comb begin
    grant_onehot = 8'd0;
    grant_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (port_request[p]) begin
        grant_onehot = 8'd1 << p;
        grant_port = 3'(p);
      end
    end
  end

  always_comb begin
    grant_slot = 3'd0;
    grant_index = 8'd0;
    for (int p = 0; p < 8; p++) begin
      grant_slot = grant_slot | ({3{grant_onehot[p]}} & pick_slot[3*p +: 3]);
      grant_index = grant_index | ({8{grant_onehot[p]}} & pick_index[8*p +: 8]);
    end
  end

  fei_clock_gate fetch_gate (
    .clk(clk),
    .enable(rst | grant),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      port_after <= 8'hFF;
    end else begin
      port_after <= ~(grant_onehot | (grant_onehot - 8'd1));
    end
    fetch_port <= grant_port;
    fetch_slot <= grant_slot;
    fetch_index <= grant_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
      sched_valid <= 1'b0;
    end else begin
      fetch_valid <= grant;
      read_valid <= fetch_valid;
      sched_valid <= read_valid;
    end
  end

  // memory pins: a fetch goes first, and the ring access waits for a free cycle
  assign ring_grant = ring_req & ~(fetch_valid & (fetch_port == ring_port));
  assign ram_wd = ring_wdata;

  for (genvar p = 0; p < 8; p++) begin : pins
    logic fetch_here;
    logic ring_here;

    assign fetch_here = fetch_valid & (fetch_port == 3'(p));
    assign ring_here = ring_grant & (ring_port == 3'(p));
    assign ram_ce[p] = fetch_here | ring_here;
    assign ram_we[p] = ring_here & ring_write;
    assign ram_addr[8*p +: 8] = fetch_here ? fetch_index : ring_index;
  end

  // The head reads ring_rdata only in the cycle after its access was granted,
  // and ring_port holds its value through both cycles, so the read select is
  // taken one-hot from a register, as sched_entry takes read_port. Decoded
  // from ring_port in the same cycle, it led the worst setup path of the top
  // through the packet register's hold buffers and across a memory column.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      ring_read_select[p] <= ring_port == 3'(p);
    end
  end

  always_comb begin
    ring_rdata = 64'd0;
    for (int p = 0; p < 8; p++) begin
      ring_rdata = ring_rdata | ({64{ring_read_select[p]}} & ram_rd[64*p +: 64]);
    end
  end

  // entry read in the cycle after the fetch, sent east with hop = port
  fei_clock_gate read_gate (
    .clk(clk),
    .enable(rst | fetch_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_port <= fetch_port;
    read_slot <= fetch_slot;
  end

  fei_clock_gate sched_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(scan_en),
    .gated_clk(sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    sched_hop <= read_port;
    sched_slot <= read_slot;
    sched_entry <= ram_rd[64*read_port +: 64];
  end

endmodule
