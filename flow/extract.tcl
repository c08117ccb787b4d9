# in-flow extraction
# Extraction repeats sign-off's. The kit's rules run once, and each corner's capacitance is scaled as
# in rc.tcl, with resistance as extracted. The cut resistances are set as sign-off sets them, since
# setRC.tcl, sourced by rc.tcl, leaves a tenth of the technology LEF's values in the database.
proc extract_corners {directory} {
    file mkdir $directory
    set tech [ord::get_db_tech]
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

    # Each adjust_rc scales the values as extracted and not those that the call before left.
    dict for {corner scale} $::capacitance_scale {
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $directory/$corner.spef
    }
}
