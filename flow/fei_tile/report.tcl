source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

set summary [flow_env OUT]
set reports [file dirname $summary]
set stage [file rootname [file tail $summary]]

read_platform {ss}
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints [flow_env SDC]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and area
set counts {cells 0 flops 0 clock_gates 0 buffers 0 taps 0}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

# worst paths at SS, one for each pair of start and end buses
# the stage is read from the register name (sN_, g_stage[N], u_sN) or is
# the unit that holds the register
proc pipeline_stage {name} {
  if {[regexp {(?:^|\.)s(\d)_} $name -> stage] || [regexp {g_stage\[(\d)\]} $name -> stage] || [regexp {\.u_s(\d)\.} $name -> stage]} {
    return S$stage
  }
  if {![string match *.* $name]} {
    return [expr {[string match *_reg* $name] ? "tile" : "port"}]
  }
  return [lindex [split $name .] 0]
}

proc path_table {count} {
  set rows {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [regsub -all {\[\d+\]} "$start $end" {[*]}]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set stages "[pipeline_stage $start] -> [pipeline_stage $end]"
    lappend rows [format "%8.1f  %-16s  %-48s  %s" [get_property $path slack] $stages $start $end]
    if {[llength $rows] == $count} break
  }
  return $rows
}

set file [open $summary w]
puts $file "fei_tile $stage at SS, estimated parasitics"
puts $file ""
puts $file [format "%-28s %10d" "cells (without taps)" [dict get $counts cells]]
puts $file [format "%-28s %10d" "flops" [dict get $counts flops]]
puts $file [format "%-28s %10d" "clock gates" [dict get $counts clock_gates]]
puts $file [format "%-28s %10d" "buffers" [dict get $counts buffers]]
puts $file [format "%-28s %10d" "taps and end caps" [dict get $counts taps]]
puts $file [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $file [format "%-28s %10.1f" "core area (um2)" $core_area]
puts $file [format "%-28s %10.1f" "utilization (%)" $utilization]
puts $file [format "%-28s %10.1f" "setup wns (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-28s %10.1f" "setup tns (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-28s %10.1f" "hold wns, ideal clock (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file ""
puts $file "worst paths, one for each pair of buses (slack ps, stages, start, end)"
foreach row [path_table 10] {
  puts $file $row
}
close $file

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
report_cell_usage -verbose -file $reports/$stage.cells.txt

# layout picture, cells coloured by unit
write_def $reports/$stage.def
exec python3 [file dirname [info script]]/../scripts/picture.py $reports/$stage.def $reports/$stage.png 240 {*}$cell_lefs
file delete $reports/$stage.def

set file [open $summary]
puts [read $file]
close $file
