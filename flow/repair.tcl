source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# libraries, routed design and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/5_route.odb
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $flow_dir/parasitics/5_route
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/parasitics/5_route/$corner.spef
}

set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
proc timing_summary {file title} {
    set out [open $file a]
    puts $out $title
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts $out [format "  %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
            [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    close $out
}
set summary $reports/5_repair_summary.txt
file delete $summary
timing_summary $summary "routed, extracted"

# With nothing to repair, the routed database goes on as it is, since routing it again only risks it.
# The file is copied, because extraction has dropped the router's patches from this session's copy.
set worst_setup [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] min}]]
if {$worst_setup >= 0.0 && $worst_hold >= $::env(HOLD_SLACK_MARGIN) * 1e-9} {
    set out [open $summary a]
    puts $out "no setup or hold miss: the routed database is kept"
    close $out
    file copy -force $flow_dir/5_route.odb $flow_dir/5_repair.odb
    exit
}

remove_fillers

# Only hold buffers and resized cells go in here. Buffers that split a long net were sized on the wire
# load model (EST-0027), because only the extracted nets carry parasitics, so slew, load and setup
# buffering are left to the stages before routing.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
detailed_placement
check_placement -verbose

# An incremental detailed route stopped on pins without access points (DRT-1231) next to the new
# cells. Every signal net loses its wires and is routed again along its guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# antennas, fill and detailed route
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
repair_antennas -ratio_margin 10
filler_placement $fillers
global_connect
check_placement -verbose
set route_options [list -output_drc $reports/5_repair_drc.rpt -verbose 1]
detailed_route {*}$route_options

antenna_rounds $reports/5_repair_drc.rpt $reports/5_repair_antennas.txt

write_db $flow_dir/5_repair.odb
