# port register skew of the tile on extracted parasitics, sourced by the ECO
# stage once the extracted parasitics and the SDC are loaded
#
# The tree stage keeps each port register in a window of the mean arrival on
# estimated wires, but after routing some leave it: on the first routed tile
# of the input register, the eight counters.write_data registers on one ring
# leaf came 55.7 ps early at SS and pcs_valid_reg, behind two of the tree
# stage's delay buffers, 54.0 ps late, against sign-off's 50 ps. Here a late
# register loses the tree stage's delay buffers above it, one at a time, and
# an early one gets a delay buffer of its own in front of its clock pin, until
# every port register lies within eco_skew_window of the mean at SS and FF.
set eco_skew_window 47.0

proc eco_is_register {inst} {
  return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}

# port registers from the timing graph: the endpoints of the inputs and the
# startpoints of the outputs, scan and clock ports left out
set eco_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend eco_inputs $port
  }
}
set eco_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend eco_outputs $port
  }
}
set eco_port_registers {}
foreach pin [concat [get_fanout -from $eco_inputs -endpoints_only -flat] [get_fanin -to $eco_outputs -startpoints_only -flat]] {
  set inst [get_cells -of_objects $pin]
  if {$inst ne "" && [eco_is_register $inst]} {
    dict set eco_port_registers "[get_full_name $inst]/CLK" 1
  }
}
if {![dict size $eco_port_registers]} {
  stage_fail "eco clock: no port register found"
}

# offset of every register from the mean at SS and FF, in ps
proc eco_offsets {} {
  sta::worst_slack_cmd max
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

proc eco_port_extremes {offsets} {
  global eco_port_registers
  set low ""
  set high ""
  dict for {pin unused} $eco_port_registers {
    if {![dict exists $offsets $pin]} continue
    foreach value [dict get $offsets $pin] {
      if {$low eq "" || $value < $low} {
        set low $value
      }
      if {$high eq "" || $value > $high} {
        set high $value
      }
    }
  }
  return [list $low $high]
}

# a clock buffer's largest delay over the loaded corners
proc eco_buffer_delay {name} {
  set arrivals {}
  foreach pin {A Y} {
    set vertex [lindex [[sta::find_pin $name/$pin] vertices] 0]
    lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
  }
  set delay 0.0
  dict for {corner time} [lindex $arrivals 1] {
    set delay [expr {max($delay, [sta::time_sta_ui $time] - [sta::time_sta_ui [dict get [lindex $arrivals 0] $corner]])}]
  }
  return $delay
}

set eco_block [ord::get_db_block]
lassign [eco_port_extremes [eco_offsets]] eco_low eco_high
puts [format "eco clock: %d port registers from %+.1f to %+.1f ps of the mean before" \
  [dict size $eco_port_registers] $eco_low $eco_high]

# late registers lose the tree stage's delay buffers nearest them, and only
# while every register behind the buffer stays within the window
set eco_removed 0
for {set round 0} {$round < 3} {incr round} {
  set offsets [eco_offsets]
  set doomed {}
  dict for {pin unused} $eco_port_registers {
    if {![dict exists $offsets $pin]} continue
    if {[tcl::mathfunc::max {*}[dict get $offsets $pin]] <= $eco_skew_window} continue
    set iterm [$eco_block findITerm $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match port_clock_delay_* [$driver getName]]} continue
    dict set doomed [$driver getName] $driver
  }
  if {![dict size $doomed]} break
  dict for {name buffer} $doomed {
    set feed [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    # a load that would land early of the window keeps the buffer
    set delay [eco_buffer_delay $name]
    set keep 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $offsets $pin] && [tcl::mathfunc::min {*}[dict get $offsets $pin]] - $delay < -$eco_skew_window} {
        set keep 1
      }
    }
    if {$keep} continue
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr eco_removed
  }
}

# early registers on one clock net share a delay buffer a round
set eco_added 0
for {set round 0} {$round < 3} {incr round} {
  set offsets [eco_offsets]
  set groups {}
  dict for {pin unused} $eco_port_registers {
    if {![dict exists $offsets $pin]} continue
    set values [dict get $offsets $pin]
    if {[tcl::mathfunc::min {*}$values] >= -$eco_skew_window} continue
    # a buffer adds about 20 ps at SS, so a register with less room stays
    if {[tcl::mathfunc::max {*}$values] + 20.0 > $eco_skew_window} continue
    set net [get_full_name [get_nets -of_objects [sta::find_pin $pin]]]
    dict lappend groups $net $pin
  }
  if {![dict size $groups]} break
  dict for {net pins} $groups {
    set size [expr {[llength $pins] <= 2 ? "BUFx2" : [llength $pins] <= 8 ? "BUFx4" : "BUFx8"}]
    set loads [lmap pin $pins {sta::find_pin $pin}]
    insert_buffer -net $net -load_pins $loads -buffer_cell [cell_name $size L] \
      -buffer_name port_clock_eco_$eco_added
    incr eco_added
  }
}

lassign [eco_port_extremes [eco_offsets]] eco_low eco_high
puts [format "eco clock: %d delay buffers taken off, %d added; port registers from %+.1f to %+.1f ps of the mean after" \
  $eco_removed $eco_added $eco_low $eco_high]
