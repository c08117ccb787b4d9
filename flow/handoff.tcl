source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
source $::env(PROJECT_ROOT)/flow/view_note.tcl

# abstract
# Every layer that the block uses, TopMetal1 included, is blocked over its whole area. The chip
# reaches the supply pins from TopMetal2 and the signal pins at the block's edge.
if {$view eq "abstract"} {
    read_db $flow_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/acq_engine.lef
    note_view $handoff/acq_engine.lef handoff
    exit
}

# libraries, routed design and its parasitics
# A timing model is written with its own corner alone. With both corners loaded, the fast model takes
# the slow corner's clock-to-output and would hide hold misses at the top level.
set corners $::env(CORNERS)
if {$view in $corners} {
    set corners [list $view]
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $flow_dir/parasitics/6_final/$corner.spef
}
set ::clock_tree_built 1

# timing model in functional mode
if {$view in $::env(CORNERS)} {
    # the model would add the clock port's driving cell to every arc, so the constraints are read without it
    proc set_driving_cell {args} {}
    source $::env(PROJECT_ROOT)/constraints/func.sdc
    write_timing_model -library_name acq_engine_$view -cell_name acq_engine $handoff/acq_engine_$view.lib
    note_view $handoff/acq_engine_$view.lib handoff
    exit
}

# constraints of one mode, resolved so that they read without the signoff helpers
source $::env(PROJECT_ROOT)/constraints/$view.sdc
# one file for each grade, named by SDC_NAME
write_sdc -no_timestamp $handoff/$::env(SDC_NAME).sdc
note_view $handoff/$::env(SDC_NAME).sdc handoff
