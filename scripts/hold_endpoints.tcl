source $::env(FLOW_SETTINGS)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HOLD_DB)

# the flow's view: scan controls free, clocks propagated through the built tree
set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/rc.tcl

# extracted wires where a folder of SPEF is given, else the placement estimate of the tree stage
if {$::env(HOLD_SPEF) eq ""} {
    estimate_parasitics -placement
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(HOLD_SPEF)/$corner.spef
    }
}

foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -format end -digits 4 -group_path_count 1000000 \
        > $::env(HOLD_OUT)_$corner.txt
}
