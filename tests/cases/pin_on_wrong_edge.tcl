set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/fault
read_db $flow_dir/3_place.odb

set die [[ord::get_db_block] getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
place_pin -pin_name cmd_valid -layer Metal4 -location [list $x 0] -pin_size {0.3 0.8} -force_to_die_boundary

write_db $flow_dir/fault/pin_on_wrong_edge.odb
