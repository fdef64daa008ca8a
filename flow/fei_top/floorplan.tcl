source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_checkpoint [flow_env IN]
set_thread_count [flow_env NUM_THREADS 4]
set reports [flow_env REPORTS_DIR]
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# macros by port number
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fei_tile" && [regexp {^u_tile(\d+)$} $name -> port]} {
    dict set tiles $port $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_ram(\d+)[./]} $name -> port]} {
    dict set memories $port $inst
  } elseif {[[$inst getMaster] isBlock]} {
    stage_fail "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
foreach {kind found} [list tiles $tiles memories $memories] {
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    stage_fail "floorplan: expected $kind for ports 0 to 7, found [lsort [dict keys $found]]"
  }
}

# sizes
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set memory_master [[dict get $memories 0] getMaster]
set memory_height [um [$memory_master getHeight]]
set memory_width [um [$memory_master getWidth]]
set row_height [um [[[lindex [[ord::get_db] getLibs] 0] findSite $site] getHeight]]

# tiles step by a multiple of 0.432 um, so that their M3 and M5 pins and the
# sites stay on the top's grid, which makes the channels slightly over 10 um
set tile_pitch [snap_up [expr {$tile_width + $channel_width}] $column_grid]
set core_left $column_grid
set core_bottom [expr {$margin_rows * $row_height}]
set tile_bottom [expr {$core_bottom + ($band_rows + $halo_rows) * $row_height}]
set tile_right [expr {$tile_left + 7 * $tile_pitch + $tile_width}]
set core_right [snap_up [expr {$tile_right + $east_margin}] $column_grid]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-9))}]
set core_top [expr {$tile_bottom + ($tile_rows + $halo_rows + $band_rows) * $row_height}]
set die_right [expr {$core_right + $column_grid}]
set die_top [expr {$core_top + $margin_rows * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# the horizontal layers are shifted so that their tracks pass through the
# tile's side pins, which sit on the tile's own tracks
source $platform_dir/openRoad/make_tracks.tcl
set tech [[ord::get_db] getTech]
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  set shifted [expr {fmod($tile_bottom + $offset, $pitch)}]
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $shifted -y_pitch $pitch
  set track_offset($layer) $shifted
}

# tiles in port order, unflipped
dict for {port inst} $tiles {
  $inst setOrient R0
  $inst setLocation [dbu [expr {$tile_left + $port * $tile_pitch}]] [dbu $tile_bottom]
  $inst setPlacementStatus FIRM
}

# memories in three columns centred on the tiles
# Every column is mirrored, so that its pins face east into a gap of its own,
# and the gaps share the room west of tile 0 equally. In the first pass the
# middle column faced west, so that two columns' 834 pins met in one 20 um
# gap, and 2,496 of the detailed route's 2,505 violations lay there.
set middle [expr {$tile_bottom + $tile_height / 2.0}]
set facing 0
foreach orient $memory_orients {
  if {$orient eq "MY"} {
    incr facing
  }
}
set room [expr {$tile_left - $core_left - $column_grid - [llength $memory_columns] * $memory_width}]
set head_gap [expr {floor($room / $facing / $column_grid) * $column_grid}]
if {$head_gap < $head_logic_width} {
  stage_fail [format "floorplan: gaps of %.3f um beside the memory pins, under the %.1f um needed" $head_gap $head_logic_width]
}
set x [expr {$core_left + $column_grid}]
set column_left {}
foreach ports $memory_columns orient $memory_orients {
  lappend column_left $x
  set x [expr {$x + $memory_width + ($orient eq "MY" ? $head_gap : 0.0)}]
}

# the memory pins land on the shifted M4 tracks
set pin_offset 0.060
foreach ports $memory_columns orient $memory_orients x $column_left {
  set y [expr {$middle - ([llength $ports] * $memory_height + ([llength $ports] - 1) * $memory_stack_gap) / 2.0}]
  set y [expr {floor($y / 0.048) * 0.048 + fmod($track_offset(M4) - $pin_offset + 0.048, 0.048)}]
  foreach port $ports {
    set inst [dict get $memories $port]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $memory_height + $memory_stack_gap}]
  }
}
if {[lindex $column_left end] + $memory_width + $head_gap > $tile_left + 1e-6} {
  stage_fail "floorplan: the memory columns leave no room for the logic beside tile 0"
}

# memory pins need room to escape on M4, so the rows stop short of them
# odb keeps a halo's sides in order, so both sides get the pin keep-out, which
# costs nothing since the other side faces the die edge or the next column
set row_halo_y [expr {$halo_rows * $row_height}]
dict for {port inst} $memories {
  odb::dbBox_create $inst [dbu $memory_pin_keepout] [dbu $row_halo_y] [dbu $memory_pin_keepout] [dbu $row_halo_y]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo_x -halo_width_y $row_halo_y -row_min_width 1.0

# rows under 14 um beside a macro (channels, the east end) may get no taps
# from tapcell, so every row segment left bare gets one every 20 um here
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x [dbu $bare_row_tap_step]} {
    set inst [odb::dbInst_create $block $tap_master "TAP_bare_row_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# record
set core [$block getCoreArea]
set file [open $reports/floorplan.txt w]
puts $file [format "die %.3f x %.3f um, core %.3f %.3f to %.3f %.3f um" $die_right $die_top \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts $file [format "tile %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}]]
puts $file [format "bands of %d rows (%.2f um) south and north, tiles at y %.3f um" \
  $band_rows [expr {$band_rows * $row_height}] $tile_bottom]
puts $file [format "memory columns at x %s, gaps of %.3f um beside their pins" [join [lmap x $column_left {format %.3f $x}] {, }] $head_gap]
puts $file "taps added in bare rows: $added"
foreach port {0 1 2 3 4 5 6 7} {
  foreach inst [list [dict get $tiles $port] [dict get $memories $port]] {
    set box [$inst getBBox]
    puts $file [format "%-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $file

write_checkpoint [flow_env OUT]
