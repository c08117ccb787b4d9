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

# Extraction runs in a session of its own, as in the ECO stage. In this one it turns the router's
# patches into non-orthogonal wires, which the detailed router cannot take up again.
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
source $::env(PROJECT_ROOT)/flow/load_rounds.tcl
source $::env(PROJECT_ROOT)/flow/rewired.tcl
extract_routed $flow_dir/5_route.odb $flow_dir/parasitics/5_route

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

# With nothing to repair, the routed database goes on as it is.
set worst_setup [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] min}]]
if {$worst_setup >= 0.0 && $worst_hold >= $::env(HOLD_SLACK_MARGIN) * 1e-9} {
    set out [open $summary a]
    puts $out "no setup or hold miss: the routed database is kept"
    close $out
    file copy -force $flow_dir/5_route.odb $flow_dir/5_repair.odb
    exit
}

# cells as they stand, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [pin_nets]
remove_plain_fillers

# Only hold buffers and resized cells go in here. Buffers that split a long net were sized on the wire
# load model (EST-0027), because only the extracted nets carry parasitics, so slew, load and setup
# buffering are left to the stages before routing.
# Setup is sized to the 125 MHz target of 0.20 ns and 0.05 ns more for the difference from sign-off's
# extraction.
global_route -start_incremental
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose

# New and resized cells take free sites, and every other cell keeps its place and its wires.
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_cells $inst
    }
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# only the nets of new, resized or moved cells are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired [rewired_nets $connections]
dict for {name net} $rewired {
    dict set touched $name $net
}
set clock_nets 0
set signal_nets [llength [lsearch -all -not [lmap net [$block getNets] {$net isSpecial}] 1]]
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set out [open $summary a]
puts $out "cells added or changed: $changed, nets routed again: [dict size $touched] of $signal_nets ($clock_nets clock nets, [dict size $rewired] with pins connected otherwise)"
close $out

# fill, detailed route and antennas
place_plain_fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_repair_drc.rpt -verbose 1
antenna_rounds $reports/5_repair_drc.rpt $reports/5_repair_antennas.txt

write_db $flow_dir/5_repair.odb
extract_routed $flow_dir/5_repair.odb $flow_dir/parasitics/5_repair
timing_summary $summary "repaired, extracted"

set markers 0
if {[file exists $reports/5_repair_drc.rpt]} {
    set drc [open $reports/5_repair_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set out [open $summary a]
puts $out "router DRC markers $markers"
puts $out "antenna violations [check_antennas]"
close $out
