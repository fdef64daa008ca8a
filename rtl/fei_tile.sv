module fei_tile #(
  parameter int RULES = 2,
  parameter int SCAN_CHAINS = 25
) (
  input  logic core_clk,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [527:0] gen_data,
  input  logic gen_valid,
  output logic gen_ready,
  output logic [527:0] pcs_data,
  output logic pcs_valid,
  input  logic rst_in,
  input  logic [7:0] ring_fwd_in_data,
  input  logic ring_fwd_in_sop,
  input  logic ring_fwd_in_valid,
  output logic [7:0] ring_ret_out_data,
  output logic ring_ret_out_sop,
  output logic ring_ret_out_valid,
  input  logic sched_in_valid,
  input  logic [2:0] sched_in_hop,
  input  logic [2:0] sched_in_slot,
  input  logic [63:0] sched_in_entry,
  output logic [7:0] req_out_valid,
  output logic [23:0] req_out_slot,
  output logic [63:0] req_out_index,
  output logic rst_out,
  output logic [7:0] ring_fwd_out_data,
  output logic ring_fwd_out_sop,
  output logic ring_fwd_out_valid,
  input  logic [7:0] ring_ret_in_data,
  input  logic ring_ret_in_sop,
  input  logic ring_ret_in_valid,
  output logic sched_out_valid,
  output logic [2:0] sched_out_hop,
  output logic [2:0] sched_out_slot,
  output logic [63:0] sched_out_entry,
  input  logic [6:0] req_in_valid,
  input  logic [20:0] req_in_slot,
  input  logic [55:0] req_in_index
);

  logic rst;
  logic port_en;
  logic drain;
  logic drain_done;
  logic empty;
  logic clear;
  logic root_enable;
  logic draining;
  logic stopped;
  logic datapath_enable;
  logic datapath_clk;
  logic word_accept;

  logic [15:0] addr;
  logic [31:0] packet_data;
  logic write_strobe;
  logic read_strobe;
  logic [31:0] read_data;
  logic [31:0] counter_read_data;

  logic active;
  logic active_next;
  logic slot_active;
  logic [RULES-1:0] rule_armed;
  logic [RULES-1:0] rule_armed_next;
  logic [RULES*3-1:0] rule_action_next;
  logic [RULES*8-1:0] rule_code_next;
  logic [RULES*32-1:0] rule_mask_next;
  logic [RULES*8-1:0] slot_start;
  logic [RULES*8-1:0] slot_length;
  logic [RULES*11-1:0] slot_status;

  logic [RULES-1:0] request;
  logic [RULES*8-1:0] request_index;
  logic [RULES-1:0] grant;
  logic [RULES-1:0] deliver;
  logic [RULES-1:0] underrun;
  logic [2*RULES-1:0] skipped;
  logic [RULES-1:0] injected;

  logic [RULES-1:0] sel_valid;
  logic [RULES*3-1:0] sel_rule;
  logic [RULES*3-1:0] sel_action;
  logic [RULES*32-1:0] sel_mask;
  logic [RULES*8-1:0] sel_code;
  logic [RULES*14-1:0] sel_offset;

  logic offer;
  logic [3:0] ev_starts;
  logic ev_block_error;
  logic [2:0] ev_runts;
  logic ev_gap;
  logic ev_fcs_error;

  // chains are stitched by the flow
  assign scan_out = '0;

  // port control and root gate
  fei_port_ctrl port_ctrl (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_in(rst_in),
    .rst(rst),
    .port_en(port_en),
    .drain_done(drain_done),
    .empty(empty),
    .gen_ready(gen_ready),
    .drain(drain),
    .clear(clear),
    .root_enable(root_enable),
    .draining(draining),
    .stopped(stopped)
  );

  assign rst_out = rst;
  assign datapath_enable = root_enable | rst;

  fei_clock_gate root_gate (
    .clk(core_clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // data path
  assign word_accept = gen_valid & gen_ready;

  fei_datapath #(
    .RULES(RULES)
  ) datapath (
    .clk(datapath_clk),
    .rst(rst),
    .clear(clear),
    .scan_en(scan_en),
    .in_data(gen_data),
    .in_accept(word_accept),
    .out_data(pcs_data),
    .out_valid(pcs_valid),
    .drain(drain),
    .drain_done(drain_done),
    .empty(empty),
    .sel_valid(sel_valid),
    .sel_action(sel_action),
    .sel_mask(sel_mask),
    .sel_code(sel_code),
    .sel_offset(sel_offset),
    .offer(offer),
    .ev_starts(ev_starts),
    .ev_block_error(ev_block_error),
    .ev_runts(ev_runts),
    .ev_gap(ev_gap),
    .ev_fcs_error(ev_fcs_error)
  );

  // register ring
  fei_ring_node ring_node (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .fwd_in_data(ring_fwd_in_data),
    .fwd_in_sop(ring_fwd_in_sop),
    .fwd_in_valid(ring_fwd_in_valid),
    .fwd_out_data(ring_fwd_out_data),
    .fwd_out_sop(ring_fwd_out_sop),
    .fwd_out_valid(ring_fwd_out_valid),
    .ret_in_data(ring_ret_in_data),
    .ret_in_sop(ring_ret_in_sop),
    .ret_in_valid(ring_ret_in_valid),
    .ret_out_data(ring_ret_out_data),
    .ret_out_sop(ring_ret_out_sop),
    .ret_out_valid(ring_ret_out_valid),
    .addr(addr),
    .packet_data(packet_data),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .read_data(read_data)
  );

  fei_regs #(
    .RULES(RULES)
  ) regs (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .addr(addr),
    .write_data(packet_data),
    .write_strobe(write_strobe),
    .read_data(read_data),
    .status({stopped, draining, gen_ready}),
    .slot_status(slot_status),
    .counter_read_data(counter_read_data),
    .port_en(port_en),
    .active(active),
    .active_next(active_next),
    .rule_armed(rule_armed),
    .rule_armed_next(rule_armed_next),
    .rule_action_next(rule_action_next),
    .rule_code_next(rule_code_next),
    .rule_mask_next(rule_mask_next),
    .slot_start(slot_start),
    .slot_length(slot_length)
  );

  // counters
  always_comb begin
    injected = '0;
    for (int s = 0; s < RULES; s++) begin
      for (int r = 0; r < RULES; r++) begin
        if (offer & sel_valid[s] & (sel_rule[s*3 +: 3] == 3'(r))) begin
          injected[r] = 1'b1;
        end
      end
    end
  end

  fei_counters #(
    .RULES(RULES)
  ) counters (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .addr(addr),
    .write_data(packet_data),
    .write_strobe(write_strobe),
    .read_strobe(read_strobe),
    .read_data(counter_read_data),
    .ev_starts(ev_starts),
    .ev_block_error(ev_block_error),
    .ev_runts(ev_runts),
    .ev_gap(ev_gap),
    .ev_fcs_error(ev_fcs_error),
    .underrun(underrun),
    .skipped(skipped),
    .injected(injected)
  );

  // schedule slots
  // the slots are held inactive while the root gate is shut and in the clear
  // cycle, so a port enable starts them afresh and wastes no fetch.
  assign slot_active = active & root_enable & ~clear;

  for (genvar s = 0; s < RULES; s++) begin : slot
    fei_slot #(
      .RULES(RULES)
    ) slot (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .active(slot_active),
      .active_next(active_next),
      .list_start(slot_start[s*8 +: 8]),
      .list_length(slot_length[s*8 +: 8]),
      .rule_armed(rule_armed),
      .rule_armed_next(rule_armed_next),
      .rule_action_next(rule_action_next),
      .rule_code_next(rule_code_next),
      .rule_mask_next(rule_mask_next),
      .offer(offer),
      .deliver(deliver[s]),
      .entry(sched_out_entry[49:0]),
      .grant(grant[s]),
      .request(request[s]),
      .request_index(request_index[s*8 +: 8]),
      .status(slot_status[s*11 +: 11]),
      .underrun(underrun[s]),
      .skipped(skipped[s*2 +: 2]),
      .sel_valid(sel_valid[s]),
      .sel_rule(sel_rule[s*3 +: 3]),
      .sel_action(sel_action[s*3 +: 3]),
      .sel_mask(sel_mask[s*32 +: 32]),
      .sel_code(sel_code[s*8 +: 8]),
      .sel_offset(sel_offset[s*14 +: 14])
    );
  end

  fei_sched_client #(
    .RULES(RULES)
  ) sched_client (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .sched_in_valid(sched_in_valid),
    .sched_in_hop(sched_in_hop),
    .sched_in_slot(sched_in_slot),
    .sched_in_entry(sched_in_entry),
    .sched_out_valid(sched_out_valid),
    .sched_out_hop(sched_out_hop),
    .sched_out_slot(sched_out_slot),
    .sched_out_entry(sched_out_entry),
    .req_in_valid(req_in_valid),
    .req_in_slot(req_in_slot),
    .req_in_index(req_in_index),
    .req_out_valid(req_out_valid),
    .req_out_slot(req_out_slot),
    .req_out_index(req_out_index),
    .request(request),
    .request_index(request_index),
    .grant(grant),
    .deliver(deliver)
  );

endmodule
