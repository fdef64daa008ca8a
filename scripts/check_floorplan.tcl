#!/usr/bin/env tclsh
# usage: tclsh scripts/check_floorplan.tcl LEVEL [DATABASE]
# DATABASE defaults to build/LEVEL/place.odb

# from a shell, the same file is run again inside OpenROAD
if {[info commands ord::get_db] eq ""} {
  if {[llength $argv] < 1 || [lindex $argv 0] ni {fei_tile fei_top}} {
    puts stderr "usage: tclsh scripts/check_floorplan.tcl fei_tile|fei_top \[database\]"
    exit 2
  }
  set ::env(CHECK_LEVEL) [lindex $argv 0]
  set ::env(CHECK_DATABASE) [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/[lindex $argv 0]/place.odb"}]
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  if {[catch {exec timeout 1200 openroad -exit -no_init -no_splash -threads $threads [info script] >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      puts stderr "FLOORPLAN CHECK FAILED: openroad did not run: $message"
    }
    exit 1
  }
  exit 0
}

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
set misses {}
set notes {}

proc miss {message} {
  lappend ::misses $message
}

proc note {message} {
  lappend ::notes $message
}

proc finish {} {
  puts ""
  foreach line $::notes {
    puts "  $line"
  }
  if {[llength $::misses]} {
    foreach line $::misses {
      puts "FLOORPLAN CHECK MISS: $line"
    }
    puts "FLOORPLAN CHECK FAILED: $::level, $::database, misses: [llength $::misses]"
    exit 1
  }
  puts "FLOORPLAN CHECK PASSED: $::level, $::database"
  exit 0
}

# targets from the floorplan, clocking and scan sections of the specification
set targets {
  fei_tile {
    width 83.808 max_height 209.52 max_utilization 55.0 edge_keepout 1.0
    max_routing_layer M6 supply_pin_layer M6 declared_chains 25
  }
  fei_top {
    max_height 230.0 max_utilization 70.0 channel 10.0 max_channel 12.0 pin_keepout 2.0 pin_side_logic 10.0
    max_routing_layer M7 declared_chains 8
  }
}
set max_chain_flops 400

if {![file exists $database]} {
  miss "$database is missing"
  finish
}
read_db $database
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set target [dict get $targets $level]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# the level's flow settings
set config flow/$level/config.tcl
if {[file exists $config]} {
  source $config
} elseif {$level eq "fei_tile"} {
  miss "$config is missing"
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
if {[dict exists $target width] && abs($width - [dict get $target width]) > 0.001} {
  miss [format "die is %.3f um wide; the strip pitch needs %.3f" $width [dict get $target width]]
}
if {$height > [dict get $target max_height]} {
  miss [format "die is %.3f um tall; the strip leaves %.3f" $height [dict get $target max_height]]
}
note [format "die %.3f x %.3f um" $width $height]

# utilization of the free core, and placement
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  miss "$unplaced instances are not placed"
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$utilization > [dict get $target max_utilization]} {
  miss [format "utilization is %.1f%%, above the %.1f%% that the floorplan allows" $utilization [dict get $target max_utilization]]
}
note [format "utilization %.1f%% of %.1f um2 free core" $utilization [expr {$core_area - $macro_area}]]

# routing layers
set max_level [layer_level [dict get $target max_routing_layer]]
if {[$block getMaxRoutingLayer] <= 0} {
  miss "the flow set no routing layers"
} elseif {[$block getMaxRoutingLayer] > $max_level || [$block getMaxLayerForClock] > $max_level} {
  miss "routing reaches routing level [$block getMaxRoutingLayer], above [dict get $target max_routing_layer]"
}
if {[info exists signal_layers] && [layer_level [lindex [split $signal_layers -] 1]] > $max_level} {
  miss "the flow's signal layers $signal_layers pass [dict get $target max_routing_layer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
          miss "pin [$bterm getName] is on [[$box getTechLayer] getName], above [dict get $target max_routing_layer]"
        }
      }
    }
  }
}
if {[dict exists $target supply_pin_layer]} {
  set supply_level [layer_level [dict get $target supply_pin_layer]]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      miss "$name has no block pins"
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          miss "$name has wires on [[$box getTechLayer] getName], above [dict get $target supply_pin_layer]"
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne [dict get $target supply_pin_layer]} {
            miss "$name pin on [[$box getTechLayer] getName], not [dict get $target supply_pin_layer]"
          }
        }
      }
    }
  }
}

# pins: side, layer and centre of each port
proc pin_of {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set rect [$bterm getBBox]
  set side ""
  if {[$rect yMin] == [$::die yMin]} {
    set side south
  } elseif {[$rect yMax] == [$::die yMax]} {
    set side north
  } elseif {[$rect xMin] == [$::die xMin]} {
    set side west
  } elseif {[$rect xMax] == [$::die xMax]} {
    set side east
  }
  return [list $side [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc bit_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    lappend keyed [list $base $index $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ports matching each pattern in turn, each bus in bit order
proc expected_order {patterns} {
  set order {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      miss "no port matches $pattern"
    }
    lappend order {*}[bit_order $found]
  }
  return $order
}

# ports of one side sorted along the edge
proc placed_order {names side} {
  set keyed {}
  foreach name $names {
    lassign [pin_of [$::block findBTerm $name]] pin_side layer x0 y0 x1 y1
    set key [expr {$side in {south north} ? $x0 + $x1 : $y0 + $y1}]
    lappend keyed [list $key $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc check_side {side patterns layers} {
  set names [expected_order $patterns]
  foreach name $names {
    lassign [pin_of [$::block findBTerm $name]] pin_side layer
    if {$pin_side ne $side} {
      miss "pin $name is on the [expr {$pin_side eq {} ? {no} : $pin_side}] edge, not the $side edge"
    }
    if {$layer ni $layers} {
      miss "pin $name is on $layer, not on [join $layers { or }]"
    }
  }
  set placed [placed_order $names $side]
  if {$placed ne $names} {
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {[lindex $placed $index] ne [lindex $names $index]} break
    }
    miss "$side pins leave the specified order at position $index ([lindex $placed $index] where [lindex $names $index] belongs)"
  }
  return $placed
}

proc horizontal_layers {} {
  set names {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# M5 strap spans, each widened by the layer's spacing
proc strap_spans {layer_name} {
  set spans {}
  set spacing [[$::tech findLayer $layer_name] getSpacing]
  foreach name {VDD VSS} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

if {$level eq "fei_tile"} {
  set south [check_side south {gen_data* gen_valid gen_ready scan_in* scan_en} {M3 M5}]
  set north [check_side north {pcs_data* pcs_valid scan_out*} {M3 M5}]
  set side_layers [horizontal_layers]
  check_side west {
    core_clk rst_in
    ring_fwd_in_data* ring_fwd_in_sop ring_fwd_in_valid
    ring_ret_out_data* ring_ret_out_sop ring_ret_out_valid
    sched_in_valid sched_in_hop* sched_in_slot* sched_in_entry*
    req_out_valid* req_out_slot* req_out_index*
  } $side_layers
  check_side east {
    rst_out
    ring_fwd_out_data* ring_fwd_out_sop ring_fwd_out_valid
    ring_ret_in_data* ring_ret_in_sop ring_ret_in_valid
    sched_out_valid sched_out_hop* sched_out_slot* sched_out_entry*
    req_in_valid* req_in_slot* req_in_index*
  } $side_layers

  # data pins alternate M3 and M5 and stay clear of the M5 straps
  set spans [strap_spans M5]
  if {![llength $spans]} {
    miss "no M5 straps to hold the data pins against"
  }
  foreach edge [list $south $north] {
    set previous ""
    foreach name $edge {
      lassign [pin_of [$block findBTerm $name]] side layer x0 y0 x1 y1
      if {$layer eq $previous} {
        miss "pin $name is on $layer like its neighbour; the data pins alternate M3 and M5"
      }
      set previous $layer
      foreach span $spans {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
          miss "pin $name lies under an M5 strap"
          break
        }
      }
    }
  }

  # each east pin level with its partner on the next tile's west edge
  foreach {west_prefix east_prefix} {rst_in rst_out ring_fwd_in ring_fwd_out ring_ret_out ring_ret_in sched_in sched_out req_out req_in} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first $east_prefix $name] != 0} continue
      set partner [$block findBTerm $west_prefix[string range $name [string length $east_prefix] end]]
      if {$partner eq "NULL"} {
        miss "east pin $name has no partner on the west edge"
        continue
      }
      if {[[$bterm getBBox] yCenter] != [[$partner getBBox] yCenter]} {
        miss "east pin $name is not level with [$partner getName]"
      }
    }
  }
  note "pins: [llength $south] south and [llength $north] north between [llength $spans] M5 straps"

  # keep-out ring between the die edge and the rows
  set keepout [expr {round([dict get $target edge_keepout] * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] - [$die xMin] < $keepout || [$die xMax] - [$box xMax] < $keepout ||
        [$box yMin] - [$die yMin] < $keepout || [$die yMax] - [$box yMax] < $keepout} {
      miss "row [$row getName] reaches into the [dict get $target edge_keepout] um keep-out at the die edge"
      break
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] - [$die xMin] < $keepout || [$die xMax] - [$box xMax] < $keepout ||
        [$box yMin] - [$die yMin] < $keepout || [$die yMax] - [$box yMax] < $keepout} {
      miss "[$inst getName] lies in the keep-out at the die edge"
      break
    }
  }
  if {[info exists edge_keepout] && $edge_keepout < [dict get $target edge_keepout]} {
    miss "the flow keeps the rows $edge_keepout um from the die edge, less than [dict get $target edge_keepout]"
  }
  if {[info exists data_pin_layers] && $data_pin_layers ne {M3 M5}} {
    miss "the flow puts data pins on $data_pin_layers, not on M3 and M5"
  }
  if {[info exists supply_pin_layer] && $supply_pin_layer ne [dict get $target supply_pin_layer]} {
    miss "the flow puts supply pins on $supply_pin_layer"
  }
}

if {$level eq "fei_top"} {
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fei_tile { lappend tiles $inst }
      fakeram_256x64 { lappend memories $inst }
    }
  }
  if {[llength $tiles] != 8 || [llength $memories] != 8} {
    miss "expected 8 tiles and 8 memories, found [llength $tiles] and [llength $memories]"
  }
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]

  # tiles in port order, upright, with their channels
  set previous ""
  set port 0
  foreach tile $tiles {
    if {![regexp {(\d+)$} [$tile getName] -> number] || $number != $port} {
      miss "tile [$tile getName] stands at position $port from the west"
    }
    if {[$tile getOrient] ne "R0"} {
      miss "tile [$tile getName] has orientation [$tile getOrient], not R0"
    }
    if {$previous ne "" && [um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]] < [dict get $target channel] - 0.001} {
      miss "the channel west of [$tile getName] is narrower than [dict get $target channel] um"
    }
    if {$previous ne "" && [um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]] > [dict get $target max_channel] + 0.001} {
      miss "the channel west of [$tile getName] is wider than [dict get $target max_channel] um"
    }
    set previous $tile
    incr port
  }

  # memories west of the tiles, pins facing the logic
  set first_tile_x [expr {[llength $tiles] ? [[[lindex $tiles 0] getBBox] xMin] : [$die xMax]}]
  foreach memory $memories {
    set box [$memory getBBox]
    set name [$memory getName]
    if {[$box xMax] > $first_tile_x} {
      miss "memory $name lies east of the top region"
    }
    set pin_x [[[lindex [$memory getITerms] 0] getBBox] xCenter]
    set pin_side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
    set reach [expr {round([dict get $target pin_side_logic] * $dbu)}]
    set x0 [expr {$pin_side eq "west" ? [$box xMin] - $reach : [$box xMax]}]
    set x1 [expr {$x0 + $reach}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      miss "memory $name faces the core edge with its pins"
    }
    foreach other [concat $memories $tiles] {
      if {$other eq $memory} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        miss "memory $name faces [$other getName] with its pins, not logic"
      }
    }

    # the escape strip beside the pins stays free of cells
    set keepout [expr {round([dict get $target pin_keepout] * $dbu)}]
    set k0 [expr {$pin_side eq "west" ? [$box xMin] - $keepout : [$box xMax]}]
    set k1 [expr {$k0 + $keepout}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $k1 && [$cell xMax] > $k0 && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        miss "[$inst getName] sits in the pin keep-out of $name"
        break
      }
    }
  }

  # ports beside their tile's pins, the clock between tiles 3 and 4
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_of $bterm] side layer x0 y0 x1 y1
    if {[regexp {^(gen|pcs)(\d)_} $name -> kind port] && $port < [llength $tiles]} {
      set box [[lindex $tiles $port] getBBox]
      set edge [expr {$kind eq "gen" ? "south" : "north"}]
      if {$side ne $edge || $x0 < [$box xMin] || $x1 > [$box xMax]} {
        miss "pin $name is not on the $edge edge under tile $port"
      }
    } elseif {[regexp {^(ring_|core_rst_n|ring_rst_n)} $name] && $side ne "west"} {
      miss "pin $name is not on the west edge"
    } elseif {$name eq "core_clk" && [llength $tiles] == 8} {
      if {$side ne "south" || $x0 < [[[lindex $tiles 3] getBBox] xMax] || $x1 > [[[lindex $tiles 4] getBBox] xMin]} {
        miss "core_clk does not enter the south edge between tiles 3 and 4"
      }
    }
  }
  note "[llength $tiles] tiles, [llength $memories] memories"
}

# scan: flops per declared chain, or the stitched chains themselves
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set kit_file build/$level/synth.v.kit
set kit_flops {}
if {[file exists $kit_file]} {
  set file [open $kit_file]
  set kit_flops [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $plain_flops {
  if {[string map {\\ {}} $name] ni $kit_flops} {
    miss "flop $name is not a scan flop"
  }
}

set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_inputs $bterm
  }
}
if {$level eq "fei_top"} {
  set chain_inputs [lrange [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} [$a getName] -> x
    regexp {\[(\d+)\]} [$b getName] -> y
    expr {$x - $y}
  }}} $chain_inputs] 200 end]
}
set declared [llength $chain_inputs]
if {$declared != [dict get $target declared_chains]} {
  miss "$declared scan chains declared, the specification gives [dict get $target declared_chains]"
}

set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  set per_chain [expr {$declared ? int(ceil(double([llength $scan_flops]) / $declared)) : [llength $scan_flops]}]
  note "chains are not stitched yet: [llength $scan_flops] scan flops over $declared declared chains, $per_chain a chain"
  if {$per_chain > $max_chain_flops} {
    miss "$per_chain flops a chain over $declared chains, above $max_chain_flops"
  }
} elseif {$stitched < [llength $scan_flops]} {
  miss "chains are stitched in part: [expr {[llength $scan_flops] - $stitched}] of [llength $scan_flops] scan inputs open"
} else {
  # follow each chain from its input, through buffers, to its output
  set seen {}
  foreach input $chain_inputs {
    set net [$input getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100000} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          if {[dict exists $seen [$inst getName]]} {
            miss "flop [$inst getName] is in two chains"
          }
          dict set seen [$inst getName] 1
          incr length
          set next [[$inst findITerm QN] getNet]
          break
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst getFirstOutput] getNet]
          break
        }
      }
      set net $next
    }
    if {$length > $max_chain_flops} {
      miss "chain from [$input getName] holds $length flops, above $max_chain_flops"
    }
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    miss "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
  }
  note "chains stitched: [dict size $seen] scan flops on $declared chains"
}

finish
