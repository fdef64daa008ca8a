source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pdn_pads.tcl
set level [flow_env LEVEL]
source [file dirname [info script]]/../$level/config.tcl

set sdc [flow_env SDC]
set reports [flow_env REPORTS_DIR]
set output [flow_env OUT]
set stem [file rootname $output]

set flow_corners {ss ff}
read_platform $flow_corners [level_macros $level $flow_corners]
read_checkpoint [flow_env IN]
set_platform_rc
puts "finish: [remove_m3_pad_guards] pad guards taken off"

# fill
# fillers only, since decaps placed after routing can break spacing to wires,
# and of every Vt, since a gap takes the implant of its neighbours
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal after fill: $message"
}
check_supplies
check_macros

# every signal net routed
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  stage_fail "[llength $unrouted] nets have no wires: [join [lrange $unrouted 0 19] {, }]"
}

# physical-only cells stay out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_checkpoint $output
write_verilog -remove_cells $physical_cells $stem.v.partial
file rename -force $stem.v.partial $stem.v
write_def $stem.def

# stream out
# KLayout reads the LEFs of the .lyt relative to the DEF's folder, and streams
# a layout without vias, with warnings only, when they are not found there
set lyt $stem.lyt
set lef_files [concat [list $tech_lef] $cell_lefs]
if {$level eq "fei_top"} {
  lappend lef_files $tile_views_dir/fei_tile.lef $fakeram_lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$lef_files --reference-dir [file dirname $stem.def]
set gds_files {}
foreach flavour $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
if {$level eq "fei_top"} {
  lappend gds_files $build_dir/fei_tile/final.gds
}
# the schedule memory is an abstract without a layout
set allow_empty [expr {$level eq "fei_top" ? "fakeram.*" : ""}]
set ::env(GDS_ALLOW_EMPTY) $allow_empty
if {[catch {exec klayout -zz -rd design_name=$level -rd in_def=$stem.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
  -rd out_file=$stem.partial.gds -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} log]} {
  stage_fail "stream out failed:\n$log"
}
set file [open $reports/final.stream.log w]
puts $file $log
close $file
# the DEF's 1000 units a micron against the kit's finer layout grid is the
# one warning expected
set stream_faults {}
foreach line [split $log "\n"] {
  if {[string match "*DEF UNITS does not match reader DBU*" $line]} continue
  if {$allow_empty ne "" && [regexp "LEF Cell '$allow_empty' ignored. Matches GDS_ALLOW_EMPTY" $line]} continue
  if {[regexp {ERROR|[Ww]arning|[Ee]rror} $line]} {
    lappend stream_faults $line
  }
}
if {[llength $stream_faults]} {
  stage_fail "stream out reported:\n[join [lrange $stream_faults 0 19] \n]"
}
file rename -force $stem.partial.gds $stem.gds
file delete $stem.def $lyt

# final timing, with scan_en free as in the earlier stages
set ::clock_tree_built 1
read_flow_constraints $sdc
check_constraints
read_extracted $flow_corners $stem.spef
read_flow_constraints $sdc

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set insertion {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  dict for {corner time} $corners {
    dict lappend insertion $corner [sta::time_sta_ui $time]
  }
}

set file [open $reports/final.txt w]
puts $file "$level final, extracted parasitics, propagated clocks, scan_en free"
puts $file ""
puts $file [format "%-32s %10d" "cells (without taps and fill)" $cells]
puts $file [format "%-32s %10.1f" "cell area with taps (um2)" $cell_area]
puts $file [format "%-32s %10.1f" "utilization (%)" [expr {100 * $cell_area / $core_area}]]
puts $file [format "%-32s %10.1f" "setup wns at SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $file [format "%-32s %10.1f" "setup tns at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $file [format "%-32s %10.1f" "hold wns at FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts $file [format "%-32s %10.1f" "hold tns at FF (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]]
foreach corner $flow_corners {
  set times [dict get $insertion $corner]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%-32s %s" "insertion at [string toupper $corner] (ps)" [format "%.1f to %.1f, mean %.1f" $low $high $mean]]
  puts $file [format "%-32s %10.1f" "register skew at [string toupper $corner] (ps)" [expr {$high - $low}]]
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.txt

set file [open $reports/final.txt]
puts [read $file]
close $file
