source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_checkpoint [flow_env IN]
set_thread_count [flow_env NUM_THREADS 4]
set reports [flow_env REPORTS_DIR]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# centre, layer and size of a tile pin in the top's coordinates
proc tile_pin {iterm} {
  set rect [$iterm getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        return [list [$layer getName] [$rect xCenter] [$rect yCenter] [$rect dx] [$rect dy]]
      }
    }
  }
  return {}
}

# ports that feed or leave exactly one tile pin on its south or north edge
set edge_ports {}
set other_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set tile_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fei_tile"} {
      lappend tile_pins $iterm
    }
  }
  set placed 0
  if {[llength $tile_pins] == 1} {
    set iterm [lindex $tile_pins 0]
    set box [[$iterm getInst] getBBox]
    lassign [tile_pin $iterm] layer x y width height
    if {$y < [$box yMin] + 1000} {
      dict set edge_ports [$bterm getName] [list $layer $x [$die yMin] $width $height]
      set placed 1
    } elseif {$y > [$box yMax] - 1000} {
      dict set edge_ports [$bterm getName] [list $layer $x [$die yMax] $width $height]
      set placed 1
    }
  }
  if {!$placed} {
    lappend other_ports [$bterm getName]
  }
}

# data and scan ports straight below or above their tile pins
foreach name [dict keys $edge_ports] {
  lassign [dict get $edge_ports $name] layer x y width height
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# core clock at the middle of the south edge, between tiles 3 and 4
set east_of_3 [[[$block findInst u_tile3] getBBox] xMax]
set west_of_4 [[[$block findInst u_tile4] getBBox] xMin]
set clock_x [expr {($east_of_3 + $west_of_4) / 2.0 / $dbu}]
set clock_pin_width [expr {double([[[[ord::get_db] getTech] findLayer $clock_pin_layer] getWidth]) / $dbu}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $clock_x 0] -pin_size [list $clock_pin_width 0.384] -force_to_die_boundary

# ring, resets, mode and top scan ports on the west edge below the memories
set west_ports {}
foreach name [lsort -dictionary $other_ports] {
  if {$name ne "core_clk"} {
    lappend west_ports $name
  }
}
set y $west_pin_start
foreach name $west_ports {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}
set lowest_memory 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set lowest_memory [expr {min($lowest_memory, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
if {$y > $lowest_memory - 2.0} {
  stage_fail "pins: [llength $west_ports] west ports reach y $y um, beside the memories at $lowest_memory um"
}

# every port placed, and every edge port on its tile pin's layer and axis
set misses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misses "$name unplaced"
    continue
  }
  if {![dict exists $edge_ports $name]} continue
  lassign [dict get $edge_ports $name] layer x
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$box getTechLayer] getName] ne $layer || $centre != $x} {
    lappend misses "$name at $centre on [[$box getTechLayer] getName], tile pin at $x on $layer"
  }
}
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts stderr $miss
  }
  stage_fail "pins: [llength $misses] ports misplaced"
}

set file [open $reports/pins.txt w]
puts $file "ports on tile pins: [dict size $edge_ports]"
puts $file "west ports: [llength $west_ports], from y $west_pin_start to [format %.3f $y] um"
puts $file [format "core_clk: x %.3f um on the south edge" $clock_x]
close $file

write_checkpoint [flow_env OUT]
