source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/config.tcl

read_checkpoint [flow_env IN]
set_thread_count [flow_env NUM_THREADS 4]

# outline and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list \
  [expr {$die_x0 + $edge_keepout}] [expr {$die_y0 + $edge_keepout}] \
  [expr {$die_x1 - $edge_keepout}] [expr {$die_y1 - $edge_keepout}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# taps double as end caps in this kit
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_checkpoint [flow_env OUT]
