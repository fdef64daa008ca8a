source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../scripts/pdn_pads.tcl

read_checkpoint [flow_env IN]
set_thread_count [flow_env NUM_THREADS 4]
set reports [flow_env REPORTS_DIR]
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set tiles {}
set pin_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fei_tile"} {
    lappend tiles [list [um [$box xMin]] $inst]
  } elseif {$master eq "fakeram_256x64"} {
    lappend pin_edges [um [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
  }
}
set tiles [lsort -real -index 0 $tiles]
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_left [lindex $tiles 0 0]
set tile_bottom [um [[[lindex $tiles 0 1] getBBox] yMin]]
set tile_pitch [expr {[lindex $tiles 1 0] - $tile_left}]

# pitch and first value of an evenly spaced list, or fail
proc periodic {values what tolerance} {
  set first [lindex $values 0]
  set pitch [expr {([lindex $values end] - $first) / ([llength $values] - 1)}]
  set index 0
  foreach value $values {
    if {abs($value - $first - $index * $pitch) > $tolerance} {
      stage_fail "pdn: $what are not evenly spaced ($value against $first + $index x $pitch)"
    }
    incr index
  }
  return [list $pitch $first]
}

# band straps in the gaps that the tile leaves between its edge pins
# the tile's data pins sit between its own M5 straps, so the band straps take
# the same gaps and the wires from the port buffers run straight to the pins
set edge_pins {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < 1.0 || $y > $tile_height - 1.0} {
        lappend edge_pins [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set edge_pins [lsort -real -index 0 $edge_pins]
set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set gaps {}
set centres {}
set reach [lindex $edge_pins 0 1]
foreach pin [lrange $edge_pins 1 end] {
  lassign $pin low high
  if {$low - $reach >= $pair + 2 * $m5_pin_clearance} {
    lappend gaps [list $reach $low]
    lappend centres [expr {($low + $reach) / 2.0}]
  }
  set reach [expr {max($reach, $high)}]
}
if {[llength $gaps] < 4} {
  stage_fail "pdn: only [llength $gaps] gaps for band straps between the tile's edge pins"
}
lassign [periodic $centres "gaps between the tile's edge pins" 0.2] gap_pitch first_gap
set index 0
foreach gap $gaps {
  set centre [expr {$first_gap + $index * $gap_pitch}]
  if {$centre - $pair / 2.0 < [lindex $gap 0] + $m5_pin_clearance
      || $centre + $pair / 2.0 > [lindex $gap 1] - $m5_pin_clearance} {
    stage_fail "pdn: a band strap pair at $centre um does not clear the tile pins at $gap"
  }
  incr index
}

# the tile's M6 supply pins, which the M6 straps outside the tiles continue
set supply_rows {}
set power_rows {}
foreach mterm [$tile_master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend supply_rows [list [um [$box yMin]] [um [$box yMax]] $type]
      if {$type eq "POWER"} {
        lappend power_rows [um [$box yMin]]
      }
    }
  }
}
if {[llength [lsort -unique $power_rows]] < 2} {
  stage_fail "pdn: the tile has [llength $power_rows] M6 power straps"
}
set supply_rows [lsort -unique -real -index 0 [lsort -unique $supply_rows]]
lassign [periodic [lsort -unique -real $power_rows] "the tile's M6 power straps" 0.002] m6_pitch
lassign [lindex $supply_rows 0] m6_low m6_high m6_type
set m6_width [expr {$m6_high - $m6_low}]
set m6_spacing [expr {[lindex $supply_rows 1 0] - $m6_high}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 over the top region, clear of the memories' pin edges
# an offset places the centre of a set's first strap, measured from the core
set first_of_pair [expr {($m5_strap_width - $pair) / 2.0}]
set region_straps [expr {int(($tile_left - $core_left - 1.0) / $m5_region_pitch)}]
set region_offset 0.5
set best 0.0
for {set offset 0.5} {$offset < $m5_region_pitch + 0.5} {set offset [expr {$offset + 0.054}]} {
  set nearest 1e9
  for {set strap 0} {$strap < $region_straps} {incr strap} {
    set low [expr {$core_left + $offset + $strap * $m5_region_pitch - $m5_strap_width / 2.0}]
    set high [expr {$low + $pair}]
    foreach edge $pin_edges {
      set distance [expr {$edge < $low ? $low - $edge : ($edge > $high ? $edge - $high : 0.0)}]
      set nearest [expr {min($nearest, $distance)}]
    }
  }
  if {$nearest > $best} {
    set best $nearest
    set region_offset $offset
  }
}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_region_pitch -offset $region_offset -number_of_straps $region_straps

# M5 over the bands in each tile's gaps
foreach tile $tiles {
  set offset [expr {[lindex $tile 0] + $first_gap + $first_of_pair - $core_left}]
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $gap_pitch -offset $offset -number_of_straps [llength $gaps]
}

# one M5 pair down each channel and the east end
set channel_centre [expr {$tile_left + $tile_width + ($tile_pitch - $tile_width) / 2.0}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $tile_pitch -offset [expr {$channel_centre + $first_of_pair - $core_left}] \
  -number_of_straps [llength $tiles]

# M6 on the tile's own pitch
set m6_centre [expr {$tile_bottom + ($m6_low + $m6_high) / 2.0 - $core_bottom}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [expr {fmod($m6_centre, $m6_pitch)}] \
  -starts_with [expr {$m6_type eq "POWER" ? "POWER" : "GROUND"}]

# M7 straps over everything, M8 mesh
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset

# bumps in a checkerboard, centred on the die
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# M9 mesh of two pairs under each bump column
# every pad then lands on two straps of its own net, whatever its row
set quarter [expr {$bump_pad / 4.0}]
foreach shift [list [expr {-1.5 * $quarter}] [expr {0.5 * $quarter}]] {
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $bump_pitch -offset [expr {$bump_x0 + $shift - $core_left}] -starts_with POWER
}

# vias
# V6 and V8 arrays at the pitch that the DRC deck wants, wider than pdngen's own
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# tiles take M7 on their M6 supply pins, memories take M5 on their M4 pins
# The tiles' halo keeps the core grid's straps 0.3 um from their edges. At
# 0.5 um the band straps on M5 began 217.04 um up, too close to the VSS rail
# at 217.08 um for the via stack's enclosure, and pdngen left that rail, the
# north band's lowest, and the south band's highest at 6.48 um without vias
# to M5: they were fed along M1 and M2 from the channels, and the top's VSS
# drop peaked on them (2.3% at sign-off). On the placed top, OpenROAD's own
# drop analysis at 326 mW read those rails 7.1 and 6.4 mV against 3.0 and
# 3.2 mV on the next VSS rails; at 0.3 um the vias stand and the bands' VSS
# peaks read 4.4 and 4.7 mV.
define_pdn_grid -name tiles -macro -cells fei_tile -voltage_domains CORE -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
stretch_m3_pads

# bump pins and feed points
# the pieces of a net's two straps under each of its pads become the net's
# block pins, and each piece gets three feed points for the drop analysis,
# kept on the wire where a strap ends inside the pad
proc m9_strap {net x} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box xMin] <= $x * $::dbu && [$box xMax] >= $x * $::dbu} {
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return {}
}
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net {VDD VSS} {
  set terminal($net) [odb::dbBTerm_create [$block findNet $net] $net]
  $terminal($net) setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $terminal($net) setIoType INOUT
  $terminal($net) setSpecial
}
set file [open $reports/bumps.tsv w]
puts $file "net\tx_um\ty_um"
set sources {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    puts $file [format "%s\t%.3f\t%.3f" $net $x $y]
    set shifts [expr {$net eq "VDD" ? [list -1.5 0.5] : [list -0.5 1.5]}]
    foreach shift $shifts {
      set strap_x [expr {$x + $shift * $quarter}]
      set strap [m9_strap $net $strap_x]
      if {$strap eq ""} {
        stage_fail "pdn: no $net strap on M9 under the bump at $x $y"
      }
      lassign $strap left bottom right top
      set low [expr {max($bottom, $y - $bump_pad / 2.0)}]
      set high [expr {min($top, $y + $bump_pad / 2.0)}]
      set pin [odb::dbBPin_create $terminal($net)]
      odb::dbBox_create $pin $m9 [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
      $pin setPlacementStatus FIRM
      foreach lift [list [expr {-1.5 * $quarter}] 0.0 [expr {1.5 * $quarter}]] {
        set point [expr {min(max($y + $lift, $low + $m9_strap_width / 2.0), $high - $m9_strap_width / 2.0)}]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point]
      }
    }
  }
}
close $file
set file [open $reports/power_sources.toml w]
foreach net {VDD VSS} {
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file

# every supply shape and pin on one grid, fed from the bumps
set misses 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} result] || !$result} {
    puts stderr "pdn: $net: $result"
    incr misses
  }
}
if {$misses} {
  stage_fail "pdn: the grid leaves supply shapes or pins unconnected (see $reports/grid_*.rpt)"
}

set file [open $reports/pdn.txt w]
puts $file [format "band straps: %d pairs a tile at %.3f um from the tile edge, pitch %.3f um" \
  [llength $gaps] $first_gap $gap_pitch]
puts $file [format "tile M6 straps continued at a pitch of %.3f um" $m6_pitch]
puts $file [format "bumps: %d x %d at %.1f um, first at %.3f %.3f um" $columns $rows $bump_pitch $bump_x0 $bump_y0]
close $file

write_checkpoint [flow_env OUT]
