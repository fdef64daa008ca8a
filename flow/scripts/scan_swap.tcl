source [file dirname [info script]]/common.tcl

set level [flow_env LEVEL]
set netlist [flow_env IN]
set reports [flow_env REPORTS_DIR]
file mkdir $reports

read_platform {ss} [level_macros $level {ss}]
read_verilog $netlist
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

# kit flops instantiated by the RTL (synchronizers) keep their master
if {![file exists $netlist.kit]} {
  stage_fail "$netlist.kit, the list of kit flops from synthesis, is missing"
}
set kit_flops {}
set file [open $netlist.kit]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set kit_flops $name 1
  }
}
close $file

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  stage_fail "$level has no connected scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# swap each flop for its scan twin
# dbInst swapMaster needs identical pins, so the twin is a new instance that
# takes over the name and the nets of the old one
set swapped 0
set kept 0
set leftovers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[A-Za-z0-9]+|DHL\w+|DLL\w+|SDF\w+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $kit_flops [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  if {[string match SDFH* $base]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    lappend leftovers "$name ([$master getName])"
    continue
  }

  set twin [$db findMaster [cell_name [dict get $scan_twins $base] $flavour]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

if {[llength $leftovers]} {
  stage_fail "flops without a scan twin: [join [lrange $leftovers 0 19] {, }]"
}

set file [open $reports/scan_swap.txt w]
puts $file "scan flops swapped: $swapped"
puts $file "kit flops left unscanned: $kept"
close $file
puts "scan swap: $swapped flops swapped, $kept kit flops left unscanned"

write_checkpoint [flow_env OUT]
