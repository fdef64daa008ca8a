# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# LVT comes first, so that flops, ties and buffers from synthesis are LVT
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set corner_names {ss tt ff}
set corner_tags {ss SS tt TT ff FF}

proc corner_libs {corner} {
  global lib_dir vt_flavours vt_names corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libs
}

proc corner_seq_lib {corner flavour} {
  global lib_dir vt_names corner_tags
  return $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $flavour]_[dict get $corner_tags $corner]_nldm_220123.lib
}

proc cell_name {base flavour} {
  return ${base}_ASAP7_75t_$flavour
}

# cells kept out of repair
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDFL* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# synthesis also leaves out the scan flops, which the scan swap brings in
# DFFHQx4 has no scan twin, and every flop but DFFHQN either has no twin or
# would need an asynchronous scan flop, which the kit lacks
set synth_dont_use_cells [concat $dont_use_cells SDFH*]

# scan twins of the flops that synthesis may use
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set tap_cell [cell_name TAPCELL L]
set tie_high_cell [cell_name TIEHIx1 L]
set tie_low_cell [cell_name TIELOx1 L]
set buffer_cell [cell_name BUFx2 L]
set port_buffer_cell [cell_name BUFx4 L]

set fakeram_lef $platform_dir/lef/fakeram_256x64.lef
set fakeram_lib $lib_dir/fakeram_256x64.lib

# the tile's hardened views, once written
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set tile_views_dir $build_dir/fei_tile/views

# macros of each level as {lef {corner lib ...} ...}
proc level_macros {level corners} {
  global fakeram_lef fakeram_lib tile_views_dir
  if {$level ne "fei_top"} {
    return {}
  }
  set fakeram_libs {}
  set tile_libs {}
  foreach corner $corners {
    dict set fakeram_libs $corner $fakeram_lib
    dict set tile_libs $corner $tile_views_dir/fei_tile_$corner.lib
  }
  return [list $tile_views_dir/fei_tile.lef $tile_libs $fakeram_lef $fakeram_libs]
}

# environment from make
proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

proc read_platform {corners {macros {}}} {
  global tech_lef cell_lefs platform_dir
  set_thread_count [flow_env NUM_THREADS 4]
  source $platform_dir/liberty_suppressions.tcl

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach {lef libs} $macros {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach {lef libs} $macros {
      read_liberty -corner $corner [dict get $libs $corner]
    }
  }
}

# after the design is linked or read
proc set_platform_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc read_checkpoint {path} {
  if {![file exists $path]} {
    error "flow: checkpoint $path is missing"
  }
  read_db $path
}

proc write_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path.partial
  file rename -force $path.partial $path
}

# stops the stage with a message and a non-zero exit
proc stage_fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# reads an SDC and stops on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$code} {
    stage_fail "$sdc does not read: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses]} {
    stage_fail "$sdc has constraints that match nothing or do not apply:\n[join $misses \n]"
  }
}

# scan inputs that the stitching has not reached yet
proc unstitched_scan_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} {
      dict set pins [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  return $pins
}

# check_setup, with every finding fatal except unstitched scan inputs
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set unstitched [unstitched_scan_pins]
  set findings {}
  set waived 0
  set category ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> category]} continue
    if {[regexp {^\s+(\S+)$} $line -> item]} {
      if {$category eq "unconstrained endpoints" && [dict exists $unstitched $item]} {
        incr waived
      } else {
        lappend findings "$category: $item"
      }
    } elseif {[string trim $line] ne ""} {
      lappend findings $line
    }
  }
  puts "constraints: [llength $findings] findings, $waived scan inputs wait for stitching"
  if {[llength $findings]} {
    stage_fail "timing setup is not clean:\n[join [lrange $findings 0 49] \n]"
  }
}

# every macro placed, inside the core, on the grid, in a legal orientation
# and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set master [$inst getMaster]
    if {($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]) ||
        ($orient in {MX R180} && ![$master getSymmetryX]) ||
        ($orient in {MY R180} && ![$master getSymmetryY])} {
      lappend faults "$name has orientation $orient, which its master does not allow"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    stage_fail "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] legal"
}

# every supply pin on a special net of its kind, and each grid connected
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      lappend faults "no $net net"
    } elseif {[catch {check_power_grid -net $net} message] || !$message} {
      lappend faults "$net grid is not connected: $message"
    }
  }
  if {[llength $faults]} {
    stage_fail "supply faults:\n[join [lrange $faults 0 49] \n]"
  }
  puts "supplies: every supply pin connected"
}

# extracted parasitics, annotated to each corner from one SPEF
# extract_parasitics alone annotates only the first corner of a session with
# several, and the fast corner then times its clock tree without wires
proc read_extracted {corners spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.partial
  file rename -force $spef.partial $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# instance locations and masters, to find what an ECO changed
proc instance_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# wires of every signal net on an instance that is new, moved or resized
proc destroy_changed_wires {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# constraints of the flow stages after the tree
# The functional SDC holds scan_en at 0, which hides the scan shift paths
# from hold repair and stops the clock at every gate in shift. The flow lifts
# the case and gives the port a zero budget, so the shift paths are repaired
# at the functional clock, where their hold check is the same. scan_en only
# changes at the shift rate, whose own SDC bounds its setup, so its setup at
# the functional clock is left out.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc total_slack {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# pins over their slew limit at any loaded corner
proc slew_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set log [utl::redirectStringEnd]
  return [regexp -all -line {\(VIOLATED\)\s*$} $log]
}

# A level's own derates and its inputs' slew in its timing view
# write_timing_model leaves derates out: with the level's 5% derates set, the
# tile's model came out byte for byte the same as without, so the top timed
# each tile input without the tile's derate on its data path and clock tree.
# Its check arcs are scalars, taken at a zero input slew, so the top also
# timed each tile input as if its net arrived with a sharp edge: a net with
# 117 ps of slew at a ring input costs the tile's input buffer 27 ps. Flat
# timing read -18.9 ps at SS on that input where the top read +53 ps: 45 ps
# of derate and 27 of slew.
# Both go into each input's setup and hold arcs as the change that they make
# to that input's worst slack, rise and fall apart: setup by the loss of max
# slack with the derates set and the input at the view's slew limit, hold by
# the loss of min slack with the derates set and a sharp edge, the worst case
# for each. The view then limits each input's slew to that value, so that
# the parent's repair and sign-off hold its nets to it. Delay arcs are left
# as written, since the parent's own derates apply to them.
proc derate_lines {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set lines [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $text]
  if {![llength $lines]} {
    stage_fail "views: $sdc sets no derate"
  }
  return $lines
}

proc input_slacks {ports properties} {
  set slacks {}
  foreach port $ports {
    set values {}
    foreach property $properties {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# {port {setup_rise setup_fall hold_rise hold_fall} ...} for the inputs whose
# slacks are finite both ways; $ports are the data inputs, timed as they are
# in the session, whose own derates and input slews are taken off first
proc derate_corrections {ports lines slew} {
  set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  unset_timing_derate
  set_input_transition 0 $ports
  set plain [input_slacks $ports $properties]
  foreach line $lines {
    uplevel #0 $line
  }
  set held [input_slacks $ports [lrange $properties 2 3]]
  set_input_transition $slew $ports
  set late [input_slacks $ports [lrange $properties 0 1]]
  set corrections {}
  dict for {name values} $plain {
    set deltas {}
    foreach before $values after [concat [dict get $late $name] [dict get $held $name]] {
      if {![string is double -strict $before] || ![string is double -strict $after] ||
          abs($before) > 1e6 || abs($after) > 1e6} {
        set deltas {}
        break
      }
      lappend deltas [expr {$before - $after}]
    }
    if {[llength $deltas] == 4} {
      dict set corrections $name $deltas
    }
  }
  return $corrections
}

# adds the corrections to the scalar setup_rising and hold_rising arcs of each
# pin in a Liberty text written by write_timing_model, and gives each of the
# inputs named the slew limit
proc apply_derate_corrections {lib_text corrections slew inputs} {
  set starts [regexp -all -indices -inline {pin\("[^"]+"\) \{} $lib_text]
  lappend starts [list [string length $lib_text] 0]
  set out [string range $lib_text 0 [expr {[lindex $starts 0 0] - 1}]]
  set changed 0
  set limited 0
  set anchor "direction : input;"
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set group [string range $lib_text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
    regexp {pin\("([^"]+)"\)} $group -> name
    set at [string first $anchor $group]
    if {$at >= 0 && $name in $inputs} {
      set at [expr {$at + [string length $anchor]}]
      set group [string cat [string range $group 0 [expr {$at - 1}]] \
        "\n      max_transition : [format %.1f $slew];" [string range $group $at end]]
      incr limited
    }
    if {[dict exists $corrections $name]} {
      lassign [dict get $corrections $name] setup_rise setup_fall hold_rise hold_fall
      set arcs [regexp -all -inline -indices {timing\(\) \{} $group]
      lappend arcs [list [string length $group] 0]
      set new [string range $group 0 [expr {[lindex $arcs 0 0] - 1}]]
      foreach arc [lrange $arcs 0 end-1] after [lrange $arcs 1 end] {
        set body [string range $group [lindex $arc 0] [expr {[lindex $after 0] - 1}]]
        if {[regexp {timing_type : (setup_rising|hold_rising);} $body -> type]} {
          if {$type eq "setup_rising"} {
            set deltas [list rise $setup_rise fall $setup_fall]
          } else {
            set deltas [list rise $hold_rise fall $hold_fall]
          }
          foreach {edge delta} $deltas {
            set pattern [string map [list EDGE $edge] {EDGE_constraint\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);}]
            if {![regexp -indices $pattern $body -> at]} {
              stage_fail "views: pin $name has no scalar $type ${edge}_constraint"
            }
            set value [string range $body {*}$at]
            set body [string replace $body {*}$at [format %.5f [expr {$value + $delta}]]]
          }
          incr changed
        }
        append new $body
      }
      set group $new
    }
    append out $group
  }
  return [list $out $changed $limited]
}
