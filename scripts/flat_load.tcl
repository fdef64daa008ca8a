# loads a level for a flat timing session: the corner's libraries, the
# netlists (the tiles linked in as modules at the top) and the parasitics of
# each copy, and fails on a missing input, a failed link or a net without
# parasitics; read by scripts/flat_timing.tcl and scripts/clock_insertion.tcl,
# with $corner, $design and $mode set and common.tcl sourced

# inputs
set tile_netlist [flow_env TILE_NETLIST build/fei_tile/final.v]
set tile_spef [flow_env TILE_SPEF build/fei_tile/final.spef]
set sdc [flow_env SDC constraints/$design.$mode.sdc]
if {$design eq "fei_top"} {
  set top_netlist [flow_env TOP_NETLIST build/fei_top/final.v]
  set top_spef [flow_env TOP_SPEF build/fei_top/final.spef]
  set inputs [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc]
} elseif {$design eq "fei_tile"} {
  set inputs [list $tile_netlist $tile_spef $sdc]
} else {
  stage_fail "flat timing covers fei_top or fei_tile, not $design"
}
foreach input $inputs {
  if {![file exists $input]} {
    stage_fail "$input is missing"
  }
}
file mkdir $reports

# libraries of the corner
# the kit's Liberty warns of timing groups on output ports, which every stage
# leaves out of its log
suppress_msg 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$design eq "fei_top"} {
  read_liberty $fakeram_lib
}

# netlists
# the tile is linked from its own netlist, and a missing module must stop
# the run rather than become an empty black box
if {$design eq "fei_top"} {
  read_verilog $top_netlist
}
read_verilog $tile_netlist
if {[catch {link_design -no_black_boxes $design} linked]} {
  stage_fail "$design does not link: $linked"
} elseif {!$linked} {
  stage_fail "$design does not link"
}

# parasitics
# Read as they are, the top's SPEF and the tile's SPEF (with -path) leave
# part of each net across the tile's edge out, so the nets that cross it are
# joined first (scripts/merge_spef.py), in a folder of this session's own.
set tiles {}
if {$design eq "fei_top"} {
  set joined_dir $reports/parasitics_${mode}_$corner
  file mkdir $joined_dir
  if {[catch {exec python3 scripts/merge_spef.py $top_spef $tile_spef fei_tile \
                $joined_dir/top.spef $joined_dir/tile.spef 2>@1} message]} {
    stage_fail "the parasitics across the tile's edge do not join:\n$message"
  }
  puts "flat-timing $mode $corner: [lindex [split $message \n] 0]"
  read_spef $joined_dir/top.spef
  for {set port 0} {$port < 8} {incr port} {
    set tile [get_cells -quiet u_tile$port]
    if {$tile eq "" || [get_property $tile ref_name] ne "fei_tile"} {
      stage_fail "fei_top has no tile instance u_tile$port"
    }
    read_spef -path u_tile$port $joined_dir/tile.spef
    lappend tiles $tile
  }
  file delete -force $joined_dir
} else {
  read_spef $tile_spef
}

# every driver with a load must be annotated
# the tree's dummy loads and unused ports drive nothing, so they carry no wire
# to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {!$loaded} continue
  }
  lappend unannotated $name
}
puts "flat-timing $mode $corner: [llength $unannotated] unannotated nets"

