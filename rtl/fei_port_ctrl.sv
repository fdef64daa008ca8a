module fei_port_ctrl (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_in,
  output logic rst,
  input  logic port_en,
  input  logic drain_done,
  input  logic empty,
  output logic gen_ready,
  output logic drain,
  output logic clear,
  output logic root_enable,
  output logic draining,
  output logic stopped
);

  logic reset_enable;
  logic reset_clk;
  logic flushing;

  // reset chain
  assign reset_enable = rst_in | rst;

  fei_clock_gate reset_gate (
    .clk(clk),
    .enable(reset_enable),
    .test_enable(scan_en),
    .gated_clk(reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    rst <= rst_in;
  end

  // enable and disable sequence
  // the output flags double as the state, and after reset all of them are
  // low except root_enable
  assign flushing = drain & ~gen_ready & root_enable;
  assign draining = drain & root_enable;
  assign stopped = ~root_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
      clear <= 1'b0;
      root_enable <= 1'b1;
    end else begin
      drain <= drain ? ~(stopped & port_en) : gen_ready & ~port_en;
      clear <= stopped & port_en;
      root_enable <= root_enable ? ~(flushing & empty) : port_en;
    end
  end

  // ready falls at the edge that raises the tile's reset
  always_ff @(posedge clk) begin
    if (rst | rst_in) begin
      gen_ready <= 1'b0;
    end else begin
      gen_ready <= drain ? gen_ready & ~drain_done : 1'b1;
    end
  end

endmodule
