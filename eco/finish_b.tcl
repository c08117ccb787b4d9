source $::env(FLOW_SETTINGS)
set out_dir $::env(REVB_DIR)
set reports $out_dir/reports

# libraries and revision B's routed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/5_revb.odb
global_connect

# final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# parasitics
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $out_dir/parasitics/6_final

# routed checks
# The markers are those of the ECO's last detailed route, the only routing that revision B does.
set drc_report $reports/5_revb_drc.rpt
if {![file readable $drc_report]} {
    error "$drc_report is missing"
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set checks [open $reports/6_final_checks.txt w]
puts $checks "router DRC markers $markers"
puts $checks "antenna violations [check_antennas]"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        dict incr counts fill
    } elseif {[string match sg13g2_decap_* $master]} {
        dict incr counts decap
    } elseif {[string match spare_g*_tie_* [$inst getName]]} {
        dict incr counts spare_tie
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
