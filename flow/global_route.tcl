source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# libraries and clock tree
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/4_cts.odb

set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    }
    close $out
}

# SRAM antenna diodes
# The SRAMs' LEF has no antenna values, so check_antennas cannot protect their pins. A diode goes
# beside every input that logic drives and beside every gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    set name "sram_diode_$::diode_count"
    incr ::diode_count
    set diode [odb::dbInst_create $::block $::diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

proc driven_by_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal] && [driven_by_logic $net]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "SRAM antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# global route
# Metal2 carries the pin access and crowds first, so it keeps most of its tracks in reserve. These
# adjustments took under half the detailed routing time of a flat 0.2 on this kit.
# The clock range applies only to clock nets that drive no register, the trunk and the tree's upper
# levels, which then stay off the crowded Metal2 and Metal3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose

set summary $reports/5_grt_summary.txt
file delete $summary
estimate_parasitics -global_routing
timing_summary $summary "global route"

# repair on global routes
# Setup keeps more margin than at the tree stage, since routing cost it most. Hold keeps the tree
# stage's margins by class, which this estimate, nearer the routed wires, meets with room.
set setup_margin 0.2
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source $::env(PROJECT_ROOT)/flow/hold_margins.tcl
repair_hold 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $summary "global route, repaired"

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/5_antennas_groute.txt

# decap cells and fill
source $::env(PROJECT_ROOT)/flow/fill.tcl
place_decaps $reports/5_decaps.txt
place_plain_fillers
global_connect
check_placement -verbose
write_db $flow_dir/5_grt.odb
