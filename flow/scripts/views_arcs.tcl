# Procedures of the views scripts (flow/fei_tile/views.tcl, flow/fei_top/views.tcl),
# sourced after common.tcl.

# Min-delay arcs for a view written by write_timing_model.
# The model gives each output one clocked arc, from max analysis, and the
# parent's hold check reads that same arc at min. Min analysis takes the lower
# end of each cell input's Liberty capacitance range, so the block's own
# fastest path to an output is shorter than the arc: at FF the tile's
# pcs_data[204] reached its port at 356.0 ps at min and 373.9 ps at max, and
# the top read hold on that output 19 ps better than flat timing did. Each
# output with a clocked arc therefore gets a copy of that arc whose delay and
# transition tables are lowered by the output's max-min gap in arrival and
# slew, measured at each of the table's loads with the derates taken off.
# The copy carries a when condition on its related pin (the clock, high at
# every rising edge that the arc launches from), which keeps it an arc of its
# own in the timer: max analysis takes the larger of the two, min the smaller.
# Returns {lib_text arcs worst_gap_ps}.
proc output_gaps {names loads} {
  unset_timing_derate
  set ports [get_ports $names]
  set gaps {}
  foreach load $loads {
    set_load $load $ports
    foreach name $names {
      set pin [sta::find_pin $name]
      set values {}
      foreach {max min} {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall
                         slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
        set late [get_property $pin $max]
        set early [get_property $pin $min]
        if {![string is double -strict $late] || ![string is double -strict $early] ||
            abs($late) > 1e6 || abs($early) > 1e6} {
          stage_fail "views: output $name has no arrival or slew ($max $late, $min $early) at $load fF"
        }
        lappend values [expr {max(0.0, $late - $early)}]
      }
      dict set gaps $name $load $values
    }
  }
  return $gaps
}

proc matching_brace {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  stage_fail "views: unbalanced braces in a Liberty group"
}

proc add_min_delay_arcs {lib_text} {
  # each output pin's clocked arc: {name start end related indices}
  set arcs {}
  set loads {}
  foreach start [regexp -all -indices -inline {pin\("[^"]+"\) \{} $lib_text] {
    set pin_start [lindex $start 0]
    set pin_end [matching_brace $lib_text [lindex $start 1]]
    set group [string range $lib_text $pin_start $pin_end]
    if {![regexp {direction : output;} $group]} continue
    regexp {pin\("([^"]+)"\)} $group -> name
    set at [string first "timing() \{" $group]
    set count 0
    while {$at >= 0} {
      set end [matching_brace $group [expr {$at + 9}]]
      set timing [string range $group $at $end]
      if {[regexp {timing_type : rising_edge;} $timing]} {
        if {![regexp {related_pin : "([^"]+)";} $timing -> related]} {
          stage_fail "views: the clocked arc of $name has no related pin"
        }
        set tables [regexp -all -inline {index_1\("([^"]+)"\)} $timing]
        if {![llength $tables]} {
          stage_fail "views: the clocked arc of $name has no load index"
        }
        lappend arcs [list $name [expr {$pin_start + $at}] [expr {$pin_start + $end}] $related]
        foreach {-> indices} $tables {
          foreach load [split $indices ","] {
            set load [string trim $load]
            if {$load ni $loads} {
              lappend loads $load
            }
          }
        }
        incr count
      }
      set at [string first "timing() \{" $group [expr {$end + 1}]]
    }
    if {$count > 1} {
      stage_fail "views: output $name has $count clocked arcs, and its gaps cannot be told apart"
    }
  }
  if {![llength $arcs]} {
    return [list $lib_text 0 0.0]
  }
  set gaps [output_gaps [lmap arc $arcs {lindex $arc 0}] $loads]

  # copies, inserted from the end so that the earlier offsets hold
  set worst 0.0
  foreach arc [lreverse $arcs] {
    lassign $arc name start end related
    set timing [string range $lib_text $start $end]
    set anchor "timing_type : rising_edge;"
    set at [expr {[string first $anchor $timing] + [string length $anchor]}]
    set copy [string cat [string range $timing 0 [expr {$at - 1}]] \
      "\n        when : \"$related\";" [string range $timing $at end]]
    foreach {table slot} {cell_rise 0 cell_fall 1 rise_transition 2 fall_transition 3} {
      set pattern [string cat $table {\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
      if {![regexp -indices $pattern $copy -> index_at values_at]} {
        stage_fail "views: the clocked arc of $name has no $table table"
      }
      set table_loads [lmap value [split [string range $copy {*}$index_at] ","] {string trim $value}]
      set values [lmap value [split [string range $copy {*}$values_at] ","] {string trim $value}]
      if {[llength $values] != [llength $table_loads]} {
        stage_fail "views: the $table table of $name is not one row"
      }
      set lowered {}
      foreach load $table_loads value $values {
        set gap [lindex [dict get $gaps $name $load] $slot]
        if {$slot < 2} {
          set worst [expr {max($worst, $gap)}]
        }
        lappend lowered [format %.5f [expr {max(0.0, $value - $gap)}]]
      }
      set copy [string replace $copy {*}$values_at [join $lowered ","]]
    }
    set lib_text [string cat [string range $lib_text 0 $end] "\n      " $copy \
      [string range $lib_text [expr {$end + 1}] end]]
  }
  return [list $lib_text [llength $arcs] $worst]
}
