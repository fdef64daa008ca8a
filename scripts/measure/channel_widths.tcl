# widths of the channels between neighbouring tiles of the strip, and of the
# strip from the last tile to the east edge of the die
#   DB=build/fei_top/final.odb openroad -exit -no_splash -threads 1 scripts/measure/channel_widths.tcl
# The west end holds the top region (head, arbiter, memories), not a channel.
set limit 12.0

try {
  if {![file exists $::env(DB)]} {
    error "$::env(DB) does not exist"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fei_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  if {[llength $tiles] != 8} {
    error "[llength $tiles] tile macros in $::env(DB), not 8"
  }
  set tiles [lsort -integer -index 0 $tiles]

  set gaps {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    lappend gaps [list "[lindex $west 2] to [lindex $east 2]" [expr {double([lindex $east 0] - [lindex $west 1]) / $dbu}]]
  }
  set last [lindex $tiles end]
  lappend gaps [list "[lindex $last 2] to the die edge" [expr {double([[$block getDieArea] xMax] - [lindex $last 1]) / $dbu}]]
} on error {message} {
  puts "measure channels: cannot run ($message)"
  exit 2
}

set widest 0.0
foreach gap $gaps {
  lassign $gap name width
  if {$width <= 0.0} {
    puts "measure channels: cannot run ($name overlaps by [format %.3f [expr {-$width}]] um)"
    exit 2
  }
  puts [format "  %-28s %.3f um" $name $width]
  set widest [expr {max($widest, $width)}]
}
set verdict [expr {$widest <= $limit ? "pass" : "miss"}]
puts [format "measure channels: widest %.3f um (target at most %.0f um): %s" $widest $limit $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
