set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/fault
read_db $flow_dir/3_place.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $flow_dir/fault/supply_unconnected.odb
