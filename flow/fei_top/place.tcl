source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_platform {ss} [level_macros fei_top {ss}]
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints [flow_env SDC]
check_macros

# port buffers
# buffer_ports skips scan_en and test_mode, which case analysis holds, and
# the clocks, which get their tree later
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer_cell -net $port -buffer_name ${port}_port_buffer
}

# global placement
global_placement -density $place_density

# electrical repair
# scan_en and test_mode switch between the modes, so their trees are repaired
# with the case analysis lifted, and it is set again as the functional
# constraints set it only after the ties are split, so that the timer finds
# the constants of the new ties along with it
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# new buffers join the supplies before the checks
global_connect
check_supplies
check_macros

check_constraints

write_checkpoint [flow_env OUT]

source [file dirname [info script]]/report.tcl
