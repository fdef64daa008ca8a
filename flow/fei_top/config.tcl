# strip
set site asap7sc7p5t
set column_grid 0.432
set channel_width 10.0
set tile_left 103.248
set east_margin 4.0
set band_rows 22
set halo_rows 2
set margin_rows 2

# memories, west to east
set memory_columns {{0 1 2} {3 4 5} {6 7}}
set memory_orients {MY MY MY}
# the least gap beside a column's pins for the logic that meets them
set head_logic_width 15.0
set memory_pin_keepout 2.0
# space between two memories of a column (um, a multiple of the M4 pitch):
# abutted, the upper memory's lowest M4 pin stood 0.048 um above the lower
# one's obstruction, and each of the five abutments kept an M4 spacing
# violation after detailed routing
set memory_stack_gap 0.96
# clock tree: a memory's clock pin may come this much after the registers'
# mean at SS (ps) before it is fed from higher up the tree; a late memory
# clock takes hold buffers on the memory inputs
set memory_clock_late 20
# clock tree: a clock gate's root buffer stands at most this far from the
# gate (um), and a register on a port at most this far from the registers'
# mean at SS (ps), half the sign-off limit of 50 ps
set gate_reach 5.0
set port_register_skew 25

# taps
set tap_distance 25
set tap_halo_x 0.54
set bare_row_tap_step 20.0

# scan chains of the top's own flops: scan_in and scan_out bits 200 to 204
# on core_clk, 205 to 207 on ring_clk
set scan_chain_clocks {core_clk 5 ring_clk 3}

# clock tree: the tiles' registers lead the top's mean arrival by this much
# at FF (ps), on the placement estimates of the tree stage
# The tiles register the generator inputs at their pins, so the inputs' setup
# into the tiles keeps about 300 ps and no longer sets the balance. What is
# left is hold at FF on both sides: into the tiles' input registers and out
# of the tiles' output registers to the PCS ports, both counted from the
# top's mean. On the tree stage's estimates at a lag of 4.8 ps, the inputs
# missed hold by 37.6 to 58.0 ps and the PCS outputs kept 86.8 ps, so a lead
# of 55 ps leaves both sides positive; the ECO stage takes the balance again
# from the extracted slacks.
set tile_lead 55

# pins
set west_pin_layer M4
set west_pin_start 2.016
set west_pin_pitch 0.384
set clock_pin_layer M5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_region_pitch 5.4
set m5_pin_clearance 0.05
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 5.4
set m7_strap_offset 2.0
set m8_strap_width 1.6
set m8_strap_spacing 1.6
set m8_strap_pitch 10.8
set m8_strap_offset 4.0
set m9_strap_width 1.6
set m9_strap_spacing 2.4
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0

# placement
# At 0.55 the head's logic packed into the middle of the gap east of the
# second memory column (x 50 to 70 um, y 80 to 120 um), and 4,558 of the
# detailed router's 4,931 violations after its second iteration lay there,
# on M2 to M4, while the top region's rows are 5.7% used. At 0.30 the same
# logic takes almost twice the rows.
set place_density 0.30
set signal_layers M2-M7
set clock_layers M4-M7
