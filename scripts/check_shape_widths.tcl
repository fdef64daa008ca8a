#!/usr/bin/env tclsh
# usage: tclsh scripts/check_shape_widths.tcl DATABASE
# the width of every port pin, and of every supply shape on M4 to M7, against
# the widths that the technology LEF allows on its layer (LEF58_WIDTHTABLE),
# over the whole die
# Supply shapes on M2 and M3 are left out, since the M3 pads of the grid's via
# stacks take sizes that the table lacks but no rule forbids. From M4 up the
# design rule manual forbids any width that is an even multiple of the
# layer's minimum, which the table follows.

# from a shell, the same file is run again inside OpenROAD
if {[info commands ord::get_db] eq ""} {
  if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/check_shape_widths.tcl DATABASE"
    exit 2
  }
  set ::env(CHECK_DATABASE) [lindex $argv 0]
  if {[catch {exec timeout 600 openroad -exit -no_init -no_splash -threads 1 [info script] >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      puts stderr "SHAPE WIDTH CHECK FAILED: openroad did not run: $message"
    }
    exit 1
  }
  exit 0
}

set database $::env(CHECK_DATABASE)

proc fail {message} {
  puts "SHAPE WIDTH CHECK FAILED: $::database, $message"
  exit 1
}

if {![file exists $database]} {
  fail "no such file"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the technology LEF cannot be found"
}
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
if {![file readable $tech_lef]} {
  fail "cannot read $tech_lef"
}

# width tables by layer, in microns
set tables {}
set layer ""
set file [open $tech_lef]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {WIDTHTABLE\s+([0-9. ]+);} $line -> widths]} {
    dict set tables $layer $widths
  }
}
close $file
if {[dict size $tables] == 0} {
  fail "no WIDTHTABLE found in $tech_lef"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block"
}
set dbu [$block getDbUnitsPerMicron]

# a shape's width is its smaller side; wider than the table's last entry is
# a matter of the maximum width rules, which this check leaves out
set misses {}
set counted 0
proc judge {kind owner box} {
  global tables dbu misses counted
  set layer [[$box getTechLayer] getName]
  if {![dict exists $tables $layer]} return
  set widths [dict get $tables $layer]
  set width [expr {min([$box getDX], [$box getDY])}]
  if {$width > round([lindex $widths end] * $dbu)} return
  incr counted
  foreach allowed $widths {
    if {$width == round($allowed * $dbu)} return
  }
  lappend misses [format "%s %s on %s: width %.3f um, allowed %s, at (%.3f, %.3f) (%.3f, %.3f)" \
    $kind $owner $layer [expr {double($width) / $dbu}] [string trim $widths] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      judge pin [$bterm getName] $box
    }
  }
}
if {$pins == 0} {
  fail "the block has no pin shapes"
}

set strap_layers {M4 M5 M6 M7}
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} continue
      incr straps
      judge strap [$net getName] $box
    }
  }
}

foreach line [lrange $misses 0 29] {
  puts "SHAPE WIDTH MISS: $line"
}
if {[llength $misses] > 30} {
  puts "SHAPE WIDTH MISS: ... and [expr {[llength $misses] - 30}] more"
}
set summary "[$block getName], $pins pin shapes and $straps supply shapes on $strap_layers, $counted of them judged"
if {[llength $misses]} {
  fail "$summary, [llength $misses] with a width outside it"
}
puts "SHAPE WIDTH CHECK PASSED: $database, $summary"
