# wire parasitics by corner
# Sign-off extracts the slow corner with maximum and the fast corner with minimum RC, about 11% either
# side of the nominal rules. The platform's nominal values are scaled alike, so that estimates before
# extraction err the same way.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_scale [dict create slow 1.11 fast 0.89]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $handle]
close $handle
set layer_values [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
set wire_values [regexp -all -inline -line {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $rc_text]
if {[llength $layer_values] != 20 || [llength $wire_values] != 8} {
    error "setRC.tcl: expected five layers and two wire kinds, read [llength $layer_values] and [llength $wire_values] values"
}

dict for {corner scale} $rc_scale {
    foreach {line layer resistance capacitance} $layer_values {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} $wire_values {
        set_wire_rc -corner $corner $kind \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
}
