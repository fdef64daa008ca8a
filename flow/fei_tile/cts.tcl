source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

set sdc [flow_env SDC]
set reports [flow_env REPORTS_DIR]

# setup is repaired at SS and hold at FF
set flow_corners {ss ff}
read_platform $flow_corners
read_checkpoint [flow_env IN]
set_platform_dont_use
set_platform_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 0
read_flow_constraints $sdc
check_constraints

# clock tree
# LVT buffers like the flops. The root nets get no double-spacing rule,
# because repair_timing stops with ODB-0445 on a tree built with one.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# far clock pins
source [file dirname [info script]]/../scripts/far_clock_pins.tcl
buffer_far_clock_pins 30.0 20.0 [cell_name BUFx4 L]

# latency balancing trimmed
# The tree builder's delay chains put the registers with fewer clock gates
# in their path 60 to 90 ps (FF) and 80 to 120 ps (SS) after those behind
# two gates. Each chain is shortened by the buffers that bring its registers
# to the mean of the registers without a chain, averaged over the corners.

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks "[string map {\\ {}} [$inst getName]]/CLK"
    } elseif {[regexp {^(ICG|BUF|INV)} $master] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    }
  }
  return $sinks
}

proc pin_latency {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
}

set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  dict set latencies [get_full_name $pin] $corners
}
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match delaybuf* [$driver getName]]} continue
  set chain [list $inst]
  while {1} {
    set next ""
    foreach iterm [[output_net [lindex $chain end]] getITerms] {
      if {![$iterm isOutputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
  }
  lappend chains $chain
}

set chained {}
set chain_sinks {}
foreach chain $chains {
  set sinks [clock_sinks [output_net [lindex $chain end]]]
  lappend chain_sinks $sinks
  foreach sink $sinks {
    dict set chained $sink 1
  }
}
set targets {}
dict for {pin corners} $latencies {
  if {[dict exists $chained $pin]} continue
  dict for {corner time} $corners {
    dict lappend targets $corner $time
  }
}
set targets [dict map {corner times} $targets {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

set removed 0
foreach chain $chains sinks $chain_sinks {
  set times {}
  foreach sink $sinks {
    if {[dict exists $latencies $sink]} {
      dict for {corner time} [dict get $latencies $sink] {
        dict lappend times $corner $time
      }
    }
  }
  if {![dict size $times]} continue
  set head [pin_latency "[[lindex $chain 0] getName]/A"]
  set tail [pin_latency "[[lindex $chain end] getName]/Y"]
  set buffers {}
  dict for {corner values} $times {
    set excess [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $targets $corner]}]
    set step [expr {([dict get $tail $corner] - [dict get $head $corner]) / [llength $chain]}]
    lappend buffers [expr {$excess / $step}]
  }
  set count [expr {round([tcl::mathop::+ {*}$buffers] / [llength $buffers])}]
  set count [expr {max(0, min($count, [llength $chain]))}]
  foreach inst [lrange $chain end-[expr {$count - 1}] end] {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock tree: $removed of the balancing's delay buffers removed from [llength $chains] chains"
estimate_parasitics -placement

# small delay buffers
# The tree builder's delay chains are made of its root buffer, a BUFx16f,
# which toggles about a sixth of the idle clock power. Every buffer of a
# chain but the last drives only the next one, so it becomes a BUFx2, whose
# delay into such a load is about the same. This runs after the trimming,
# which takes buffers from a chain's end: run before it, the first pass left
# a BUFx2 driving the schedule client's clock gate and two more loads
# (117 ps of slew at SS).
set small_buffer [[ord::get_db] findMaster [cell_name BUFx2 L]]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match delaybuf* [[lindex $loads 0] getName]]} {
    $inst swapMaster $small_buffer
    incr resized
  }
}
puts "clock tree: $resized delay buffers resized to [$small_buffer getName]"
estimate_parasitics -placement

# port register windows
# Sign-off holds every register on a port path to within 50 ps of the mean
# arrival at every corner, and the port budgets count from that mean with
# 5% derates on the whole insertion, which cost a port path about 30 ps of
# hold at FF. An input register with 40 ps of minimum input delay and a pin
# buffer ahead of it meets hold from 5 ps before the mean, and an output
# register with a minimum output delay of 0 from 2 ps after it. Input
# registers are therefore kept 5 to 45 ps early, output registers 2 to 25 ps
# late, and a register on both kinds of path within 20 ps early and 10 ps
# late. A register late of its window sits behind a chain of the balancing's
# delay buffers, and buffers are taken from the upstream end of that chain,
# about 19 ps each at SS; one early of it gets buffers of its own in front of
# its clock pin, about 12 ps each. The worse of SS and FF decides.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc registers_after {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc registers_before {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

set input_nets {}
set output_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(core_clk|scan_)} [$bterm getName]]} continue
  if {[$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}

# window of each port register: {earliest latest} in ps against the mean
set windows {}
foreach inst [dict values [registers_before $output_nets]] {
  dict set windows "[string map {\\ {}} [$inst getName]]/CLK" [list $inst 2.0 25.0]
}
foreach inst [dict values [registers_after $input_nets]] {
  set pin "[string map {\\ {}} [$inst getName]]/CLK"
  if {[dict exists $windows $pin]} {
    dict set windows $pin [list $inst -20.0 10.0]
  } else {
    dict set windows $pin [list $inst -45.0 -5.0]
  }
}

# offset of each register from the mean at SS and FF, in ps
proc mean_offsets {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict for {corner time} $corners {
      dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
  set offsets {}
  dict for {corner pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins {
      dict lappend offsets $pin [expr {$time - $mean}]
    }
  }
  return $offsets
}

# the balancing's delay buffers on the clock path above a register, nearest
# first
proc chain_above {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match delaybuf* [$driver getName]]} {
      lappend chain $driver
    } elseif {[llength $chain]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

set late_removed 0
for {set round 0} {$round < 4} {incr round} {
  set offsets [mean_offsets]
  set cuts {}
  dict for {pin window} $windows {
    lassign $window inst earliest latest
    if {![dict exists $offsets $pin]} continue
    set late [expr {[tcl::mathfunc::max {*}[dict get $offsets $pin]] - $latest}]
    if {$late <= 0} continue
    set chain [chain_above $inst]
    if {![llength $chain]} continue
    set count [expr {min([llength $chain], int(ceil($late / 19.0)))}]
    set key [[lindex $chain 0] getName]
    if {![dict exists $cuts $key] || [lindex [dict get $cuts $key] 0] < $count} {
      dict set cuts $key [list $count $chain]
    }
  }
  if {![dict size $cuts]} break
  set doomed {}
  dict for {key cut} $cuts {
    lassign $cut count chain
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      dict set doomed [$inst getName] $inst
    }
  }
  dict for {name inst} $doomed {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr late_removed
  }
  estimate_parasitics -placement
}
puts "clock tree: $late_removed delay buffers taken from the chains above late port registers"

# early registers on one leaf net share their delay buffers
set offsets [mean_offsets]
set groups {}
dict for {pin window} $windows {
  lassign $window inst earliest latest
  if {![dict exists $offsets $pin]} continue
  set early [expr {$earliest - [tcl::mathfunc::min {*}[dict get $offsets $pin]]}]
  set room [expr {$latest - [tcl::mathfunc::max {*}[dict get $offsets $pin]]}]
  if {$early <= 0} continue
  set count [expr {min(4, int(ceil($early / 12.0)), int(floor($room / 12.0)))}]
  if {$count <= 0} continue
  set net [get_full_name [get_nets -of_objects [sta::find_pin $pin]]]
  dict lappend groups [list $net $count] $pin
}
set delayed_pins 0
set delay_buffers 0
dict for {key pins} $groups {
  lassign $key net count
  set size [expr {[llength $pins] <= 2 ? "BUFx2" : [llength $pins] <= 8 ? "BUFx4" : "BUFx8"}]
  for {set step 0} {$step < $count} {incr step} {
    set loads [lmap pin $pins {sta::find_pin $pin}]
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    insert_buffer -net $net -load_pins $loads -buffer_cell [cell_name $size L] \
      -buffer_name port_clock_delay_$delay_buffers
    incr delay_buffers
  }
  incr delayed_pins [llength $pins]
}
estimate_parasitics -placement

# what is left outside the windows
set offsets [mean_offsets]
set stray 0
dict for {pin window} $windows {
  lassign $window inst earliest latest
  if {![dict exists $offsets $pin]} continue
  set values [dict get $offsets $pin]
  if {[tcl::mathfunc::min {*}$values] < $earliest - 5 || [tcl::mathfunc::max {*}$values] > $latest + 5} {
    incr stray
  }
}
puts [format "clock tree: %d port registers, %d buffers before %d early ones, %d outside their window by more than 5 ps" \
  [dict size $windows] $delay_buffers $delayed_pins $stray]
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints $sdc
estimate_parasitics -placement

# setup at SS, hold at FF
# Hold keeps 8 ps in hand for flat timing at the top, which reads hold
# inside a block a few ps worse than the block alone. Every scan link is a
# hold path, so the buffer allowance is raised above the default 20% of the
# cells.
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -verbose
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal after the tree: $message"
}

global_connect
check_supplies
check_constraints
write_checkpoint [flow_env OUT]

# summary
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set clock_buffer_count 0
set hold_buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffer_count
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffer_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# insertion delay at each register, midway between early and late
set insertion {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  dict for {corner time} $corners {
    dict lappend insertion $corner [sta::time_sta_ui $time]
  }
}

set file [open $reports/cts.txt w]
puts $file "fei_tile cts, estimated parasitics, propagated clocks"
puts $file ""
puts $file [format "%-32s %10d" "cells (without taps)" $cells]
puts $file [format "%-32s %10d" "clock buffers" $clock_buffer_count]
puts $file [format "%-32s %10d" "hold buffers" $hold_buffer_count]
puts $file [format "%-32s %10.1f" "cell area with taps (um2)" $cell_area]
puts $file [format "%-32s %10.1f" "utilization (%)" [expr {100 * $cell_area / $core_area}]]
puts $file [format "%-32s %10.1f" "setup wns at SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $file [format "%-32s %10.1f" "setup tns at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $file [format "%-32s %10.1f" "hold wns at FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts $file [format "%-32s %10.1f" "hold tns at FF (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]]
foreach corner $flow_corners {
  set times [dict get $insertion $corner]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%-32s %10s" "insertion at [string toupper $corner] (ps)" [format "%.1f to %.1f, mean %.1f" $low $high $mean]]
  puts $file [format "%-32s %10.1f" "register skew at [string toupper $corner] (ps)" [expr {$high - $low}]]
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts.setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts.hold.txt
report_clock_skew -setup -digits 1 > $reports/cts.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.electrical.txt

set file [open $reports/cts.txt]
puts [read $file]
close $file
