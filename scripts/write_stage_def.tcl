read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# The DEF of a globally routed database has no wires, so its routes are kept as guides.
if {[info exists ::env(STAGE_GUIDES)]} {
    write_guides $::env(STAGE_GUIDES)
}
