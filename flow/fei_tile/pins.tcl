source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_checkpoint [flow_env IN]
set_thread_count [flow_env NUM_THREADS 4]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# bus bits in port-bit order, found by query
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    stage_fail "no port matches $pattern"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc edge_pins {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $block $pattern]
  }
  return $names
}

# nearest track of a layer inside the given interval
proc track_snap {layer axis value low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set offset [expr {double([lindex $lines 0]) / $::dbu}]
  set pitch [expr {double([lindex $lines 1] - [lindex $lines 0]) / $::dbu}]
  set snapped [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
  while {$snapped < $low} {
    set snapped [expr {$snapped + $pitch}]
  }
  while {$snapped > $high} {
    set snapped [expr {$snapped - $pitch}]
  }
  return $snapped
}

# gaps between the M5 strap pairs, where the data pins go
# pdngen centres the first strap of each pair on the offset
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set gaps {}
set gap_start $pin_edge_margin
for {set strap [expr {$core_x0 + $m5_strap_offset - $m5_strap_width / 2}]} {$strap + $pair_width <= $core_x1} {set strap [expr {$strap + $m5_strap_pitch}]} {
  lappend gaps [list $gap_start [expr {$strap - $pin_strap_clearance}]]
  set gap_start [expr {$strap + $pair_width + $pin_strap_clearance}]
}
lappend gaps [list $gap_start [expr {$die_width - $pin_edge_margin}]]

set gap_length 0.0
foreach gap $gaps {
  set gap_length [expr {$gap_length + [lindex $gap 1] - [lindex $gap 0]}]
}

# pins land on tracks by design, so the snap notes are noise
suppress_message PPL 70

# data edges, alternating M3 and M5 pins spread evenly over the gaps
proc place_data_edge {names y} {
  global gaps gap_length data_pin_layers tech pin_length
  set count [llength $names]
  set step [expr {$gap_length / $count}]
  set position [expr {$step / 2}]
  set gap_index 0
  set used 0.0
  set index 0
  foreach name $names {
    while {$position > $used + [lindex $gaps $gap_index 1] - [lindex $gaps $gap_index 0]} {
      set used [expr {$used + [lindex $gaps $gap_index 1] - [lindex $gaps $gap_index 0]}]
      incr gap_index
    }
    lassign [lindex $gaps $gap_index] low high
    set layer [lindex $data_pin_layers [expr {$index % [llength $data_pin_layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $::dbu}]
    set x [track_snap $layer x [expr {$low + $position - $used}] [expr {$low + $width}] [expr {$high - $width}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length] -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

set south [edge_pins $block {gen_data* gen_valid gen_ready scan_in* scan_en}]
set north [edge_pins $block {pcs_data* pcs_valid scan_out*}]
place_data_edge $south 0
place_data_edge $north $die_height

# side edges from south to north, each east pin level with its partner on
# the west edge of the next tile
set west [edge_pins $block {
  core_clk rst_in
  ring_fwd_in_data* ring_fwd_in_sop ring_fwd_in_valid
  ring_ret_out_data* ring_ret_out_sop ring_ret_out_valid
  sched_in_valid sched_in_hop* sched_in_slot* sched_in_entry*
  req_out_valid* req_out_slot* req_out_index*
}]
set partners {
  rst_in rst_out
  ring_fwd_in ring_fwd_out
  ring_ret_out ring_ret_in
  sched_in sched_out
  req_out req_in
}

set side_layer [lindex $side_pin_layers 0]
set side_width [expr {double([[$tech findLayer $side_layer] getWidth]) / $dbu}]
set side_pitch [expr {double([[$tech findLayer $side_layer] getPitchY]) / $dbu}]
set side_step [expr {floor(($die_height - 2 * $pin_edge_margin) / [llength $west] / $side_pitch) * $side_pitch}]
set y [expr {$pin_edge_margin + $side_step / 2}]
set east_count 0
foreach name $west {
  set y_track [track_snap $side_layer y $y 0 $die_height]
  place_pin -pin_name $name -layer $side_layer -location [list 0 $y_track] -pin_size [list $pin_length $side_width] -force_to_die_boundary
  foreach {west_prefix east_prefix} $partners {
    if {[string first $west_prefix $name] == 0} {
      set partner $east_prefix[string range $name [string length $west_prefix] end]
      if {[$block findBTerm $partner] ne "NULL"} {
        place_pin -pin_name $partner -layer $side_layer -location [list $die_width $y_track] -pin_size [list $pin_length $side_width] -force_to_die_boundary
        incr east_count
      }
    }
  }
  set y [expr {$y + $side_step}]
}

# every port must have found its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  stage_fail "ports without a pin: [join [lrange $unplaced 0 19] {, }]"
}
puts "pins: [llength $south] south, [llength $north] north, [llength $west] west, $east_count east"

write_checkpoint [flow_env OUT]
