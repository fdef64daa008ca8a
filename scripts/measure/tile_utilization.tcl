# utilization of the tile's core by standard cells and taps, fill and decaps left out
#   DB=build/fei_tile/final.odb openroad -exit -no_splash -threads 1 scripts/measure/tile_utilization.tcl
# The target is stated to the whole percent, so it is met from 51.5% up to 52.5%.
set target 52.0

try {
  if {![file exists $::env(DB)]} {
    error "$::env(DB) does not exist"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block getName] ne "fei_tile"} {
    error "$::env(DB) holds [$block getName], not fei_tile"
  }

  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
      CORE_SPACER {}
      CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
      default { set cell_area [expr {$cell_area + $area}] }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cell_area == 0.0 || $core_area == 0.0} {
    error "no cells or no core in $::env(DB)"
  }
} on error {message} {
  puts "measure tile_utilization: cannot run ($message)"
  exit 2
}

set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
set verdict [expr {abs($utilization - $target) < 0.5 ? "pass" : "miss"}]
puts [format "cells %.1f um2, taps %.1f um2, core %.1f um2" $cell_area $tap_area $core_area]
puts [format "measure tile_utilization: %.1f%% (target %.0f%%): %s" $utilization $target $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
