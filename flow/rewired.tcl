# the net on each pin of every cell
proc pin_nets {} {
    set connections [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set connections [$inst getName] $nets
    }
    return $connections
}

# Signal nets that a pin was moved onto or off, by a pin swap, a removed buffer or a load handed to a
# new one. Their wires still end at the old pins, so they are routed again like the nets of a moved cell.
proc rewired_nets {connections} {
    set block [ord::get_db_block]
    set now [pin_nets]
    set names [dict create]
    dict for {inst nets} $now {
        if {[dict exists $connections $inst] && [dict get $connections $inst] ne $nets} {
            foreach old [dict get $connections $inst] new $nets {
                if {$old ne $new} {
                    dict set names $old 1
                    dict set names $new 1
                }
            }
        }
    }
    dict for {inst nets} $connections {
        if {![dict exists $now $inst]} {
            foreach name $nets {
                dict set names $name 1
            }
        }
    }
    set rewired [dict create]
    foreach name [dict keys $names] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rewired $name $net
        }
    }
    return $rewired
}
