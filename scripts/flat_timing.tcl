source flow/scripts/common.tcl

set corner [flow_env CORNER]
set design [flow_env DESIGN fei_top]
set mode [flow_env MODE func]
set reports [flow_env REPORTS_DIR]
if {$mode ni {func shift}} {
  stage_fail "flat timing runs in func or shift, not $mode"
}

# setup and hold at each of the slow and fast corners
if {$corner ni {ss ff}} {
  stage_fail "flat timing runs at ss or ff, not $corner"
}
set checks {max setup min hold}

# both levels' netlists, linked flat, with their parasitics
source [file dirname [info script]]/flat_load.tcl

# constraints, with port budgets from the propagated clock arrival at the
# top's own registers, as the top's sign-off takes them with the tiles as
# macros; the SDC asks for the reference register by this procedure.
# The register is chosen as the sign-off's at_mean_arrival chooses it, with
# its own latencies procedure: the mean of the top's registers, the memories
# and the tiles left out, and the register whose rising arrival lies nearest
# that mean. Registers whose mean arrival is the same can differ in their
# early arrival, which the hold budget counts from (in the build at 2964150
# at SS, memory 2's clock pin and mem_wdata[54]_reg lie 3 ps apart in mean
# and 8.9 ps apart early), so a register chosen otherwise than the
# sign-off's moves every port's hold slack by that much.
set ::flat_references {}
proc top_register_reference {clock} {
  set name [get_full_name [get_clocks $clock]]
  set all [::clock_arrival::latencies {fakeram_256x64}]
  if {![dict exists $all $name]} {
    stage_fail "flat timing: $name reaches no register"
  }
  set own {}
  set times {}
  dict for {pin corners} [dict get $all $name] {
    if {[regexp {^u_tile[0-7]/} [get_full_name $pin]]} continue
    dict set own $pin 1
    dict for {scene time} $corners {
      dict lappend times $scene $time
    }
  }
  if {![dict size $own]} {
    stage_fail "flat timing: $name reaches no register of the top's own"
  }
  set means [dict map {scene values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  dict for {pin unused} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {scene time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $scene]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stage_fail "flat timing: $name reaches every register of the top's own inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "flat-timing: %s reference %s, %.1f ps from the mean of %d own registers" \
    $name $label [sta::time_sta_ui $off] [dict size $own]]
  dict set ::flat_references $name $label
  return [list -clock $name -reference_pin $pin]
}
set ::clock_tree_built 1
# In shift the SDC holds scan_en at 1, and OpenSTA then passes no rising edge
# through a clock gate whose SE is 1, so every gated register would go
# untimed and drop out of the mean that the budgets count from (the tile
# alone read hold -6.7 ps at FF so, where its sign-off reads +2.2 ps). As in
# the flow's own constraints, scan_en is left free instead: the scan inputs
# and the functional inputs of every scan flop are both timed, a superset of
# the shift paths.
if {$mode eq "shift"} {
  rename set_case_analysis flat_set_case_analysis
  proc set_case_analysis {value objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {$names eq {scan_en}} {
      puts "flat-timing: scan_en left free in shift"
      return
    }
    flat_set_case_analysis $value $objects
  }
}
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$code} {
  stage_fail "$sdc does not read: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings]} {
  stage_fail "$sdc has constraints that match nothing or do not apply:\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]
# scan_en stands at 1 through the shift, which the SDC states by case
# analysis, so with the port left free it launches no setup path; without
# this its 5 ns budget ran into the 1 ns bound between the clocks (-5.6 ns
# at the ring-clock scan flops' SE pins). Its hold stays checked.
if {$mode eq "shift"} {
  set_false_path -setup -from [get_ports scan_en]
}

# worst paths, then the paths across the tile boundary, for setup and hold
set faults {}
if {[llength $tiles]} {
  set tile_inputs [get_pins -of_objects $tiles -filter "direction==input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction==output"]
  set tile_registers {}
  set top_registers {}
  foreach register [all_registers -cells] {
    if {[regexp {^u_tile[0-7]/} [get_full_name $register]]} {
      lappend tile_registers $register
    } else {
      lappend top_registers $register
    }
  }
  set crossings [list \
    "top to tile" [list -from [concat [all_inputs -no_clocks] $top_registers] -through $tile_inputs] \
    "tile to top" [list -from $tile_registers -through $tile_outputs -to [concat [all_outputs] $top_registers]] \
    "tile to tile" [list -from $tile_registers -through $tile_inputs]]
}
foreach {side check} $checks {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/flat_${mode}_$corner.$check.txt
  report_tns -$side >> $reports/flat_${mode}_$corner.$check.txt

  if {[llength $tiles]} {
    set file $reports/flat_${mode}_$corner.crossings.$check.txt
    file delete $file
    foreach {name selection} $crossings {
      set ends [sta::find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 {*}$selection]
      if {![llength $ends]} {
        lappend faults "no $name $check paths"
        continue
      }
      set worst [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]
      puts [format "flat-timing %s %s: %s, worst %s %.1f ps" $mode $corner $name $check $worst]
      set report [open $file a]
      puts $report "$name\n"
      close $report
      # the paths take the fields and digits of the report_checks above
      sta::redirect_file_append_begin $file
      sta::report_path_ends $ends
      sta::redirect_file_end
    }
  }

  puts [format "flat-timing %s %s: %s %.1f ps, %d violations" $mode $corner $check $wns $violations]
  if {$wns > 1e6} {
    lappend faults "no constrained $check paths"
  } elseif {$wns < 0 || $violations} {
    lappend faults [format "%d %s violations, worst %.1f ps" $violations $check $wns]
  }
}

# each tile pin's worst setup and hold slack in the functional mode, for
# the comparison with the top's own timing through the tiles' views
# (scripts/boundary_agreement.py). The paths through a tile input are those
# into the tile's cells on the input's own net inside the tile; the paths
# through a tile output are those into every other cell on the output's flat
# net, which is where they leave the tile (the last tile's forward ring
# outputs come back into its own return inputs).
if {[llength $tiles] && $mode eq "func"} {
  set file [open $reports/flat_func_$corner.boundary.txt w]
  dict for {clock pin} $::flat_references {
    puts $file "reference $clock $pin"
  }
  foreach pin [get_pins -of_objects $tiles] {
    set name [get_full_name $pin]
    if {[$pin port_name] eq "core_clk"} continue
    set direction [get_property $pin direction]
    set inner [sta::find_net $name]
    if {$inner eq "NULL"} {
      stage_fail "flat timing: the tile has no net $name behind its pin"
    }
    set own {}
    set pins [$inner pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf]} {
        dict set own [get_full_name $other] 1
      }
    }
    $pins finish
    set worst {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || ![$other is_load]} continue
      if {[dict exists $own [get_full_name $other]] != ($direction eq "input")} continue
      foreach {check properties} {setup {slack_max_rise slack_max_fall} hold {slack_min_rise slack_min_fall}} {
        foreach property $properties {
          set value [get_property $other $property]
          if {[string is double -strict $value] && abs($value) < 1e6 &&
              (![dict exists $worst $check] || $value < [dict get $worst $check])} {
            dict set worst $check $value
          }
        }
      }
    }
    $connected finish
    set fields [list $name $direction]
    foreach check {setup hold} {
      lappend fields [expr {[dict exists $worst $check] ? [format %.2f [dict get $worst $check]] : "none"}]
    }
    puts $file [join $fields " "]
  }
  close $file
}

# reset paths into the other domain, with preset and clear arcs, after the
# checks above since the arcs change what they would time
if {$design eq "fei_top"} {
  source [file dirname [info script]]/reset_paths.tcl
}

# verdict
if {[llength $unannotated]} {
  lappend faults "nets without parasitics ([llength $unannotated]), by driver: [join [lrange $unannotated 0 19] {, }]"
}
if {[llength $faults]} {
  stage_fail [join $faults \n]
}
