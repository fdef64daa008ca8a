source [file dirname [info script]]/common.tcl
set level [flow_env LEVEL]
source [file dirname [info script]]/../$level/config.tcl

# detailed routing alone, from a saved global route, for a bounded number of
# router iterations; the result is written even with violations, so that a
# first pass can go on to GDS and sign-off while the router's misses are
# counted there
set reports [flow_env REPORTS_DIR]
set iterations [flow_env ITERATIONS]
set flow_corners {ss ff}
read_platform $flow_corners [level_macros $level $flow_corners]
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

utl::teeStringBegin
set code [catch {detailed_route -output_drc $reports/route_detail.drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1} message]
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
write_checkpoint [flow_env OUT]
puts "route_detail: $violations violations after $iterations iterations"
