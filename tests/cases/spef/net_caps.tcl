# reads chip.v with the parasitics given and prints the wire capacitance of
# the nets that cross the block's edge and one inside it
#   sta -exit net_caps.tcl  (with LIB, TOP_SPEF, BLOCK_SPEF in the environment)
set here [file dirname [info script]]
read_liberty $::env(LIB)
read_verilog $here/chip.v
link_design chip
read_spef $::env(TOP_SPEF)
read_spef -path u_blk $::env(BLOCK_SPEF)
foreach net {u_blk/q[0] u_blk/q[1] u_blk/d u_blk/mid} {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    puts "no wire capacitance for $net:\n$text"
    exit 1
  }
  puts "wire $net $cap"
}
