source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# libraries and global routes
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/5_grt.odb

set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing

# Detailed routing is only worth its hour with the slow corner nearly met.
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -0.15}]
if {$setup_wns < $limit} {
    error [format "setup WNS %.3f ns at global route is below %.3f ns, detailed routing not started" $setup_wns $limit]
}

# detailed route
set route_options [list -output_drc $reports/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

write_db $flow_dir/5_route_first.odb

# antenna rounds
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
antenna_rounds $reports/5_route_drc.rpt $reports/5_antennas.txt

write_db $flow_dir/5_route.odb
