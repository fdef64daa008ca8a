source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_platform {ss} [level_macros fei_top {ss}]
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints [flow_env SDC]
check_macros

# port buffers
# buffer_ports skips scan_en and test_mode, which case analysis holds, and
# the clocks, which get their tree later
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer_cell -net $port -buffer_name ${port}_port_buffer
}

# port buffers in the bands
# Each gen and pcs port lies directly below or above its tile pin, so its
# buffer is set between the two and held there through global placement.
# Left to the placer, the 8,900 two-pin buffers in bands six rows high made
# the density penalty diverge. Neighbours take different rows.
set block [ord::get_db_block]
set tile_low {}
set tile_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fei_tile"} {
    lappend tile_low [[$inst getBBox] yMin]
    lappend tile_high [[$inst getBBox] yMax]
  }
}
set tile_low [tcl::mathfunc::min {*}$tile_low]
set tile_low_x [[[$block findInst u_tile0] getBBox] xMin]
set tile_high [tcl::mathfunc::max {*}$tile_high]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {$halo_rows * $row_height}]
set band_rows {south {} north {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_low - $halo} {
    dict set band_rows south [$box yMin] [list [$box xMin] [$row getOrient]]
  } elseif {[$box yMin] >= $tile_high + $halo} {
    dict set band_rows north [$box yMin] [list [$box xMin] [$row getOrient]]
  }
}

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set band_buffers {south {} north {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $port_buffer_cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] < $tile_low} {
        dict lappend band_buffers south [list $x $inst]
      } elseif {[$box yMin] > $tile_high} {
        dict lappend band_buffers north [list $x $inst]
      }
    }
  }
}

set held {}
foreach band {south north} {
  set rows [lsort -integer [dict keys [dict get $band_rows $band]]]
  set count [llength $rows]
  if {$count == 0} {
    stage_fail "place: no $band band rows"
  }
  set index 0
  foreach entry [lsort -integer -index 0 [dict get $band_buffers $band]] {
    lassign $entry x inst
    set y [lindex $rows [expr {$index % $count}]]
    lassign [dict get $band_rows $band $y] row_x orient
    set width [[$inst getMaster] getWidth]
    set left [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
}
puts "place: [llength $held] port buffers set in the bands"

# tile 0 reset beside its pin
# The head's register for tile 0's reset, with the inverter after its QN,
# was placed at (99.5, 101.8) um, 92 um north of the tile's rst_in pin, and
# the INVx1 drove the whole M3 wire with 339 ps of slew at SS. Its other pins
# are a clock, the core reset and scan, so the register and the cells
# between it and the pin are held at the region's east edge, level with the
# pin, like the port buffers.
set reset_pin [[$block findInst u_tile0] findITerm rst_in]
set reset_cells {}
set net [$reset_pin getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    stage_fail "place: nothing drives u_tile0/rst_in"
  }
  lappend reset_cells $driver
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} break
  if {![regexp {^(INV|BUF)} $master] || [llength $reset_cells] > 4} {
    stage_fail "place: u_tile0/rst_in is not driven by a register through buffers ($master)"
  }
  set net [[$driver findITerm A] getNet]
}
set pin_box [$reset_pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set reset_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] < $tile_low_x && [$box xMax] > $tile_low_x - 20 * $site_width} {
    set reset_row $row
  }
}
if {$reset_row eq ""} {
  stage_fail "place: no row west of tile 0 level with its rst_in pin"
}
set x [expr {min([[$reset_row getBBox] xMax], $tile_low_x) - 4 * $site_width}]
foreach inst $reset_cells {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  set x [expr {[[$reset_row getBBox] xMin] + ($x - [[$reset_row getBBox] xMin]) / $site_width * $site_width}]
  $inst setOrient [$reset_row getOrient]
  $inst setLocation $x [[$reset_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $reset_cells] cells of tile 0's reset held beside its pin"

# top region
# The rest of the top's logic (head, arbiter, memory wrappers, resets and the
# buffers of the west ports) belongs west of the first tile. Spread over the
# whole strip's free rows, two percent of cells in a sea of filler made the
# placer diverge as well, so the logic is kept in a region of its own.
set core [$block getCoreArea]
set tile_left_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fei_tile"} {
    lappend tile_left_edge [[$inst getBBox] xMin]
  }
}
set region_right [expr {[tcl::mathfunc::min {*}$tile_left_edge] - $halo}]
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $region_right [$core yMax]
set group [odb::dbGroup_create $region top_logic]
set grouped 0
foreach inst [$block getInsts] {
  # the port buffers held in the bands count as fixed here
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  $group addInst $inst
  incr grouped
}
puts "place: $grouped cells in the top region"

# global placement
global_placement -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the region only guides global placement: the legalizer keeps every other
# cell out of a region, so the repair buffers beside the head would be sent
# to the bands
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# electrical repair
# scan_en and test_mode switch between the modes, so their trees are repaired
# with the case analysis lifted, and it is set again as the functional
# constraints set it only after the ties are split, so that the timer finds
# the constants of the new ties along with it
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legal placement
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# new buffers join the supplies before the checks
global_connect
check_supplies
check_macros

check_constraints

write_checkpoint [flow_env OUT]

source [file dirname [info script]]/report.tcl
