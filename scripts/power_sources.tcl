# chip feed points for the IR-drop check
# The chip's TopMetal2 straps are taken to lie as the platform's stock grid puts them: east-west,
# 2.2 um wide, VDD every 75.6 um from 13.6 um above the core's edge and VSS half a pitch above each.
# Every crossing of one with a TopMetal1 strap of its own net feeds that net.
set root [file normalize [file dirname [info script]]/..]
set database [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "$root/build/flow/2_floorplan.odb"}]
set output [expr {[info exists ::env(SOURCES_TOML)] ? $::env(SOURCES_TOML) : "$root/signoff/acq_engine.power.toml"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 75.6
set first [dict create VDD 13.6 VSS [expr {13.6 + $pitch / 2}]]

set handle [open $output w]
puts $handle "# Written by scripts/power_sources.tcl from the floorplan's grid; do not edit."
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set points {}
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x y0 y1
        for {set y [expr {[$core yMin] + round([dict get $first $net_name] * $dbu)}]} {$y <= [$core yMax]} \
            {set y [expr {$y + round($pitch * $dbu)}]} {
            if {$y >= $y0 && $y <= $y1} {
                lappend points [format {["TopMetal1", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    if {[llength $straps] < 2 || [llength $points] < 2} {
        error "$net_name: [llength $straps] TopMetal1 straps and [llength $points] feed points"
    }
    puts $handle "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "$net_name: [llength $straps] TopMetal1 straps, [llength $points] feed points"
}
close $handle
