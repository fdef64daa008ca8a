source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pdn_pads.tcl
set level [flow_env LEVEL]
source [file dirname [info script]]/../$level/config.tcl
# the level's router bounds, kept apart from its config so that changing
# them reruns the routing stages alone
set route_options [file dirname [info script]]/../$level/route_options.tcl
if {[file exists $route_options]} {
  source $route_options
}

set sdc [flow_env SDC]
set reports [flow_env REPORTS_DIR]
set output [flow_env OUT]

set flow_corners {ss ff}
read_platform $flow_corners [level_macros $level $flow_corners]
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "route: [guard_m3_pads] M3 pads guarded"

# scan_en free, as in the tree stage
set ::clock_tree_built 1
read_flow_constraints $sdc
check_constraints

# global route, returning the total overflow
# global_route stops on any overflow unless told to allow it, and prints
# its congestion table only when verbose and never for an incremental route
proc route_globally {args} {
  utl::teeStringBegin
  set code [catch {global_route -verbose {*}$args} message]
  set log [utl::teeStringEnd]
  if {$code} {
    stage_fail "global routing failed: $message"
  }
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    if {"-end_incremental" ni $args} {
      stage_fail "global routing printed no congestion report"
    }
    set overflow 0
  }
  return $overflow
}

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
set overflow [route_globally -congestion_iterations 50 -congestion_report_file $reports/route.congestion.rpt]
if {$overflow} {
  stage_fail "global routing leaves an overflow of $overflow"
}
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, under the parasitics loaded then. A
# register picked under one set of parasitics can sit far from the mean under
# the next (on the top, 870 ps against a mean of 694 ps at SS once global
# route replaced the placement estimates), so the SDC is read again after
# each new set of parasitics, here and in the later stages.
read_flow_constraints $sdc
set before_repair [list [worst_slack ss max] [total_slack ss max] [worst_slack ff min]]

# repair on global-route parasitics
# extracted slews read up to 20% above the estimates on the long scan_en
# branches, so the slew limit keeps a margin
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_flow_constraints $sdc
repair_timing -setup -setup_margin 10 -verbose
# a hold pass stops on the paths that need several buffers, and a second
# pass takes them further
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -verbose
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $reports/route.congestion.rpt]
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal after repair: $message"
}
global_connect

estimate_parasitics -global_routing
read_flow_constraints $sdc
set after_repair [list [worst_slack ss max] [total_slack ss max] [worst_slack ff min]]

# detailed routing only starts with timing nearly met: setup at SS no worse
# than -20 ps and hold at FF no worse than -10 ps on the global route
proc outside_bound {slacks} {
  return [expr {[lindex $slacks 0] < -20 || [lindex $slacks 2] < -10}]
}
# The last legalization and incremental global route can undo part of the
# repair: on the top of a clean build, a repair that had left no endpoint
# under its hold margin read -13.1 ps of hold at FF after them, on a scan
# shift path whose launching and capturing clocks arrive 90 ps apart. A
# route outside the bound gets up to two more rounds of repair, each
# legalized and routed again incrementally, before the stage gives up.
set extra_rounds 0
while {!$overflow && [outside_bound $after_repair] && $extra_rounds < 2} {
  incr extra_rounds
  puts [format "global route: setup %.1f ps, hold %.1f ps outside the bound, repair round %d" [lindex $after_repair 0] [lindex $after_repair 2] [expr {$extra_rounds + 1}]]
  repair_timing -setup -setup_margin 10 -verbose
  repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -verbose
  global_route -start_incremental
  detailed_placement
  set overflow [route_globally -end_incremental -congestion_report_file $reports/route.congestion.rpt]
  if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal after repair round [expr {$extra_rounds + 1}]: $message"
  }
  global_connect
  estimate_parasitics -global_routing
  read_flow_constraints $sdc
  set after_repair [list [worst_slack ss max] [total_slack ss max] [worst_slack ff min]]
}
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route.global.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route.global.hold.txt
puts [format "global route: overflow %d, setup wns %.1f ps tns %.1f ps at SS, hold wns %.1f ps at FF" $overflow {*}$after_repair]

if {$overflow} {
  stage_fail "global routing leaves an overflow of $overflow after repair"
}
if {[outside_bound $after_repair]} {
  write_checkpoint [file rootname $output].global.odb
  stage_fail [format "timing is too far from closure for detailed routing: setup %.1f ps, hold %.1f ps" [lindex $after_repair 0] [lindex $after_repair 2]]
}
check_supplies
write_checkpoint [file rootname $output].global.odb

# detailed route
# A level may bound the router's iterations (route_iterations in its
# route_options.tcl).
# The route is then written with the violations it has left, which route.txt
# counts and sign-off judges.
set bounded [info exists route_iterations]
set iteration_limit [expr {$bounded ? [list -droute_end_iter $route_iterations] : {}}]
utl::teeStringBegin
set code [catch {detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$iteration_limit} message]
set log [utl::teeStringEnd]
if {$code} {
  stage_fail "detailed routing failed: $message"
}
set violations ""
foreach line [split $log "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  stage_fail "detailed routing printed no violation count"
}
if {$violations && !$bounded} {
  write_checkpoint [file rootname $output].drc.odb
  stage_fail "detailed routing ends with $violations violations, see $reports/route.drc.rpt"
}
if {$violations} {
  puts "route: $violations violations left after $route_iterations router iterations, see $reports/route.drc.rpt"
}

# the router's patches go with extraction, so the database is written first
write_checkpoint $output

# summary on extracted parasitics
read_extracted $flow_corners [file rootname $output].spef
read_flow_constraints $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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

set file [open $reports/route.txt w]
puts $file "$level route, propagated clocks"
puts $file ""
puts $file [format "%-36s %10d" "cells (without taps)" $cells]
puts $file [format "%-36s %10.1f" "cell area with taps (um2)" $cell_area]
puts $file [format "%-36s %10.1f" "utilization (%)" [expr {100 * $cell_area / $core_area}]]
puts $file [format "%-36s %10d" "global route overflow" $overflow]
puts $file [format "%-36s %10d" "detailed route violations" $violations]
puts $file ""
puts $file [format "%-36s %10s %10s %10s" "" "global" "repaired" "extracted"]
puts $file [format "%-36s %10.1f %10.1f %10.1f" "setup wns at SS (ps)" [lindex $before_repair 0] [lindex $after_repair 0] [worst_slack ss max]]
puts $file [format "%-36s %10.1f %10.1f %10.1f" "setup tns at SS (ps)" [lindex $before_repair 1] [lindex $after_repair 1] [total_slack ss max]]
puts $file [format "%-36s %10.1f %10.1f %10.1f" "hold wns at FF (ps)" [lindex $before_repair 2] [lindex $after_repair 2] [worst_slack ff min]]
puts $file [format "%-36s %10s %10s %10.1f" "hold wns at SS (ps)" "" "" [worst_slack ss min]]
puts $file ""
foreach corner $flow_corners {
  set times [dict get $insertion $corner]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%-36s %s" "insertion at [string toupper $corner] (ps)" [format "%.1f to %.1f, mean %.1f" $low $high $mean]]
  puts $file [format "%-36s %10.1f" "register skew at [string toupper $corner] (ps)" [expr {$high - $low}]]
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.electrical.txt

set file [open $reports/route.txt]
puts [read $file]
close $file
