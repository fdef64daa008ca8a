module sched_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  // chip enables of the schedule memories, port 0 in bit 0
  wire [7:0] enables = {
    fei_tb.dut.u_ram7.ce_in,
    fei_tb.dut.u_ram6.ce_in,
    fei_tb.dut.u_ram5.ce_in,
    fei_tb.dut.u_ram4.ce_in,
    fei_tb.dut.u_ram3.ce_in,
    fei_tb.dut.u_ram2.ce_in,
    fei_tb.dut.u_ram1.ce_in,
    fei_tb.dut.u_ram0.ce_in
  };

  // The bench holds hold_data high while it drives its traffic, so the load
  // is counted over that window alone and the register writes before it are
  // left out.
  wire traffic = fei_tb.hold_data;

  longint cycles = 0;
  longint traffic_cycles = 0;
  longint enabled [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint traffic_enabled [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge fei_tb.core_clk) begin
    cycles <= cycles + 1;
    if (traffic) traffic_cycles <= traffic_cycles + 1;
    for (int k = 0; k < 8; k++) begin
      if (enables[k]) enabled[k] <= enabled[k] + 1;
      if (enables[k] && traffic) traffic_enabled[k] <= traffic_enabled[k] + 1;
    end
  end

  final begin
    for (int k = 0; k < 8; k++) begin
      $display("sched_monitor: memory %0d enabled in %0d of %0d cycles, %0d of %0d with traffic",
               k, enabled[k], cycles, traffic_enabled[k], traffic_cycles);
    end
  end

endmodule
