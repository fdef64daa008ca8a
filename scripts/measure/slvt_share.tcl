# share of SLVT cells among a level's own standard cells
#   DB=build/fei_tile/final.odb openroad -exit -no_splash -threads 1 scripts/measure/slvt_share.tcl
set limit 28.0

try {
  if {![file exists $::env(DB)]} {
    error "$::env(DB) does not exist"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]

  # macros, taps, fill and decaps are left out
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      error "[$master getName] has no threshold suffix"
    }
    dict incr counts $flavour
  }
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$total == 0} {
    error "no standard cells in $::env(DB)"
  }
} on error {message} {
  puts "measure slvt: cannot run ($message)"
  exit 2
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "pass" : "miss"}]
puts [format "cells of [$block getName]: %d SLVT, %d LVT, %d RVT" [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
puts [format "measure slvt: %.2f%% of %d cells in [$block getName] (target at most %.0f%%): %s" $share $total $limit $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
