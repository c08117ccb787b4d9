source $::env(FLOW_SETTINGS)
set out_dir $::env(REVB_DIR)
set reports $out_dir/reports
set mode $::env(MODE)

# libraries, routed design and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out_dir/parasitics/6_final/$corner.spef
}

# the mode's constraints as revision B's sign-off reads them
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    source $::env(PROJECT_ROOT)/$sdc
}

set out [open $reports/6_timing_$mode.txt w]
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $out [format "%-5s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# command and result streams
set streams {
    command in {cmd_data[*] cmd_valid} command out cmd_ready
    result in res_ready result out {res_data[*] res_valid}
}
set paths $reports/6_paths_$mode.txt
file delete $paths
foreach corner $::env(CORNERS) {
    foreach {stream direction ports} $streams {
        set slacks {}
        foreach path_delay {max min} {
            set found [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $ports] \
                -path_delay $path_delay -group_path_count 1 -scenes $corner]
            lappend slacks [expr {[llength $found] ? [format "%+.3f" [expr {[[lindex $found 0] slack] * 1e9}]] : "none"}]
        }
        puts $out [format "%-5s %-5s %-7s %-3s setup %s hold %s" $mode $corner $stream $direction {*}$slacks]
    }
    report_checks -corner $corner -path_delay max -from [get_ports res_ready] -digits 3 -fields {cap slew fanout} >> $paths
    report_checks -corner $corner -path_delay max -to [get_ports {res_data[*] res_valid}] -digits 3 -fields {cap slew fanout} >> $paths
}
close $out

# worst paths
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 1 -digits 3 >> $paths
    report_checks -corner $corner -path_delay min -group_path_count 1 -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical_$mode.txt
puts [read [open $reports/6_timing_$mode.txt]]
