source [file dirname [info script]]/common.tcl

set level [flow_env LEVEL]
set reports [flow_env REPORTS_DIR]
file mkdir $reports

read_platform {ss} [level_macros $level {ss}]
read_checkpoint [flow_env IN]
set_platform_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 400

# declared chains, in port-bit order
# At the top, most scan ports belong to the tiles and already reach a tile's
# pin through a port buffer. The level's own chains are the scan inputs that
# drive nothing yet.
set scan_inputs {}
set scan_outputs {}
set macro_chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL"} {
    stage_fail "scan_in\[$index\] has no scan_out\[$index\]"
  }
  if {[$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]]} {
    incr macro_chains
    continue
  }
  lappend scan_inputs $input
  lappend scan_outputs $output
}
set chain_count [llength $scan_inputs]
if {!$chain_count} {
  stage_fail "$level declares no scan chains of its own"
}

# clock root of a net, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![dict exists $clock_roots $net]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_roots $net [$bterm getName]
        break
      }
    }
    if {[dict exists $clock_roots $net]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      dict set clock_roots $net ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      dict set clock_roots $net ""
      break
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  set root [dict get $clock_roots $net]
  dict set clock_roots $start $root
  return $root
}
set clock_roots {}

# scan flops, by domain
# synchronizer flops are kit flops and never scanned, but a chain must never
# end on a first stage, so any that turns up here stops the stage
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match *first_stage* $name]} {
    stage_fail "$name is a synchronizer first stage with a scan twin"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    stage_fail "$name is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$root eq ""} {
    stage_fail "$name has no clock from a port"
  }
  dict incr domains $root
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $root [$clock_net getName]]
}
if {[dict size $domains] > $chain_count} {
  stage_fail "scan flops in [dict size $domains] clock domains ([dict keys $domains]) and only $chain_count chains"
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  stage_fail "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}

# chains for each domain, in proportion to its flops, one at least
set domain_chains {}
set left $chain_count
set domain_names [lsort [dict keys $domains]]
foreach root $domain_names {
  set share [expr {max(1, int(round(double($chain_count) * [dict get $domains $root] / $flop_count)))}]
  dict set domain_chains $root $share
}
# a level with more than one clock names its split, which its constraints
# follow
if {[file exists [file dirname [info script]]/../$level/config.tcl]} {
  source [file dirname [info script]]/../$level/config.tcl
}
if {[info exists scan_chain_clocks]} {
  if {[lsort [dict keys $scan_chain_clocks]] ne $domain_names || [tcl::mathop::+ {*}[dict values $scan_chain_clocks]] != $chain_count} {
    stage_fail "scan_chain_clocks $scan_chain_clocks does not match the clocks $domain_names and $chain_count chains"
  }
  set domain_chains $scan_chain_clocks
}
while {[tcl::mathop::+ {*}[dict values $domain_chains]] > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_chains] 0]
  dict incr domain_chains $largest -1
}
while {[tcl::mathop::+ {*}[dict values $domain_chains]] < $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_chains] 0]
  dict incr domain_chains $largest
}

# chains by location
# The scan pins are ordered west to east on the south and north edges, so
# each domain's chains take strips from the west and run from south to north,
# serpentine along each row.
set chains {}
set chain_domains {}
foreach root $domain_names {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 3] eq $root} {
      lappend members $flop
    }
  }
  set members [lsort -integer -index 1 $members]
  set count [dict get $domain_chains $root]
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {([llength $members] - $taken) / ($count - $chain)}]
    set strip [lrange $members $taken [expr {$taken + $size - 1}]]
    incr taken $size

    # Flops behind one clock gate share a branch of the tree and clock within
    # a few ps of each other, while neighbours on different gates can clock
    # 50 ps apart, and every such link then needs hold buffers. So a chain
    # visits the flops of each gate in turn, gates ordered south to north,
    # and serpentine along the rows within each gate's group.
    set groups {}
    foreach flop $strip {
      dict lappend groups [lindex $flop 4] $flop
    }
    set group_order {}
    dict for {net group} $groups {
      set sum 0
      foreach flop $group {
        incr sum [lindex $flop 2]
      }
      lappend group_order [list $net [expr {double($sum) / [llength $group]}]]
    }
    set ordered {}
    set row_index 0
    foreach entry [lsort -real -index 1 $group_order] {
      set rows {}
      foreach flop [dict get $groups [lindex $entry 0]] {
        dict lappend rows [lindex $flop 2] $flop
      }
      foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 1 [dict get $rows $y]]
        if {$row_index % 2} {
          set row [lreverse $row]
        }
        lappend ordered {*}$row
        incr row_index
      }
    }
    lappend chains $ordered
    lappend chain_domains $root
  }
}

# output net of a flop, created where the flop's own output is unused
proc flop_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# a tie cell left without loads goes with its net
proc remove_if_unloaded {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
  if {![string match TIE* [[$driver getMaster] getName]]} return
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# stitch
set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %6s  %-10s %-28s %s" chain flops clock first last]
set port_buffer_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_net [[lindex $scan_inputs $chain] getNet]
  set output_bterm [lindex $scan_outputs $chain]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [[lindex $scan_inputs $chain] getName]]
    [lindex $scan_inputs $chain] connect $input_net
  }
  if {[llength [$input_net getITerms]]} {
    stage_fail "[[lindex $scan_inputs $chain] getName] drives logic already"
  }

  set previous $input_net
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [flop_output_net $inst]
  }
  set last_flop [lindex $members end 0]
  if {[string match *first_stage* [$last_flop getName]]} {
    stage_fail "chain $chain ends on the synchronizer first stage [$last_flop getName]"
  }

  # the scan output keeps its port buffer, whose tie-low input the chain
  # takes over
  set output_net [$output_bterm getNet]
  set port_buffer ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    stage_fail "[$output_bterm getName] has no port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL"} {
    remove_if_unloaded $tie_net
  }

  # the scan input gets its port buffer beside the pin
  set pin_box [[lindex $scan_inputs $chain] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]]
  insert_buffer -net [$input_net getName] -buffer_cell $port_buffer_cell \
    -location $location -buffer_name scan_in_port_buffer_$chain
  incr port_buffer_count

  puts $file [format "%-6d %6d  %-10s %-28s %s" $chain [llength $members] [lindex $chain_domains $chain] \
    [string map {\\ {}} [[lindex $members 0 0] getName]] [string map {\\ {}} [$last_flop getName]]]
}
close $file

# every scan input driven, every chain within the limit
set unstitched [dict size [unstitched_scan_pins]]
if {$unstitched} {
  stage_fail "$unstitched scan inputs are left unstitched"
}
set longest 0
foreach members $chains {
  set longest [expr {max($longest, [llength $members])}]
}
if {$longest > $chain_limit} {
  stage_fail "the longest chain has $longest flops, over the limit of $chain_limit"
}

# the new port buffers join the rows and the supplies
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal after stitching: $message"
}
check_supplies

puts "scan stitch: $flop_count flops in $chain_count chains of at most $longest, clocks $domain_chains, $macro_chains macro chains passed through, $port_buffer_count scan input buffers"
write_checkpoint [flow_env OUT]
