# floorplan
set die_area {0 0 83.808 209.52}
set site asap7sc7p5t
set tap_distance 25

# keep-out between the die edge and the rows, room for the pins to escape
set edge_keepout 1.08

# pins
set data_pin_layers {M3 M5}
set side_pin_layers {M4}
set pin_length 0.2
set pin_edge_margin 1.0
set pin_strap_clearance 0.1

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 0.513
set supply_pin_layer M6

# placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# ECO margins: eco_margins.tcl, an input of the ECO stage alone
