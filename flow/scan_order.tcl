# scan chains in clock-tree order
# The chains were stitched after global placement, before the tree existed, so many links joined
# leaves clocked far apart and needed a hold cell. Each chain keeps its flops, its ports and its last
# flop. A leaf's flops stay together, and the next leaf is the first of the following few in the old
# walk whose clock comes no later than the link can absorb.
set scan_report $reports/4_scan_order.txt
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# how much later the capturing flop may be clocked than the launching one, by corner
# On the chains as stitched at placement, hold slack plus skew (clock to Q and the link's wire, less the
# scan input's hold time and the 0.05 ns uncertainty) came to at least 0.09 ns at the fast corner on
# 95% of the links, and 0.28 ns at the slow one on 99%. Less the scan links' hold margin of 0.075 ns
# that leaves about 0.015 and 0.2 ns. The fast figure is taken at 0.03 ns, which kept the added link
# length to a quarter, and the few links that it misjudges are left to hold repair.
set scan_allowance [dict create fast 0.03 slow 0.2]
set scan_window 8

proc scan_source {iterm} {
    # the flop or port that drives a scan input, through any buffers that repair put in
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            return [list flop $inst]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc scan_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

proc scan_link_length {from to} {
    lassign [scan_point $from] x0 y0
    lassign [scan_point $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# a link is safe when the capturing flop's clock is no later than the allowance at either corner
proc scan_link_excess {from to} {
    set excess -1e9
    foreach corner {fast slow} {
        set skew [expr {$::scan_arrival($to,$corner) - $::scan_arrival($from,$corner)}]
        set excess [expr {max($excess, $skew - [dict get $::scan_allowance $corner])}]
    }
    return $excess
}

# chains as stitched
set successor [dict create]
set heads [dict create]
foreach inst [$scan_block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [string match spare_g* [$inst getName]]} {
        continue
    }
    set source [scan_source $scd]
    if {$source eq ""} {
        error "scan input of [$inst getName] is driven by neither a flop nor a scan port"
    }
    lassign $source kind from
    if {$kind eq "port"} {
        dict set heads $from $inst
    } else {
        dict set successor [$from getName] $inst
    }
}

set chains {}
for {set index 0} {[dict exists $heads "scan_in\[$index\]"]} {incr index} {
    set inst [dict get $heads "scan_in\[$index\]"]
    set chain [list $inst]
    while {[dict exists $successor [$inst getName]]} {
        set inst [dict get $successor [$inst getName]]
        lappend chain $inst
    }
    lappend chains $chain
}
if {[llength $chains] != 8} {
    error "found [llength $chains] scan chains from the scan_in ports, expected 8"
}

# clock arrival of every scan flop, at the estimate
foreach chain $chains {
    foreach inst $chain {
        set pin [get_pins "[$inst getName]/CLK"]
        set ::scan_arrival($inst,slow) [get_property $pin arrival_max_rise]
        set ::scan_arrival($inst,fast) [get_property $pin arrival_min_rise]
    }
}

# the worst link from the last flop into a leaf, whichever of its flops comes first
proc leaf_excess {from flops} {
    return [tcl::mathfunc::max {*}[lmap inst $flops {scan_link_excess $from $inst}]]
}

# a leaf's flops from the one nearest the previous flop, each to the nearest left
proc nearest_walk {flops from} {
    set walked {}
    while {[llength $flops]} {
        set best 0
        set best_length 1e12
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set length [scan_link_length $from [lindex $flops $i]]
            if {$length < $best_length} {
                set best_length $length
                set best $i
            }
        }
        set from [lindex $flops $best]
        lappend walked $from
        set flops [lreplace $flops $best $best]
    }
    return $walked
}

proc chain_figures {chain} {
    set length 0.0
    set unsafe 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set from [lindex $chain [expr {$i - 1}]]
        set to [lindex $chain $i]
        set length [expr {$length + [scan_link_length $from $to]}]
        if {[scan_link_excess $from $to] > 0} {
            incr unsafe
        }
    }
    return [list $length $unsafe]
}

# new order
set report [open $scan_report w]
puts $report [format "allowance fast %.3f ns, slow %.3f ns; window of %d leaves" \
    [dict get $scan_allowance fast] [dict get $scan_allowance slow] $scan_window]
puts $report "chain  flops  leaves  link length um (before, after)  unsafe links (before, after)"
set ordered_chains {}
set index 0
foreach chain $chains {
    set last [lindex $chain end]
    set leaves [dict create]
    set walk {}
    foreach inst [lrange $chain 0 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaves $leaf]} {
            lappend walk $leaf
        }
        dict lappend leaves $leaf $inst
    }

    # A leaf's flops are clocked within a few picoseconds of each other, so a leaf is judged by its
    # earliest and latest clock, and walked by distance.
    set order {}
    set pending $walk
    set previous ""
    while {[llength $pending]} {
        set pick -1
        set best_excess 1e9
        for {set i 0} {$i < min($scan_window, [llength $pending])} {incr i} {
            set excess -1.0
            if {$previous ne ""} {
                set excess [leaf_excess $previous [dict get $leaves [lindex $pending $i]]]
            }
            if {$excess <= 0} {
                set pick $i
                break
            }
            if {$excess < $best_excess} {
                set best_excess $excess
                set pick $i
            }
        }
        set leaf [lindex $pending $pick]
        set pending [lreplace $pending $pick $pick]
        set order [concat $order [nearest_walk [dict get $leaves $leaf] [expr {$previous eq "" ? [lindex $chain 0] : $previous}]]]
        set previous [lindex $order end]
    }
    lappend order $last

    lassign [chain_figures $chain] length_before unsafe_before
    lassign [chain_figures $order] length_after unsafe_after
    puts $report [format "%5d  %5d  %6d  %10.0f %10.0f  %6d %6d" $index [llength $order] [dict size $leaves] \
        $length_before $length_after $unsafe_before $unsafe_after]
    lappend ordered_chains $order
    incr index
}

# stitching
# The head net is the one that fed the first flop, so the scan_in buffer stays. The last flop is
# unchanged, so the scan_out side is too.
set removed 0
foreach chain $chains order $ordered_chains {
    set head [[[lindex $chain 0] findITerm SCD] getNet]
    set stale {}
    foreach inst $order {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        if {$old ne $head} {
            lappend stale $old
        }
    }
    set previous $head
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # buffers that fed only scan inputs, and their nets
    while {[llength $stale]} {
        set net [lindex $stale 0]
        set stale [lrange $stale 1 end]
        if {[$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        foreach driver $drivers {
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed
            if {$input ne "NULL"} {
                lappend stale $input
            }
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
puts $report "buffers removed from the old links: $removed"
close $report
puts [read [open $scan_report]]
