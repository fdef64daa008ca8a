# clock balance of the top on extracted parasitics, sourced by the ECO stage
# once the extracted parasitics and the SDC are loaded
#
# The tree stage balances the top's registers against the tiles' registers
# as the tile's view gives them, half-way between its earliest and latest
# clock tree path. The routed tile's view reads 282 to 419 ps at SS there,
# against a register insertion of 435 to 538 ps in the tile's own report,
# and the top's tree reads about 117 ps faster at SS extracted than on the
# global route it was repaired on, so after routing the generator inputs
# missed hold by up to 55.9 ps at FF. Here the balance is taken from the
# slacks themselves: buffers are added to or taken off the delay chain
# before the top's registers for the best worst slack of the three that the
# balance moves.

proc eco_endpoint_worst {pins min_max} {
  set worst ""
  foreach pin $pins {
    set slack [sta::endpoint_slack $pin core_clk $min_max]
    # in the session's time unit already; an unconstrained pin reads huge
    if {$slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stage_fail "eco clock: no timed endpoint among [llength $pins] pins"
  }
  return $worst
}

proc eco_clock_slacks {} {
  global eco_input_pins eco_output_pins
  sta::worst_slack_cmd max
  return [list [eco_endpoint_worst $eco_input_pins min] [eco_endpoint_worst $eco_output_pins min] \
    [eco_endpoint_worst $eco_input_pins max]]
}

set eco_input_pins {}
foreach pin [get_pins {u_tile*/gen_data[*] u_tile*/gen_valid}] {
  lappend eco_input_pins $pin
}
set eco_output_pins {}
foreach port [get_ports {pcs*_data[*] pcs*_valid gen*_ready}] {
  lappend eco_output_pins [sta::find_pin [get_full_name $port]]
}

# the delay chain before the registers, in the order the clock passes it
set eco_block [ord::get_db_block]
set eco_chain {}
for {set index 0} {[set inst [$eco_block findInst clock_delay_$index]] ne "NULL"} {incr index} {
  lappend eco_chain $inst
}
if {![llength $eco_chain]} {
  stage_fail "eco clock: the top has no delay chain before its registers"
}
proc eco_pin_time {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
}
# a chain buffer's delay at SS and FF, from the chain itself (its last
# buffer drives the registers' root and is left out)
foreach corner {ss ff} {
  set steps {}
  for {set index 1} {$index < [llength $eco_chain] - 1} {incr index} {
    lappend steps [expr {[eco_pin_time [[lindex $eco_chain $index] getName]/A $corner] - [eco_pin_time [[lindex $eco_chain [expr {$index - 1}]] getName]/A $corner]}]
  }
  if {![llength $steps]} {
    stage_fail "eco clock: the delay chain is too short to measure a buffer"
  }
  set eco_step($corner) [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

# A buffer moves the hold slack into the tiles up and the one out of them
# down by its delay at FF, and the setup slack into the tiles down by its
# delay at SS. The count taken is the one whose worst of the three is best.
lassign [eco_clock_slacks] input_hold output_hold input_setup
set count 0
set best ""
for {set trial [expr {1 - [llength $eco_chain]}]} {$trial <= 20} {incr trial} {
  set worst [tcl::mathfunc::min [expr {$input_hold + $trial * $eco_step(ff)}] \
    [expr {$output_hold - $trial * $eco_step(ff)}] [expr {$input_setup - $trial * $eco_step(ss)}]]
  if {$best eq "" || $worst > $best} {
    set best $worst
    set count $trial
  }
}
puts [format "eco clock: hold %.1f ps into the tiles, %.1f ps out of them, setup %.1f ps into them; a chain buffer %.1f ps at SS and %.1f ps at FF; %+d buffers for a worst of %.1f ps" \
  $input_hold $output_hold $input_setup $eco_step(ss) $eco_step(ff) $count $best]

set eco_chain_cell [[lindex $eco_chain 0] getMaster]
set eco_added 0
set eco_removed 0
if {$count > 0} {
  # added at the head of the chain, beside its first buffer
  set first [lindex $eco_chain 0]
  for {set index 0} {$index < $count} {incr index} {
    set input [$first findITerm A]
    set feed [$input getNet]
    set name clock_delay_eco_$index
    set buffer [odb::dbInst_create $eco_block $eco_chain_cell $name]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $eco_block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    set first $buffer
    incr eco_added
  }
} elseif {$count < 0} {
  # taken off the head of the chain, never its last buffer
  foreach buffer [lrange $eco_chain 0 [expr {min(-$count, [llength $eco_chain] - 1) - 1}]] {
    set feed [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    # the feed's wire no longer reaches its new loads, so it is routed again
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
puts "eco clock: $eco_added delay buffers added, $eco_removed taken off"

# hold guard at the memories
# The ECO routes the whole level again after its repair, and the memories'
# input paths read hold worse on the new wires than on the estimates that the
# repair works on: in the top built at commit baed041 the repair left
# u_ram4's address pins at +8.0 ps at FF and the routed level read them at
# -2.5 ps, the worst of the level, with the other memory pins next (+1.6 to
# +4.4 ps) and every other endpoint at +7.8 ps or more. The repair therefore
# reads each memory's clock pin with 12 ps more hold uncertainty, so that it
# takes the memory pins to 20 ps. The guard holds for the rest of the session:
# the ECO's own report after the route reads the memory pins 12 ps tighter
# than sign-off, while the later stages and sign-off read the SDC alone.
set eco_memory_guard 12
set eco_memory_clocks [get_pins -quiet u_ram*.u_macro/clk]
if {[llength $eco_memory_clocks] != 8} {
  stage_fail "eco clock: [llength $eco_memory_clocks] memory clock pins, not 8"
}
set_clock_uncertainty -hold [expr {10 + $eco_memory_guard}] $eco_memory_clocks
puts "eco clock: hold guard of $eco_memory_guard ps at [llength $eco_memory_clocks] memory clock pins"
