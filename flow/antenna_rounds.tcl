source $::env(PROJECT_ROOT)/flow/fill.tcl

# Each antenna round reruns the router's first passes, so at most four are made. Rerouting after the
# ECO's edits has left one net over the limit after two. The fillers leave no room for diodes, so they
# come out for the repair and go back before routing.
proc antenna_rounds {drc_report antenna_report} {
    set route_options [list -output_drc $drc_report -verbose 1]
    for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
        remove_plain_fillers
        repair_antennas -ratio_margin 10
        place_plain_fillers
        global_connect
        check_placement -verbose
        detailed_route {*}$route_options
    }
    check_antennas -report_file $antenna_report
}
