# pdngen lands its via stacks on M3 pads 34 nm tall, and a pad's short sides
# must stand 25 nm from the side of a wire, where the technology LEF gives the
# router 18 nm. Stretched along M3 past 36 nm, the sides count as long, for
# which 18 nm is the rule.
proc stretch_m3_pads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M3]
  set short [expr {round(0.036 * $dbu)}]
  set height [expr {round(0.054 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set pads {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] > $short} continue
        lappend pads [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
      foreach pad $pads {
        lassign $pad box x0 y0 x1 y1 type
        odb::dbSBox_destroy $box
        set low [expr {$y0 - ($height - ($y1 - $y0)) / 2}]
        odb::dbSBox_create $swire $layer $x0 $low $x1 [expr {$low + $height}] $type
        incr count
      }
    }
  }
  return $count
}

# The router keeps a wire's end 18 nm from a pad's long side, and the rule is
# 25 nm, so each pad gets a routing obstruction 7 nm taller at both ends for
# the route and its ECOs. The obstructions are taken off before the level is
# written out.
set pad_guard_um 0.007

proc guard_m3_pads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M3]
  set margin [expr {round($::pad_guard_um * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] <= [$box getDY]} continue
        odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $margin}] \
          [$box xMax] [expr {[$box yMax] + $margin}]
        incr count
      }
    }
  }
  return $count
}

proc remove_m3_pad_guards {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  return $count
}
