source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

set sdc [flow_env SDC]
set reports [flow_env REPORTS_DIR]

set flow_corners {ss ff}
read_platform $flow_corners [level_macros fei_top $flow_corners]
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 0
read_flow_constraints $sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set root_cell [cell_name BUFx16f L]
set tree_cells [list [cell_name BUFx4 L] [cell_name BUFx8 L] [cell_name BUFx12 L]]

# macros off the register tree
# The tree builder would put the tiles and memories on one macro tree and
# clock the memories before the registers, so the tiles get a tree of their
# own and the memories hang on the register tree once it is built.
set tile_pins {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fei_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match fakeram* $master]} {
    lappend memory_pins $iterm
  }
}
if {[llength $tile_pins] != 8 || [llength $memory_pins] != 8} {
  stage_fail "clock tree: found [llength $tile_pins] tile and [llength $memory_pins] memory clock pins, expected 8 of each"
}
foreach iterm [concat $tile_pins $memory_pins] {
  $iterm disconnect
}

# register trees of both clocks
repair_clock_inverters
clock_tree_synthesis -root_buf $root_cell -buf_list $tree_cells \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
estimate_parasitics -placement

# far clock pins
# The first pass's ring-clock leaves reached 75 ps of slew at TT (31 pins).
source [file dirname [info script]]/../scripts/far_clock_pins.tcl
set memory_boxes {}
foreach iterm $memory_pins {
  set box [[$iterm getInst] getBBox]
  lappend memory_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
buffer_far_clock_pins 30.0 20.0 [cell_name BUFx4 L] $memory_boxes

# clock gate drive
# The tree builder puts a gated tree's root buffer among the gate's
# registers, up to 25 um from the gate. There an ICGx1 driving a BUFx16f
# read 340 ps of slew at SS (u_head.scratch_gate), clocked its registers up
# to 134 ps after the top's mean and broke the slew limit, so a gate whose
# loads stand farther than 10 um away is sized up to x4.
set gate_master [$db findMaster [cell_name ICGx4 R]]
set gates_sized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set origin [inst_centre $inst]
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set reach [expr {max($reach, [distance $origin [inst_centre [$iterm getInst]]])}]
    }
  }
  if {$reach > 10.0} {
    $inst swapMaster $gate_master
    incr gates_sized
    puts [format "clock tree: %s sized up, loads up to %.1f um away" [$inst getName] $reach]
  }
}
puts "clock tree: $gates_sized clock gates sized up"

# gated roots beside their gates
# The x4 gate above still drove its root buffer across a memory column: in
# the fourth clean build u_head.scratch_gate stood at (29.2, 85.0) after this
# stage, on the far side of u_ram3 from its root buffer at (53.7, 85.0), and
# its registers came 134 ps after the mean at SS in sign-off. Each gated
# tree's root buffer is therefore set beside its gate, so that the gate
# drives a stub and the buffer drives the way to the registers, and both are
# fixed so that the legalization and repair of this stage keep them together.
proc gate_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match BUF* [[$load getMaster] getName]]} {
        lappend roots $inst $load
      }
    }
  }
  return $roots
}
set roots_moved 0
foreach {gate root} [gate_roots] {
  if {[distance [inst_centre $gate] [inst_centre $root]] <= $gate_reach} continue
  lassign [$gate getLocation] gate_x gate_y
  $root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  incr roots_moved
}
puts "clock tree: $roots_moved gated root buffers set beside their gates"

# tile tree
# The tile clock pins stand in a row just above the south band, one in each
# channel, so the tree is a binary one of buffers in the band: a centre
# buffer midway along the row, then halves, quarters and eighths, each branch
# as long as its mirror, and a leaf beside each pin. The tree builder can't
# be called a second time in a session (CTS-0065), so this is built here.
set pin_box [$clock_port getBBox]
set band_y [expr {[[[[lindex $tile_pins 0] getInst] getBBox] yMin] - [dbu 3.0]}]
set pin_x {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend pin_x [list [$box xMin] $iterm]
}
set pin_x [lsort -integer -index 0 $pin_x]
set tile_step [expr {([lindex $pin_x end 0] - [lindex $pin_x 0 0]) / 7.0}]
set leaf_offset [dbu [expr {$channel_width / 2.0}]]

set tile_buffers 0
proc tile_clock_buffer {master x y input} {
  global block tile_buffers
  set inst [odb::dbInst_create $block $master clock_tile_$tile_buffers]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clock_tile_net_$tile_buffers]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr tile_buffers
  return $net
}
set trunk_master [$db findMaster $root_cell]
set leaf_master [$db findMaster [cell_name BUFx8 L]]

set root_net [tile_clock_buffer $trunk_master [$pin_box xMin] $band_y $clock_net]
set centre_x [expr {([lindex $pin_x 0 0] + [lindex $pin_x end 0]) / 2.0}]
set centre_net [tile_clock_buffer $trunk_master $centre_x $band_y $root_net]
foreach side {-1 1} {
  set repeater_net [tile_clock_buffer $trunk_master [expr {$centre_x + $side * $tile_step}] $band_y $centre_net]
  set half_x [expr {$centre_x + $side * 2 * $tile_step}]
  set half_net [tile_clock_buffer $trunk_master $half_x $band_y $repeater_net]
  foreach quarter {-1 1} {
    set quarter_x [expr {$half_x + $quarter * $tile_step}]
    set quarter_net [tile_clock_buffer $trunk_master $quarter_x $band_y $half_net]
    foreach eighth {-1 1} {
      set leaf_x [expr {$quarter_x + $eighth * $tile_step / 2.0}]
      set index [expr {int(round(($leaf_x - [lindex $pin_x 0 0]) / $tile_step))}]
      set leaf_net [tile_clock_buffer $leaf_master [expr {$leaf_x - $leaf_offset}] $band_y $quarter_net]
      [lindex $pin_x $index 1] connect $leaf_net
    }
  }
}
foreach iterm $tile_pins {
  if {[$iterm getNet] eq "NULL"} {
    stage_fail "clock tree: [[$iterm getInst] getName] got no leaf of the tile tree"
  }
}
set tile_root [$block findInst clock_tile_0]
detailed_placement
foreach {gate root} [gate_roots] {
  $gate setPlacementStatus FIRM
  $root setPlacementStatus FIRM
}

# memories on the nearest leaf of the register tree
# a clock buffer with no clock gate between it and the port
proc ungated {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

proc leaf_nets {} {
  # arrivals are searched again after the far clock pins' buffers
  sta::worst_slack_cmd max
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set vertex [lindex [[sta::find_pin "[string map {\\ {}} [$inst getName]]/CLK"] vertices] 0]
    if {![dict exists [::clock_arrival::at_vertex $vertex rise] core_clk]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [ungated [$iterm getInst]]} {
        dict set nets [$net getName] [$iterm getInst]
      }
    }
  }
  return $nets
}
set leaves [leaf_nets]

# Hung on the nearest leaf net itself, a memory sat up to 140 um from the
# leaf buffer and was clocked up to 400 ps after the registers. Each memory
# gets a buffer of the leaves' own size at its clock pin instead, fed from the
# net that feeds the nearest leaf buffer, so it sits at a leaf's depth.
set memory_buffers 0
set memory_feeds {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name driver} $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stage_fail "clock tree: no register tree leaf for [$memory getName]"
  }
  set parent [[$best findITerm A] getNet]

  # beside the pin edge, outside the macro
  set master [$best getMaster]
  set macro_box [$memory getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - [dbu $memory_pin_keepout] - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu $memory_pin_keepout]}]
  }
  set name clock_[string map {. _} [$memory getName]]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_feeds $iterm $buffer
  incr memory_buffers
  puts [format "clock tree: %s on %s from %s, %.1f um from that leaf buffer" \
    [$memory getName] [$master getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# latencies
# The tiles clock their own registers later than their pins by the tile's
# insertion delay, which the view gives as the clock tree path of its clock
# pin. The top's registers and memories must reach the same arrival.
proc tile_insertion {corner} {
  global tile_views_dir
  set file [open $tile_views_dir/fei_tile_$corner.lib]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at >= 0} {
      set at [string first "values(\"" $text $at]
    }
    if {$at < 0} {
      stage_fail "clock tree: the tile view at $corner has no $type"
    }
    set start [expr {$at + 8}]
    lappend values [string range $text $start [expr {[string first "\"" $text $start] - 1}]]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
}

proc register_mean {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc tile_mean {corner} {
  set times {}
  foreach port {0 1 2 3 4 5 6 7} {
    lappend times [pin_arrival u_tile$port/core_clk $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc latency_gap {corner} {
  return [expr {[tile_mean $corner] + [tile_insertion $corner] - [register_mean $corner]}]
}

# memory clock depth
# Fed from the net above the nearest leaf, the memories' clock pins read 100
# to 165 ps after the registers' mean at SS (925 to 985 ps against 819 ps),
# since a buffer sits up to 106 um of wire from that net's driver. Their
# inputs then took hold buffers, some on drivers shared with register paths,
# which cost those paths their setup slack at global route. A memory more
# than memory_clock_late after the mean is fed one level further up the
# tree, while that brings it nearer the mean and stays below the clock port.
proc memory_pin_arrival {iterm corner} {
  return [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
}

# moves a buffer's input up the tree, a level at a time, while its pin comes
# more than late after target and each move brings the pin nearer
proc feed_earlier {input pin target late} {
  set arrival [pin_arrival $pin ss]
  set moves 0
  while {$arrival - $target > $late} {
    set net [$input getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL" || [llength [$up getBTerms]]} break
    $input disconnect
    $input connect $up
    estimate_parasitics -placement
    set moved [pin_arrival $pin ss]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $moved
    incr moves
  }
  return [list $arrival $moves]
}

# registers that launch into the memories or capture from them
proc memory_registers {} {
  set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
  set inputs [get_pins -of_objects $memories -filter "direction == input"]
  set outputs [get_pins -of_objects $memories -filter "direction == output"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[regexp {/CLK$} [get_full_name $pin]]} {
      dict set clocks [get_full_name $pin] 1
    }
  }
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set clocks [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $clocks]
}

# The memories are timed against the registers they exchange data with
# (the head's packet and stage registers, the arbiter's fetch and read
# registers), so their clock pins aim at the mean of those registers.
set memory_partners [memory_registers]
if {[llength $memory_partners] < 8} {
  stage_fail "clock tree: found [llength $memory_partners] registers on the memories' paths"
}
set memory_target [expr {[tcl::mathop::+ {*}[lmap pin $memory_partners {pin_arrival $pin ss}]] / [llength $memory_partners]}]
set memory_moves 0
foreach {iterm buffer} $memory_feeds {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set first [pin_arrival $pin ss]
  lassign [feed_earlier [$buffer findITerm A] $pin $memory_target $memory_clock_late] arrival moves
  incr memory_moves $moves
  puts [format "clock tree: %s clock pin %.1f ps at SS, %.1f ps before the depth pass, its %d registers' mean %.1f ps" \
    [[$iterm getInst] getName] $arrival $first [llength $memory_partners] $memory_target]
}
puts "clock tree: $memory_moves memory feeds moved one level up"

# register trunk
# The register tree's root stands in the top region, about 450 um of wire
# from the clock pin. The tree builder repeated that wire with four buffers
# 80 um apart, which read 90 ps slower at global route than at this stage, so
# it is built again like the tile tree: the root cell every tile pitch at
# most, along the south band and then up to the root.
proc pin_loads {} {
  global clock_net tile_root
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root} {
      lappend loads $iterm
    }
  }
  return $loads
}
set repeaters 0
while {1} {
  set loads [pin_loads]
  if {[llength $loads] != 1} break
  set repeater [[lindex $loads 0] getInst]
  if {![string match wire* [$repeater getName]]} break
  set output [[$repeater findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $repeater} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
  incr repeaters
}
set root_loads [pin_loads]
if {[llength $root_loads] == 0} {
  stage_fail "clock tree: the register tree has no root on the clock port's net"
}
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
set start_x [$pin_box xMin]
set start_y [expr {[$pin_box yMax] + [dbu 3.0]}]
set way_across [expr {abs($start_x - $root_x)}]
set way_up [expr {abs($root_y - $start_y)}]
set trunk_count [expr {int(ceil(double($way_across + $way_up) / $tile_step)) - 1}]
set trunk_net $clock_net
for {set index 1} {$index <= $trunk_count} {incr index} {
  set distance [expr {($way_across + $way_up) * $index / ($trunk_count + 1)}]
  if {$distance <= $way_across} {
    set x [expr {$start_x + ($root_x < $start_x ? -1 : 1) * $distance}]
    set y $start_y
  } else {
    set x $root_x
    set y [expr {$start_y + ($root_y < $start_y ? -1 : 1) * ($distance - $way_across)}]
  }
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$index]
  $trunk_net setSigType CLOCK
  [$inst findITerm Y] connect $trunk_net
}
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
estimate_parasitics -placement
puts [format "clock tree: %d repeaters of the tree builder replaced by %d trunk buffers over %.1f um" \
  $repeaters $trunk_count [expr {double($way_across + $way_up) / $dbu}]]

# balance
# A chain of buffers beside the register tree's root delays it until its mean
# arrival at FF comes tile_lead after the tiles' registers. The generator's
# inputs count their zero hold budget from that mean, so tiles clocked at the
# mean or later took a hold buffer on each of the 4,232 data bits (4,454 hold
# buffers at a gap of +9 ps). The balance is taken at FF, where the hold it
# sets is checked: the chain's buffers and the tiles' tree scale differently
# between the corners, and a lead of 21.7 ps at SS was a lag of 4.8 ps at FF.
# A negative gap would delay the tile tree instead, at the clock pin.
set chain_cell [$db findMaster [cell_name BUFx2 L]]
set chain_buffers 0
set gap [latency_gap ff]
puts [format "clock tree: tile registers %.1f ps after the top's at FF before balancing" $gap]
set delayed [expr {$gap > -$tile_lead ? "registers" : "tiles"}]
if {$delayed eq "registers"} {
  set delayed_loads $root_loads
  set chain_at [list $root_x $root_y]
} else {
  set delayed_loads [list [$tile_root findITerm A]]
  set chain_at [list $start_x $start_y]
}
while {abs($gap + $tile_lead) > 8 && $chain_buffers < 80} {
  set buffer [odb::dbInst_create $block $chain_cell clock_delay_$chain_buffers]
  $buffer setLocation {*}$chain_at
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay_net_$chain_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $delayed_loads 0] getNet]
  foreach iterm $delayed_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  incr chain_buffers
  estimate_parasitics -placement
  set gap [latency_gap ff]
  if {($delayed eq "registers" && $gap < -$tile_lead - 8) || ($delayed eq "tiles" && $gap > -$tile_lead + 8)} break
}
puts [format "clock tree: %d delay buffers before the %s, gap %.1f ps at FF, %.1f ps at SS" \
  $chain_buffers $delayed $gap [latency_gap ss]]

# registers on the ports
# The port budgets count from the registers' mean, and sign-off holds every
# register on a port within 50 ps of it. The tree builder clocks the ungated
# registers after the gated ones (the reset synchronizers came 85 ps after
# the mean at SS at this stage of the fourth clean build), so a port register
# more than port_register_skew late gets a leaf buffer of its own, fed a
# level up the tree until it comes near the mean.
proc port_registers {} {
  set flops [concat [get_cells -filter "ref_name =~ SDF*" *] [get_cells -filter "ref_name =~ DFF*" *]]
  set clocks {}
  foreach path [find_timing_paths -path_delay max -scenes ss -from [all_inputs -no_clocks] -to $flops -group_path_count 1000 -endpoint_path_count 1] {
    dict set clocks [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK 1
  }
  foreach path [find_timing_paths -path_delay max -scenes ss -from $flops -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
    dict set clocks [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK 1
  }
  return [dict keys $clocks]
}
set port_pins [port_registers]
if {![llength $port_pins]} {
  stage_fail "clock tree: no register on a port of the top"
}
set port_target [register_mean ss]
set port_master [$db findMaster [cell_name BUFx4 L]]
set port_buffers 0
foreach pin $port_pins {
  # registers on ring_clk have no core_clk arrival and keep their own tree
  if {[catch {pin_arrival $pin ss} first]} continue
  if {$first - $port_target <= $port_register_skew} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  set clock_input [$inst findITerm CLK]
  set leaf ""
  foreach iterm [[$clock_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts "clock tree: $pin is [format %.1f [expr {$first - $port_target}]] ps late and hangs on no buffer"
    continue
  }
  set buffer [odb::dbInst_create $block $port_master clock_port_$port_buffers]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_port_net_$port_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_input disconnect
  $clock_input connect $net
  estimate_parasitics -placement
  lassign [feed_earlier [$buffer findITerm A] $pin $port_target $port_register_skew] arrival moves
  incr port_buffers
  puts [format "clock tree: %s %.1f ps at SS, %.1f ps before, register mean %.1f ps" $pin $arrival $first $port_target]
}
puts "clock tree: [llength $port_pins] port registers, $port_buffers given a leaf of their own"
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints $sdc
estimate_parasitics -placement

# setup at SS, hold at FF
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -verbose
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal after the tree: $message"
}

global_connect
check_supplies
check_macros
check_constraints
set strays {}
foreach {gate root} [gate_roots] {
  set reach [distance [inst_centre $gate] [inst_centre $root]]
  if {$reach > $gate_reach + 2.0} {
    lappend strays [format "%s %.1f um from %s" [$gate getName] $reach [$root getName]]
  }
}
if {[llength $strays]} {
  stage_fail "clock tree: gated roots away from their gates:\n[join $strays \n]"
}
write_checkpoint [flow_env OUT]

# summary
estimate_parasitics -placement
set cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
  incr cells
  if {[regexp {^(clkbuf|clock_)} [$inst getName]]} {
    incr clock_buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set file [open $reports/cts.txt w]
puts $file "fei_top cts, estimated parasitics, propagated clocks"
puts $file ""
puts $file [format "%-40s %10d" "cells (without taps and macros)" $cells]
puts $file [format "%-40s %10d" "clock buffers" $clock_buffers]
puts $file [format "%-40s %10d" "hold buffers" $hold_buffers]
puts $file [format "%-40s %10d" "delay buffers before the $delayed" $chain_buffers]
puts $file [format "%-40s %10.1f" "setup wns at SS (ps)" [worst_slack ss max]]
puts $file [format "%-40s %10.1f" "setup tns at SS (ps)" [total_slack ss max]]
puts $file [format "%-40s %10.1f" "hold wns at FF (ps)" [worst_slack ff min]]
puts $file [format "%-40s %10.1f" "hold tns at FF (ps)" [total_slack ff min]]
foreach corner $flow_corners {
  set tiles {}
  foreach port {0 1 2 3 4 5 6 7} {
    lappend tiles [pin_arrival u_tile$port/core_clk $corner]
  }
  set label [string toupper $corner]
  puts $file [format "%-40s %s" "tile clock pins at $label (ps)" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]]
  puts $file [format "%-40s %10.1f" "tile insertion from the view at $label (ps)" [tile_insertion $corner]]
  puts $file [format "%-40s %10.1f" "top register mean at $label (ps)" [register_mean $corner]]
  puts $file [format "%-40s %10.1f" "tile registers after the top's at $label (ps)" [latency_gap $corner]]
  set memories {}
  foreach iterm $memory_pins {
    lappend memories [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
  }
  puts $file [format "%-40s %s" "memory clock pins at $label (ps)" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]]
  set mean [register_mean $corner]
  set offsets {}
  foreach pin $port_pins {
    if {![catch {pin_arrival $pin $corner} arrival]} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  puts $file [format "%-40s %s" "port registers off the mean at $label (ps)" [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]]
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.electrical.txt

set file [open $reports/cts.txt]
puts [read $file]
close $file
