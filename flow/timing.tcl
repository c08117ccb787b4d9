source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set mode $::env(MODE)

# libraries, routed design and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/parasitics/6_final/$corner.spef
}

# The mode's own constraints, with scan controls held as sign-off holds them.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$mode.sdc

set out [open $reports/6_timing_$mode.txt w]
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $out [format "%-5s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $out

# worst paths
set paths $reports/6_paths_$mode.txt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 1 -digits 3 >> $paths
    report_checks -corner $corner -path_delay min -group_path_count 1 -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical_$mode.txt
puts [read [open $reports/6_timing_$mode.txt]]
