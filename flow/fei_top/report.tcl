# the design is read unless the placing session sources this file
if {[info commands check_macros] eq ""} {
  source [file dirname [info script]]/../scripts/common.tcl
  source [file dirname [info script]]/config.tcl
  read_platform {ss} [level_macros fei_top {ss}]
  read_checkpoint [flow_env IN]
  set_platform_dont_use
  set_platform_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_constraints [flow_env SDC]
}
estimate_parasitics -placement

set reports [flow_env REPORTS_DIR]
set stage [file rootname [file tail [flow_env OUT]]]
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the floorplan
set strip_left 1e12
set tile_bottom 0
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fei_tile"} {
    set box [$inst getBBox]
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set tile_bottom [$box yMin]
    set tile_top [$box yMax]
  }
}
proc area_of {x y} {
  global strip_left tile_bottom tile_top
  if {$x < $strip_left} {
    return region
  } elseif {$y < $tile_bottom} {
    return south_band
  } elseif {$y > $tile_top} {
    return north_band
  }
  return channels
}
set areas {region south_band north_band channels}

# rows of each area
set row_area [dict create region 0.0 south_band 0.0 north_band 0.0 channels 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[$box xMin] < $strip_left} {
    set width [expr {min([$box xMax], $strip_left) - [$box xMin]}]
    dict set row_area region [expr {[dict get $row_area region] + double($width) * $height}]
  }
  if {[$box xMax] > $strip_left} {
    set width [expr {[$box xMax] - max([$box xMin], $strip_left)}]
    set area [area_of $strip_left $y]
    dict set row_area $area [expr {[dict get $row_area $area] + double($width) * $height}]
  }
}

# the top's own cells
# a port buffer takes an input port or drives an output port
set counts [dict create cells 0 port_buffers 0 flops 0 clock_gates 0 other_buffers 0 taps 0]
set cell_area [dict create region 0.0 south_band 0.0 north_band 0.0 channels 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area_name [area_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $area_name [expr {[dict get $cell_area $area_name] + double([$box getDX]) * [$box getDY]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match BUF* $name]} {
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach bterm [$net getBTerms] {
        if {[$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} {
          set on_port 1
        } elseif {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
          set on_port 1
        }
      }
    }
    dict incr counts [expr {$on_port ? "port_buffers" : "other_buffers"}]
  }
}

# worst endpoints at SS
proc path_table {count} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [format "%8.1f  %-50s  %s" [get_property $path slack] $start $end]
  }
  return $rows
}

# worst setup slack of each interface
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
set tiles [get_cells u_tile*]
set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set interfaces [list \
  "generator to tiles" [worst_slack -from [get_ports {gen*_data[*] gen*_valid}]] \
  "tiles to pcs and ready" [worst_slack -to [get_ports {pcs*_data[*] pcs*_valid gen*_ready}]] \
  "tile to tile" [worst_slack -from $tiles -to $tiles] \
  "head to tile 0" [worst_slack -to [get_cells u_tile0]] \
  "tile 0 to head" [worst_slack -from [get_cells u_tile0]] \
  "into the memories" [worst_slack -to $memories] \
  "out of the memories" [worst_slack -from $memories] \
  "ring host" [worst_slack -from [get_clocks ring_clk]]]

set file [open $reports/$stage.txt w]
puts $file "fei_top $stage at SS, estimated parasitics, ideal clocks"
puts $file ""
puts $file [format "%-30s %10d" "own cells (without taps)" [dict get $counts cells]]
puts $file [format "%-30s %10d" "port buffers" [dict get $counts port_buffers]]
puts $file [format "%-30s %10d" "other buffers" [dict get $counts other_buffers]]
puts $file [format "%-30s %10d" "flops" [dict get $counts flops]]
puts $file [format "%-30s %10d" "clock gates" [dict get $counts clock_gates]]
puts $file [format "%-30s %10d" "taps and end caps" [dict get $counts taps]]
puts $file ""
puts $file [format "%-14s %12s %12s %8s" area "cells um2" "rows um2" "util %"]
foreach area $areas {
  set rows [expr {[dict get $row_area $area] / $dbu / $dbu}]
  set cells [expr {[dict get $cell_area $area] / $dbu / $dbu}]
  puts $file [format "%-14s %12.1f %12.1f %8.1f" $area $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
puts $file ""
puts $file [format "%-30s %10.1f" "setup wns (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-30s %10.1f" "setup tns (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-30s %10.1f" "hold wns, ideal clocks (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file ""
puts $file "worst setup slack by interface (ps)"
foreach {name slack} $interfaces {
  puts $file [format "%-30s %10s" $name $slack]
}
puts $file ""
puts $file "worst endpoints (slack ps, start, end)"
foreach row [path_table 10] {
  puts $file $row
}
close $file

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
report_cell_usage -verbose -file $reports/$stage.cells.txt

# layout picture of the strip, cells coloured by unit and macros framed
write_def $reports/$stage.def
exec python3 [file dirname [info script]]/../scripts/picture.py $reports/$stage.def $reports/$stage.png 1000 \
  {*}$cell_lefs $fakeram_lef $tile_views_dir/fei_tile.lef
file delete $reports/$stage.def

puts [read [open $reports/$stage.txt]]
