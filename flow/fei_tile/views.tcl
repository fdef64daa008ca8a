source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/views_arcs.tcl

# one corner a session, or the fast view picks up the slow clock-to-output
set corner [flow_env CORNER]
if {$corner ni $corner_names} {
  stage_fail "views: corner $corner is not one of $corner_names"
}
file mkdir $tile_views_dir

# the slew that the top may bring to any tile input, in ps, at every corner
# (the specification's tile interface budgets); the view's setup arcs are
# taken at it and its input pins carry it as their limit
set tile_input_slew 100

# the checkpoint brings the LEFs, so only this corner's Liberty is read
set_thread_count [flow_env NUM_THREADS 4]
read_checkpoint [flow_env IN]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set_platform_rc

# the view is built from the clock alone
# a driving cell on the clock port would be counted into every arc, and the
# top applies its own uncertainty and port budgets, and its derates to the
# view's delay arcs; the tile's derates on its check arcs are added below
create_clock -name core_clk -period 1000 [get_ports core_clk]

# before the tree is built the clock port drives every register itself, and
# that one wire would read as a latency of nanoseconds, so the clock stays
# ideal and the view carries no clock tree path until a tree stands behind
# the port
set clock_loads [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
if {$clock_loads <= 64} {
  set_propagated_clock [all_clocks]
}

# extracted once the tile is routed, estimated before
# The extraction goes through a SPEF, as in every other stage and in
# sign-off. Annotated straight from extract_parasitics, the routed tile's
# clock nets read a third or less of the capacitance that the SPEF gives
# (3.3 against 9.0 fF on the root net), one register's clock arrived at FF at
# 195 ps against 263 ps, and the top read hold into the tiles 36 ps better
# than flat timing did.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $tile_views_dir/fei_tile_$corner.spef
  read_extracted $corner $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

set lef $tile_views_dir/fei_tile.lef
set lib $tile_views_dir/fei_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $lef.partial
write_timing_model -library_name fei_tile_$corner -cell_name fei_tile $lib.partial

# outputs that a tie cell holds have no arc in the model, so their value is
# written as the pin's function, which the top's timer then treats as a tie
sta::find_logic_constants
set constants {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set value [sta::pin_sim_logic_value [sta::find_pin $name]]
  if {$value in {0 1}} {
    dict set constants $name $value
  }
}
set file [open $lib.partial]
set lib_text [read $file]
close $file
set anchor "direction : output;"
dict for {name value} $constants {
  set start [string first "pin(\"$name\")" $lib_text]
  if {$start < 0} {
    stage_fail "views: $lib.partial has no pin $name"
  }
  set at [expr {[string first $anchor $lib_text $start] + [string length $anchor]}]
  set lib_text [string cat [string range $lib_text 0 [expr {$at - 1}]] \
    "\n      function : \"$value\";" [string range $lib_text $at end]]
}
proc drop_timing_group {text type} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    return $text
  }
  set start [string last "timing() \{" $text $at]
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} break
    }
  }
  return [string replace $text $start $index]
}
# the tile's own derates, from its functional constraints, and the slew limit
# of its inputs, on each input's setup and hold arcs (see derate_corrections),
# each input timed from an edge of the clock at the port
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock core_clk $data_inputs
set corrections [derate_corrections $data_inputs [derate_lines [flow_env SDC]] $tile_input_slew]
lassign [apply_derate_corrections $lib_text $corrections $tile_input_slew \
  [lmap port $data_inputs {get_full_name $port}]] lib_text derated_arcs limited
if {$derated_arcs == 0 || $limited != [llength $data_inputs]} {
  stage_fail "views: $derated_arcs arcs took the derates, $limited inputs the slew limit"
}
set worst_setup 0
set worst_hold 0
dict for {name deltas} $corrections {
  lassign $deltas setup_rise setup_fall hold_rise hold_fall
  set worst_setup [expr {max($worst_setup, $setup_rise, $setup_fall)}]
  set worst_hold [expr {max($worst_hold, $hold_rise, $hold_fall)}]
}
puts [format "views: derates and %.0f ps input slew on %d arcs of %d inputs, setup up to %.1f ps, hold up to %.1f ps" \
  $tile_input_slew $derated_arcs [dict size $corrections] $worst_setup $worst_hold]

# each clocked output gets a min-delay arc beside the model's max-delay arc
lassign [add_min_delay_arcs $lib_text] lib_text min_arcs worst_gap
if {$min_arcs == 0} {
  stage_fail "views: no output took a min-delay arc"
}
puts [format "views: min-delay arcs on %d outputs, up to %.1f ps below the max-delay arcs" $min_arcs $worst_gap]

if {$clock_loads > 64} {
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set lib_text [drop_timing_group $lib_text $type]
  }
}
set file [open $lib.partial w]
puts -nonewline $file $lib_text
close $file

# a view without the data pins, the supply pins or the setup arcs is no use
set file [open $lef.partial]
set lef_text [read $file]
close $file
foreach {pin bit} {core_clk {} gen_data 527 pcs_data 527 scan_in 23 VDD {} VSS {}} {
  set pattern "PIN $pin"
  if {$bit ne ""} {
    append pattern {\\?\[} $bit {\\?\]}
  }
  if {![regexp "$pattern\\s" $lef_text]} {
    stage_fail "views: $lef.partial has no pin $pin $bit"
  }
}
if {![regexp {timing_type\s*:\s*setup_rising} $lib_text]} {
  stage_fail "views: $lib.partial has no setup arcs"
}

file rename -force $lef.partial $lef
file rename -force $lib.partial $lib
puts "views: $lef and $lib at $corner, [dict size $constants] outputs held constant, clock [expr {$clock_loads <= 64 ? "propagated" : "ideal"}]"
