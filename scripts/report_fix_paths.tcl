source $::env(FLOW_SETTINGS)
set fix_dir $::env(FIX_DIR)
set mode $::env(FIX_MODE)

# libraries, fixed design and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FIX_DB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $fix_dir/parasitics/6_final/$corner.spef
}
set ::clock_tree_built 1
foreach sdc $::env(FIX_MODE_SDC) {
    source $::env(PROJECT_ROOT)/$sdc
}

# the fix's gates, by the spare that each took
set gates {}
set handle [open $fix_dir/reports/spare_map.txt]
gets $handle
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(spare_\S+)\s+(\S+)} $line -> gate spare kind] && $kind ne "antennanp"} {
        lappend gates $gate $spare $kind
    }
}
close $handle
if {![llength $gates]} {
    error "no gate read from $fix_dir/reports/spare_map.txt"
}

# Each gate's output is timed as a path through it, each new flop's inputs as endpoints, and each
# new scan link's next flop as an endpoint of its scan input.
proc slack_of {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "untimed"
    }
    return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}
set rows {}
foreach {gate spare kind} $gates {
    set inst [get_cells $spare]
    if {$kind eq "sdfrbpq_1"} {
        foreach pin {D SCD RESET_B} {
            lappend rows [list "$gate/$pin" endpoint [get_pins $spare/$pin]]
        }
        lappend rows [list "$gate/Q" through [get_pins $spare/Q]]
    } else {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        lappend rows [list "$gate/[get_property $output lib_pin_name]" through $output]
    }
}
set handle [open $fix_dir/reports/scan_links.txt]
gets $handle
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> gate spare previous next]} {
        lappend rows [list "$next/SCD (after $gate)" endpoint [get_pins $next/SCD]]
    }
}
close $handle

# the base's nets that gained or lost a pin, timed as paths through them
set handle [open $fix_dir/reports/nets_touched.txt]
while {[gets $handle name] >= 0} {
    lappend rows [list "net $name" through [get_nets -quiet $name]]
}
close $handle

set report [open $fix_dir/reports/fix_paths_$mode.txt w]
puts $report [format "%-44s %-9s %9s %9s %9s %9s" "pin ($mode)" kind "setup slow" "setup fast" "hold slow" "hold fast"]
set untimed 0
foreach row $rows {
    lassign $row label kind pins
    set figures {}
    foreach {corner delay} {slow max fast max slow min fast min} {
        if {![llength $pins]} {
            set figure "untimed"
        } elseif {$kind eq "endpoint"} {
            set figure [slack_of $corner $delay -to $pins]
        } else {
            set figure [slack_of $corner $delay -through $pins]
        }
        if {$figure eq "untimed"} {
            incr untimed
        }
        lappend figures $figure
    }
    puts $report [format "%-44s %-9s %9s %9s %9s %9s" $label $kind {*}$figures]
}
close $report
puts [read [open $fix_dir/reports/fix_paths_$mode.txt]]
puts "fix paths ($mode): [llength $rows] pins, $untimed figures untimed"
