yosys -import
source [file dirname [info script]]/common.tcl

set top [flow_env LEVEL]
set netlist [flow_env OUT]
set reports [flow_env REPORTS_DIR]
set threads [flow_env NUM_THREADS 4]
file mkdir $reports

# kit cells and macros as boxes
set ss_libs [corner_libs ss]
foreach lib $ss_libs {
  read_liberty -lib -setattr liberty_cell $lib
}
read_liberty -lib -setattr liberty_cell $fakeram_lib
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell

# the top takes the tile as a hardened macro
set slang_args [list --threads $threads --top $top --keep-hierarchy --ignore-assertions]
if {$top eq "fei_top"} {
  lappend slang_args --blackboxed-module fei_tile
}
read_slang {*}$slang_args {*}[flow_env RTL_FILES]
hierarchy -check -top $top

# flops that the RTL instantiates from the kit (synchronizers) stay unscanned
setattr -set fei_kit_flop 1 t:DFFHQN* t:DFFASRHQN*

# coarse synthesis, then keep the CRC lane terms as named hierarchy
# Each lane then reduces its 64 bits to 32 on its own before the combine
# network. Boundaries kept elsewhere cost area in inverters and logic that
# flattening removes.
synth -top $top -run :fine
if {$top eq "fei_tile"} {
  keep_hierarchy fei_crc_lane*
}
synth -top $top -flatten -run coarse:fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# registers are named after the signal that they hold
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops on the LVT list only, then logic over all three Vts at SS
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [corner_seq_lib ss L] {*}$dont_use_args
opt

set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [cell_name BUFx2 L]"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}

# core clock period in ps
set period 1000

# ABC times the logic alone, so it aims at 70% of the period and leaves the
# rest to clock-to-output, setup, uncertainty, derates and wires
setundef -zero
abc -D [expr {0.7 * $period}] -constr $constraints {*}$liberty_args {*}$dont_use_args

# netlist clean-up for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# the hardened tile takes no parameters in the netlist
if {$top eq "fei_top"} {
  yosys setparam -unset RULES -unset SCAN_CHAINS -unset s t:fei_tile
}

tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $fakeram_lib
write_verilog -noexpr -nohex -nodec -noattr $netlist.partial

# flat names of the RTL's kit flops, for the scan swap
scratchpad -set flatten.separator /
flatten
set kit_flops [lsort [split [string trim [tee -q -s result.string select -list a:fei_kit_flop]] "\n"]]
set file [open $netlist.kit w]
foreach name $kit_flops {
  if {$name eq ""} continue
  set cell [string range $name [expr {[string first / $name] + 1}] end]
  puts $file [string map {\\ {}} $cell]
}
close $file
file rename -force $netlist.partial $netlist
