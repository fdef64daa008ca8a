# The top as its own sign-off times it, with the tiles as macros through
# their views: the worst setup and hold slack at each tile pin in the
# functional mode, at one corner a session, for the comparison with flat
# timing (scripts/boundary_agreement.py).
#   CORNER, REPORTS_DIR; TOP_ODB, TOP_SPEF and TILE_VIEWS default to the build
# The budgets' reference register is chosen by the sign-off's own
# at_mean_arrival, which the SDC calls, and is written beside the slacks.
source flow/scripts/common.tcl

set corner [flow_env CORNER]
if {$corner ni {ss ff}} {
  stage_fail "boundary views: corner $corner is not ss or ff"
}
set reports [flow_env REPORTS_DIR]
set top_odb [flow_env TOP_ODB $build_dir/fei_top/final.odb]
set top_spef [flow_env TOP_SPEF $build_dir/fei_top/final.spef]
set views [flow_env TILE_VIEWS $tile_views_dir]
set sdc constraints/fei_top.func.sdc
foreach input [list $top_odb $top_spef $views/fei_tile_$corner.lib $sdc] {
  if {![file exists $input]} {
    stage_fail "boundary views: $input is missing"
  }
}
file mkdir $reports

set_thread_count [flow_env NUM_THREADS 4]
read_checkpoint $top_odb
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $fakeram_lib
read_liberty -corner $corner $views/fei_tile_$corner.lib
read_spef -corner $corner $top_spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

set tiles {}
for {set port 0} {$port < 8} {incr port} {
  set tile [get_cells -quiet u_tile$port]
  if {$tile eq "" || [get_property $tile ref_name] ne "fei_tile"} {
    stage_fail "boundary views: fei_top has no tile instance u_tile$port"
  }
  lappend tiles $tile
}
set file [open $reports/views_func_$corner.boundary.txt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ","] clock pin
  puts $file "reference $clock $pin"
}
set pins 0
foreach pin [get_pins -of_objects $tiles] {
  if {[get_property $pin direction] ni {input output}} continue
  if {[get_property $pin lib_pin_name] eq "core_clk"} continue
  set fields [list [get_full_name $pin] [get_property $pin direction]]
  foreach properties {{slack_max_rise slack_max_fall} {slack_min_rise slack_min_fall}} {
    set worst ""
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
    lappend fields [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
  }
  puts $file [join $fields " "]
  incr pins
}
close $file
puts "boundary views $corner: $pins tile pins"
