# share of flops whose clock comes through a clock gate
#   openroad -exit -no_splash scripts/gated_flops.tcl with DB set to a database
set database $::env(DB)
set minimum [expr {[info exists ::env(MIN_PCT)] ? $::env(MIN_PCT) : 85.0}]
if {![file exists $database]} {
  puts "GATED FLOPS FAILED: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts "GATED FLOPS FAILED: [$inst getName] has no clock net"
    exit 1
  }
  incr flops

  # walk back through buffers and inverters to the first other driver
  set net [$clock getNet]
  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set source $cell
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[string match ICG* $source]} {
    incr gated
  } else {
    lappend ungated [$inst getName]
  }
}

if {$flops == 0} {
  puts "GATED FLOPS FAILED: no flops in $database"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gated flops: %d of %d (%.1f%%)" $gated $flops $share]
foreach name [lrange $ungated 0 9] {
  puts "  ungated: $name"
}
if {$share < $minimum} {
  puts [format "GATED FLOPS FAILED: %.1f%% is below %.1f%%" $share $minimum]
  exit 1
}
puts "GATED FLOPS PASSED"
