# in-flow extraction
# The platform's extraction rules give nominal RC. Each corner's SPEF is scaled as sign-off scales
# its own, maximum RC at the slow corner and minimum at the fast one.
proc extract_corners {directory} {
    file mkdir $directory
    define_process_corner -ext_model_index 0 X
    set applied 1.0
    dict for {corner scale} $::rc_scale {
        if {$applied == 1.0} {
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        }
        set factor [expr {$scale / $applied}]
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        set applied $scale
        write_spef $directory/$corner.spef
    }
}
