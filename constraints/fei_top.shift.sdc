# times in ps, capacitances in fF

# both clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# scan_en is 1 while the chains shift, which selects the scan input of every
# scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 while the chains shift, so both resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# neighbouring arrays and the host
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the schedule memory has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# every port has half the shift period each way
# The budgets count from the mean clock arrival at the top's own registers.
# Flat timing links the tiles in as modules, whose registers would move that
# mean, so its script names the top's own register nearest the mean instead.
source /opt/signoff/sdc.tcl
if {[info commands top_register_reference] ne ""} {
  set core_outside [top_register_reference core_clk]
  set ring_outside [top_register_reference ring_clk]
} else {
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
}
set ring_inputs [get_ports {ring_in_data[*] ring_in_sop ring_in_valid ring_rst_n}]
set ring_outputs [get_ports {ring_in_ready ring_out_*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
# scan bits 205 to 207 are the chains of the head's ring-clock flops
set ring_scan_inputs [get_ports {scan_in[205] scan_in[206] scan_in[207]}]
set ring_scan_outputs [get_ports {scan_out[205] scan_out[206] scan_out[207]}]
set_input_delay {*}$ring_outside -max 5000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
set core_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[lsearch -exact $ring_scan_inputs $port] < 0} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[lsearch -exact $ring_scan_outputs $port] < 0} {
    lappend core_scan_outputs $port
  }
}
set core_inputs [concat [get_ports {gen*_data[*] gen*_valid core_rst_n scan_en test_mode}] $core_scan_inputs]
set core_outputs [concat [get_ports {pcs*_data[*] pcs*_valid gen*_ready}] $core_scan_outputs]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# crossings between the clocks, which stay asynchronous while shifting
# the synchronizer flops are not scanned, so Gray pointers and ring queue
# words still reach them, and they keep the functional bound of one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same bound from the core side into the ring side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# each reset pin also asserts the other domain's reset synchronizer at once;
# its bound counts from the port, after its 5 ns input delay and the mean
# clock arrival that the input delay refers to; the whole path from the pin
# to the other side's queue registers is held to one core period from the pin
# by the reset path check of flat timing
set_max_delay 8000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]
# the same for the ring reset into the core side
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
# the synchronizers sample at any phase, so no hold check applies across the clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# likewise from the core side into the ring side
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
