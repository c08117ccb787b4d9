source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# libraries and placement
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/3_place.odb

set ::scan_controls_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc timing_summary {file title} {
    set out [open $file a]
    puts $out $title
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts $out [format "  %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f" $corner \
            [expr {min(0.0, $setup) * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
        puts $out [format "  %-5s worst setup slack %7.3f" $corner [expr {$setup * 1e9}]]
    }
    close $out
}

# port buffers
# Every switching port gets a buffer of its own, and slew and load are repaired with a margin because
# extraction at the slow corner reads them higher than the estimate.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# clock tree
repair_clock_inverters
source $::env(PROJECT_ROOT)/flow/clock_tree.tcl
estimate_parasitics -placement

# scan chains in the order of the tree
source $::env(PROJECT_ROOT)/flow/scan_order.tcl
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port budgets count from the registers' mean clock arrival, which is only known now.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement

set summary $reports/4_cts_summary.txt
file delete $summary
timing_summary $summary "after the tree"

# SRAM read paths, with the clock latency at both ends
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_clocks [get_pins -of_objects $srams -filter "name =~ *_CLK && name !~ *BIST*"]
report_checks -corner slow -path_delay max -from $sram_clocks -group_path_count 3 \
    -format full_clock_expanded -digits 3 > $reports/4_cts_sram_read.txt

# timing repair
# Routing cost the first routed database 0.68 ns of setup against the estimate, so setup is repaired
# with a margin here and again at global route. Hold takes the margins of its path classes.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source $::env(PROJECT_ROOT)/flow/hold_margins.tcl
repair_hold 30

# revision B's result stream, sized only
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/revision_b_sizing.tcl
# Cells are not mirrored here. The global route stage's legalization puts every cell back in its row's
# orientation, and optimize_mirroring broke ties by the memory layout of the run, which the checkout's
# path changes.
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
timing_summary $summary "after repair"
report_checks -corner slow -path_delay max -from $sram_clocks -group_path_count 3 \
    -format full_clock_expanded -digits 3 >> $reports/4_cts_sram_read.txt
set timing $reports/4_cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $timing
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area >> $summary
puts [read [open $summary]]

write_db $flow_dir/4_cts.odb
