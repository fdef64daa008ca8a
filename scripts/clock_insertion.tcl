# clock insertion delays of the top for the integration notes, one corner a
# session: each figure is the rising clock edge at a pin, midway between its
# early and late arrival under the functional constraints' derates, with both
# levels linked flat and extracted
source flow/scripts/common.tcl

set corner [flow_env CORNER]
set design fei_top
set mode func
set reports [flow_env REPORTS_DIR]
if {$corner ni $corner_names} {
  stage_fail "clock insertion: corner $corner is not one of $corner_names"
}
source [file dirname [info script]]/flat_load.tcl

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  global corner
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    stage_fail "clock insertion: [get_full_name $pin] has no clock arrival at $corner"
  }
  return [expr {($late + $early) / 2.0}]
}
proc summary {values} {
  if {![llength $values]} {
    stage_fail "clock insertion: an empty group of pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
}

# registers of each clock, the top's own apart from the tiles'; the
# memories' clock pins are a group of their own below, and are no registers
# of the top's in the mean that the port budgets count from
set groups {}
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} continue
    if {[regexp {^u_tile([0-7])/} $name]} {
      dict lappend groups tile_registers [arrival $pin]
    } else {
      dict lappend groups ${clock}_registers [arrival $pin]
    }
  }
}
# linked flat, a tile's clock pin is hierarchical and has no arrival of its
# own: the tile's first cell on that net stands for it
proc tile_clock_pin {tile} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $tile]/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    stage_fail "clock insertion: [get_full_name $tile]/core_clk reaches no cell"
  }
  return [lindex $loads 0]
}
foreach tile [get_cells -filter "ref_name==fei_tile" u_tile*] {
  dict lappend groups tile_pins [arrival [tile_clock_pin $tile]]
}
foreach memory [get_cells -hierarchical -filter "ref_name==fakeram_256x64"] {
  dict lappend groups memory_pins [arrival [get_pins [get_full_name $memory]/clk]]
}

set file [open $reports/insertion_$corner.txt w]
puts $file "clock insertion at $corner (ps): group, pins, earliest, latest, mean"
foreach {group label} {
  core_clk_registers "core_clk to the top's registers"
  tile_pins "core_clk to the tile clock pins"
  tile_registers "core_clk to the tiles' registers"
  memory_pins "core_clk to the memory clock pins"
  ring_clk_registers "ring_clk to the head's registers"
} {
  if {![dict exists $groups $group]} {
    stage_fail "clock insertion: no pins in the group $group"
  }
  lassign [summary [dict get $groups $group]] low high mean count
  puts $file [format "%-36s %6d %8.1f %8.1f %8.1f" $label $count $low $high $mean]
}
# the tile's own insertion: its registers against its clock pin, per tile
set own {}
foreach tile [get_cells -filter "ref_name==fei_tile" u_tile*] {
  set name [get_full_name $tile]
  set pin [arrival [tile_clock_pin $tile]]
  foreach register [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set register_name [get_full_name $register]
    if {[string first "$name/" $register_name] == 0} {
      lappend own [expr {[arrival $register] - $pin}]
    }
  }
}
lassign [summary $own] low high mean count
puts $file [format "%-36s %6d %8.1f %8.1f %8.1f" "tile clock pin to the tile's registers" $count $low $high $mean]
close $file
set file [open $reports/insertion_$corner.txt]
puts [read $file]
close $file
