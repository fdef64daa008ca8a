# reset paths into the other domain, sourced by scripts/flat_timing.tcl at
# the top after its own checks, with $mode, $corner and $reports set and the
# design and its SDC loaded; appends to $faults
#
# Specification, Resets and enables: a reset of either domain stops both
# sides of both ring queues before any pointer moves. Each reset pin sets or
# clears the other domain's reset synchronizer at once (in shift, test_mode
# passes the pin straight on), and the hold logic behind it stops that
# domain's side of each queue. A pointer moved by the reset crosses through
# two registers of the other domain before that side can act on it, so the
# hold must reach the side's pointer, release and ready registers within one
# core period of the pin, which leaves at least one period to spare at either
# clock rate. OpenSTA times a path through a set or clear arc only with
# sta_preset_clear_arcs_enabled, which the sign-off sessions leave off, so
# here, after the checks above, the arcs are enabled, each pin is given an
# input delay of 0 and its paths into the other clock are held to one core
# period of the mode counted from the pin.
# RESET_PATH_BOUND (ps) replaces the bound, to see the check fail
set bound [get_property [get_clocks core_clk] period]
if {[info exists ::env(RESET_PATH_BOUND)]} {
  set bound $::env(RESET_PATH_BOUND)
}
set sta_preset_clear_arcs_enabled 1

# registers of the other domain that each pin must stop in time: the queue
# sides' pointers (binary, and Gray in the synchronizers' launch flops) and
# release flags, the ready register and, for the core reset, the response
# buffer that starts a response on ring_out
set reset_routes {
  core_rst_n core_clk ring_clk {
    u_head.u_inbound.wr_bin* {u_head.u_inbound.crossing\[*\].write_pointer.d_reg}
    u_head.u_inbound.wr_released_reg u_head.u_outbound.rd_bin*
    {u_head.u_outbound.crossing\[*\].read_pointer.d_reg} u_head.u_outbound.rd_released_reg
    u_head.ready_reg u_head.collect_count* u_head.rest_count* ring_out_sop_reg ring_out_valid_reg
  }
  ring_rst_n ring_clk core_clk {
    u_head.u_inbound.rd_bin* {u_head.u_inbound.crossing\[*\].read_pointer.d_reg}
    u_head.u_inbound.rd_released_reg u_head.u_outbound.wr_bin*
    {u_head.u_outbound.crossing\[*\].write_pointer.d_reg} u_head.u_outbound.wr_released_reg
  }
}
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set file $reports/flat_${mode}_$corner.reset_paths.txt
file delete $file
foreach {pin own other targets} $reset_routes {
  set port [get_ports $pin]
  set_input_delay 0 -clock [get_clocks $own] $port
  set_max_delay $bound -ignore_clock_latency -from $port -to [get_clocks $other]

  # every register of each pattern, and at least one a pattern
  set names {}
  foreach target $targets {
    set matched [lsearch -all -inline -glob $registers $target]
    if {![llength $matched]} {
      lappend faults "no register $target in the design"
    }
    lappend names {*}$matched
  }
  set cells [lmap name $names {get_cells $name}]
  set ends [sta::find_timing_paths -path_delay max -from $port -to $cells \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [lsort -unique [lmap end $ends {file dirname [get_full_name [$end pin]]}]]
  foreach name $names {
    if {[lsearch -exact $reached $name] < 0} {
      lappend faults "$pin has no path to $name"
    }
  }
  if {![llength $ends]} {
    continue
  }

  set worst_end ""
  foreach end $ends {
    if {$worst_end eq "" || [$end slack] < [$worst_end slack]} {
      set worst_end $end
    }
  }
  set worst [sta::time_sta_ui [$worst_end slack]]
  set arrival [sta::time_sta_ui [$worst_end data_arrival_time]]
  puts [format "flat-timing %s %s: reset %s into %s, %d registers, latest %.1f ps at %s, slack %.1f ps against %.0f ps" \
    $mode $corner $pin $other [llength $reached] $arrival [get_full_name [$worst_end pin]] $worst $bound]
  set report [open $file a]
  puts $report "$pin into $other, [llength $ends] endpoints of [llength $names] registers\n"
  close $report
  sta::redirect_file_append_begin $file
  sta::report_path_ends [lrange [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends] 0 9]
  sta::redirect_file_end
  if {$worst < 0} {
    lappend faults [format "reset %s into %s misses its bound by %.1f ps" $pin $other [expr {-$worst}]]
  }
}
