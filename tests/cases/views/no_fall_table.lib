library (case) {
  cell ("blk") {
    pin("d") {
      direction : input;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000,  4.00000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("2.00000,  4.00000");
          values("8.00000,12.00000");
        }
        fall_transition(template_1) {
          index_1("2.00000,  4.00000");
          values("7.00000,11.00000");
        }
      }
    }
  }
}
