# clock pins far from their driver
# The tree builder hung a few registers spread over a whole tile on one leaf
# (the tile's datapath.clk_regs: nine sinks up to 98 um from their BUFx16f),
# whose clock slew at TT was 77 ps in sign-off against the specification's
# 60 ps. Clock pins more than max_distance from their driver get a buffer at
# their centre, shared by the far pins within group_distance of each other.

proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a macro whose columns lie between two points, level with one of them
proc macro_between {a b boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    set low [expr {min([lindex $a 0], [lindex $b 0])}]
    set high [expr {max([lindex $a 0], [lindex $b 0])}]
    if {$left < $low || $right > $high} continue
    foreach point [list $a $b] {
      if {[lindex $point 1] >= $bottom && [lindex $point 1] <= $top} {
        return 1
      }
    }
  }
  return 0
}

# With blockers, a list of macro boxes in um, a pin that has a macro between
# it and its driver also counts as far. A leaf of the head's packet tree in
# the second memory gap reached mem_wdata[49]_reg in the first, 22 um away
# but across the u_ram3 column, with 68.9 ps of slew at TT.
proc buffer_far_clock_pins {max_distance group_distance buffer_cell {blockers {}}} {
  set far_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {![regexp {^(clkbuf|delaybuf|clock_)} [$driver getName]] && ![string match ICG* [[$driver getMaster] getName]]} continue
    set origin [inst_centre $driver]
    set far {}
    foreach inst $sinks {
      set where [inst_centre $inst]
      if {[distance $origin $where] > $max_distance || [macro_between $origin $where $blockers]} {
        lappend far [list $inst $where [distance $origin $where]]
      }
    }
    if {[llength $far]} {
      lappend far_nets [list [$net getName] $far]
    }
  }

  set buffers 0
  set pins_moved 0
  foreach entry $far_nets {
    lassign $entry name far
    set far [lsort -real -decreasing -index 2 $far]
    while {[llength $far]} {
      set seed [lindex $far 0 1]
      set group {}
      set rest {}
      foreach sink $far {
        if {[distance $seed [lindex $sink 1]] <= $group_distance} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        lappend pins [sta::find_pin "[string map {\\ {}} [[lindex $sink 0] getName]]/CLK"]
        set sum_x [expr {$sum_x + [lindex $sink 1 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1 1]}]
      }
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      insert_buffer -net $net -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clkfar_$buffers
      incr buffers
      incr pins_moved [llength $group]
    }
  }
  puts "clock tree: $buffers buffers before $pins_moved far clock pins on [llength $far_nets] nets"
  estimate_parasitics -placement
}
