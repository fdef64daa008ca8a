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

# scan enable tree
# scan_en reaches every scan flop and the test enable of every clock gate,
# about 9,700 pins. Left to the repair below, its tree was rebuilt by each
# later repair and routed long, and the clock gates' SE pins missed the slew
# limit after routing. It is built here instead, from the placed loads: a
# leaf buffer for each group of 40 neighbouring loads in a column of the
# core, a trunk buffer for each half column, and one root buffer at the
# middle of the core, fed by the port buffer.
set scan_net NULL
foreach iterm [[$block findNet scan_en] getITerms] {
  set scan_net [[[$iterm getInst] findITerm Y] getNet]
}
set dbu [$block getDbUnitsPerMicron]
set columns 8
set column_width [expr {double([$core dx]) / $columns}]
set column_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {min($columns - 1, int(($x * $dbu - [$core xMin]) / $column_width))}]
  dict lappend column_loads $column [list $y $x "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
}

# one buffer in front of a group of {y x pin} loads, at their centre
proc buffer_group {group cell name} {
  set pins [lmap load $group {sta::find_pin [lindex $load 2]}]
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
  insert_buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
    -buffer_cell $cell -buffer_name $name -location [list $x $y]
  # the new buffer's name carries a number after the one given
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  return [list $y $x $buffer/A]
}

set half_height [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set leaves 0
set trunk_loads {}
dict for {column loads} $column_loads {
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 40} {
    set group [lrange $loads $first [expr {$first + 39}]]
    set leaf [buffer_group $group [cell_name BUFx4 L] scan_en_leaf_$leaves]
    set half [expr {[lindex $leaf 0] < $half_height ? "south" : "north"}]
    dict lappend trunk_loads [list $column $half] $leaf
    incr leaves
  }
}
set trunks 0
set root_loads {}
dict for {key group} $trunk_loads {
  lappend root_loads [buffer_group $group [cell_name BUFx12f L] scan_en_trunk_$trunks]
  incr trunks
}
buffer_group $root_loads [cell_name BUFx16f L] scan_en_root
puts "scan enable tree: $leaves leaf buffers, $trunks trunk buffers and one root"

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
# optimize_mirroring is left out here and in every later stage. Run twice
# in the tree stage from one database at one thread count, it mirrored
# 17,489 cells and then 17,490, so no stage after it repeated.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# new buffers join the supplies before the checks
global_connect
check_supplies
check_macros
check_constraints

write_checkpoint [flow_env OUT]
