source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_platform {ss}
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints [flow_env SDC]
check_constraints
check_macros

# port buffers
# buffer_ports skips scan_en, which case analysis holds
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
insert_buffer -buffer_cell $port_buffer_cell -net scan_en -buffer_name scan_en_port_buffer

# the outline must hold the netlist before the placer tries
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization > $place_density - 0.05} {
  stage_fail [format "cells fill %.1f%% of the core, too close to the placement density of %.0f%%: the outline is too small for this netlist" [expr {100 * $utilization}] [expr {100 * $place_density}]]
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# electrical repair
# Repair skips nets that case analysis holds constant, which would leave the
# scan_en tree unbuffered, so the case is lifted while it runs. Setting it
# again after the tie repair also makes the timer see the new tie cells as
# constants.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H
set_case_analysis 0 [get_ports scan_en]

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
