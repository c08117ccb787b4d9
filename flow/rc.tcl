# wire parasitics by corner
# Sign-off extracts once with the kit's rules and scales only the capacitance, by 1.12 at the slow
# corner and 0.88 at the fast one. The platform's nominal values are scaled the same way, so that
# estimates before extraction err alike.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_scale [dict create slow 1.12 fast 0.88]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $handle]
close $handle
set layer_values [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
set wire_values [regexp -all -inline -line {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $rc_text]
if {[llength $layer_values] != 20 || [llength $wire_values] != 8} {
    error "setRC.tcl: expected five layers and two wire kinds, read [llength $layer_values] and [llength $wire_values] values"
}

dict for {corner scale} $capacitance_scale {
    foreach {line layer resistance capacitance} $layer_values {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} $wire_values {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}
