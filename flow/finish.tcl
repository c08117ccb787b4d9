source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# libraries and routed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/5_eco.odb
global_connect

# names
# A net named like an instance stops sign-off's netlist reader and is dropped by its SPEF reader.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "[llength $clashes] nets are named like instances, for example [lrange $clashes 0 4]"
}

# final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# parasitics
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $flow_dir/parasitics/6_final

# routed checks
set checks [open $reports/6_final_checks.txt w]
# The markers are those of the ECO stage's last detailed route, which every design goes through.
set drc_report $reports/5_eco_drc.rpt
if {![file readable $drc_report]} {
    error "$drc_report is missing"
}
set drc [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts $checks "router DRC markers $markers"
puts $checks "antenna violations [check_antennas]"
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        dict incr counts fill
    } elseif {[string match sg13g2_decap_* $master]} {
        dict incr counts decap
    } elseif {[string match spare_g*_tie_* [$inst getName]]} {
        dict incr counts spare_tie
    } elseif {[string match spare_g*_diode_* [$inst getName]]} {
        dict incr counts spare_diode
    } elseif {[string match spare_g* [$inst getName]]} {
        dict incr counts spare
    } elseif {$master eq "sg13g2_antennanp"} {
        dict incr counts diode
    } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macro
    } else {
        dict incr counts logic
    }
}
dict for {kind count} $counts {
    puts $checks "instances $kind $count"
}
close $checks
report_design_area
puts [read [open $reports/6_final_checks.txt]]
