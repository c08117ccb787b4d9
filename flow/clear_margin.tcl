# Clear margin on the die's edges that hold no signal pin.
#
# The abstract blocks every layer up to the block's furthest shape, so a wire in such a margin widens
# the obstruction that the chip sees. Release 1.2's furthest wire on revision A's east edge stood
# clear_margin inside the die. clear_margin_block holds the margin of each such edge with routing
# blockages and returns the nets whose wires reach into it, which the caller routes again;
# clear_margin_release takes the blockages away before the database is written and counts the nets
# that still reach into the margin.

set clear_margin 9.4

proc clear_margin_bands {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    set pin_edges [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] <= $x0} { dict set pin_edges west 1 }
            if {[$box yMin] <= $y0} { dict set pin_edges south 1 }
            if {[$box xMax] >= $x1} { dict set pin_edges east 1 }
            if {[$box yMax] >= $y1} { dict set pin_edges north 1 }
        }
    }
    set margin [expr {round($::clear_margin * [$block getDbUnitsPerMicron])}]
    set bands {}
    dict for {edge band} [dict create west [list $x0 $y0 [expr {$x0 + $margin}] $y1] \
                              south [list $x0 $y0 $x1 [expr {$y0 + $margin}]] \
                              east [list [expr {$x1 - $margin}] $y0 $x1 $y1] \
                              north [list $x0 [expr {$y1 - $margin}] $x1 $y1]] {
        if {![dict exists $pin_edges $edge]} {
            lappend bands $edge $band
        }
    }
    return $bands
}

# The nets of a DEF whose wiring has a point within half a micron of a band, which takes in the wire's
# half width and a via's enclosure.
proc clear_margin_nets {def bands} {
    set reach [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set found {}
    set handle [open $def]
    set inside 0
    set name ""
    set hit 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set name $net_name
            set hit 0
            set x ""
            set y ""
        }
        if {!$hit} {
            foreach {- point_x point_y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $line] {
                if {$point_x ne "*"} { set x $point_x }
                if {$point_y ne "*"} { set y $point_y }
                foreach {edge band} $bands {
                    lassign $band x0 y0 x1 y1
                    if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
                        set hit 1
                        lappend found $name
                        break
                    }
                }
                if {$hit} {
                    break
                }
            }
        }
    }
    close $handle
    return [lsort -unique $found]
}

proc clear_margin_block {def} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set ::clear_margin_edges [clear_margin_bands]
    set ::clear_margin_blockages {}
    foreach {edge band} $::clear_margin_edges {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            lappend ::clear_margin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band]
        }
    }
    write_def $def
    set nets {}
    foreach name [clear_margin_nets $def $::clear_margin_edges] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    file delete $def
    return $nets
}

proc clear_margin_release {def} {
    foreach blockage $::clear_margin_blockages {
        odb::dbObstruction_destroy $blockage
    }
    write_def $def
    set left [clear_margin_nets $def $::clear_margin_edges]
    file delete $def
    return $left
}
