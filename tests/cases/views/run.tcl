# drives add_min_delay_arcs (flow/scripts/views_arcs.tcl) on a Liberty text
# without a timer: the gaps that a timer would measure are given here
#   tclsh run.tcl VIEWS_ARCS_TCL LIB
proc stage_fail {message} {
  puts "stage_fail: $message"
  exit 2
}
source [lindex $argv 0]
# {arrival rise, arrival fall, slew rise, slew fall} at each load
proc output_gaps {names loads} {
  set gaps {}
  foreach name $names {
    dict set gaps $name 2.00000 {10.0 11.0 1.0 0.5}
    dict set gaps $name 4.00000 {12.0 13.0 2.0 20.0}
  }
  return $gaps
}
set file [open [lindex $argv 1]]
set text [read $file]
close $file
lassign [add_min_delay_arcs $text] text arcs worst
puts "arcs $arcs worst $worst"
puts $text
