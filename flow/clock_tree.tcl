set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_report $reports/4_cts_clock.txt
file delete $clock_report

proc clock_note {text} {
    set out [open $::clock_report a]
    puts $out $text
    close $out
    puts $text
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc sta_pins {iterms} {
    return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# One buffer drives the given loads of a net from the given point. insert_buffer appends a number to
# the names that it is given, so the new net is found from a load. Nets and buffers take different
# names, because a net named like another buffer stops the netlist and SPEF readers of sign-off.
proc drive {net iterms cell x y name} {
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [sta_pins $iterms] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    return [[lindex $iterms 0] getNet]
}

# A chain of buffers from one point to another, along y first, then x, so that a branch leaves the
# centre column into its own channel rather than across the middle SRAMs. Returns the last net.
proc chain {net iterms cell from to stages name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
            set y $y1
        }
        set net [drive $net $iterms $cell $x $y "${name}_$stage"]
        set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    return $net
}

# clock sinks by branch
# Each slice, the code generator, the sample stage with the FIFO's read side, and the shared logic of
# the centre column get a branch of their own. A register or gate then joins the branch whose sinks
# lie nearest, since the placer spreads a unit's registers beyond its own region and every branch
# ends at the same latency.
set clock_net [[$block findBTerm clk] getNet]
set branches {slice0 slice1 slice2 slice3 code sample centre}
proc unit_branch {name} {
    if {[regexp {^g_slice\\?\[(\d)\\?\]\.} $name -> slice]} {
        return slice$slice
    }
    if {[string match u_code.* $name]} {
        return code
    }
    if {[regexp {^(u_fifo\.|u_core_reset_sync\.|u_fe_reset_seen\.|sample_|next_count)} $name]} {
        return sample
    }
    return centre
}

foreach branch $branches {
    set sinks($branch,registers) {}
    set sinks($branch,gates) {}
    set sinks($branch,srams) {}
}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set branch [unit_branch [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        lappend sinks($branch,srams) $iterm
    } elseif {[is_clock_gate $inst]} {
        lappend sinks($branch,gates) $iterm
    } else {
        lappend sinks($branch,registers) $iterm
    }
}

# clock gates among their registers
# A gate sits at the centre of the registers that it clocks, so that its subtree is as compact as an
# ungated one. The enable comes from the centre column with most of a cycle to spare.
foreach branch $branches {
    foreach gate_pin $sinks($branch,gates) {
        set gate [$gate_pin getInst]
        set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [centroid $loads] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}

# nearest branch
foreach branch $branches {
    set seed($branch) [centroid [concat $sinks($branch,registers) $sinks($branch,gates)]]
}
foreach kind {registers gates} {
    set moved($kind) {}
    foreach branch $branches {
        foreach iterm $sinks($branch,$kind) {
            lassign [pin_location $iterm] x y
            set best $branch
            lassign $seed($branch) seed_x seed_y
            set best_distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            foreach other $branches {
                lassign $seed($other) seed_x seed_y
                set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            lappend moved($kind) [list $best $iterm]
        }
    }
    foreach branch $branches {
        set sinks($branch,$kind) {}
    }
    foreach item $moved($kind) {
        lappend sinks([lindex $item 0],$kind) [lindex $item 1]
    }
}

# trunk
# The clk pin lies at the north centre. A spine of strong buffers runs south to the die centre, and
# from there every branch runs to the centre of its sinks with the same number of stages, so that the
# branches differ only by their wire. The stage spacing keeps each trunk wire under 300 um.
set trunk_cell sg13g2_buf_16
set stage_spacing 300.0
set die [$block getDieArea]
set pin [[lindex [$clock_net getBTerms] 0] getBBox]
set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set centre_x $pin_x
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

set all_sinks {}
foreach key [array names sinks] {
    set all_sinks [concat $all_sinks $sinks($key)]
}
set root_net [drive $clock_net $all_sinks $trunk_cell $pin_x [expr {$pin_y - 10.0}] clock_root]
set spine_stages [expr {max(1, int(ceil(($pin_y - 10.0 - $centre_y) / $stage_spacing)))}]
set spine_net [chain $root_net $all_sinks $trunk_cell [list $pin_x [expr {$pin_y - 10.0}]] \
    [list $centre_x $centre_y] $spine_stages clock_spine]
clock_note [format "trunk: root at (%.1f, %.1f), %d spine stages of %s to (%.1f, %.1f)" \
    $pin_x [expr {$pin_y - 10.0}] $spine_stages $trunk_cell $centre_x $centre_y]

set branch_stages 1
foreach branch $branches {
    set loads [concat $sinks($branch,registers) $sinks($branch,gates) $sinks($branch,srams)]
    set clocked [concat $sinks($branch,registers) $sinks($branch,gates)]
    set target($branch) [centroid [expr {[llength $clocked] ? $clocked : $sinks($branch,srams)}]]
    lassign $target($branch) x y
    set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set branch_stages [expr {max($branch_stages, int(ceil($length / $stage_spacing)))}]
}

# Each branch ends in three taps: its ungated registers, its clock gates and its SRAMs. The SRAM tap
# drives the macros' clock pins straight from the branch, ahead of the register tree, which clocks
# them earlier than the registers by about that tree's depth.
foreach branch $branches {
    set loads [concat $sinks($branch,registers) $sinks($branch,gates) $sinks($branch,srams)]
    set end [chain $spine_net $loads $trunk_cell [list $centre_x $centre_y] $target($branch) \
        $branch_stages clock_$branch]
    lassign $target($branch) x y
    foreach kind {registers gates srams} {
        if {![llength $sinks($branch,$kind)]} {
            continue
        }
        lassign [centroid $sinks($branch,$kind)] tap_x tap_y
        if {$kind eq "registers"} {
            set tap_x $x
            set tap_y $y
        }
        set cell [expr {$kind eq "srams" ? "sg13g2_buf_8" : $trunk_cell}]
        set tap_net($branch,$kind) [drive $end $sinks($branch,$kind) $cell $tap_x $tap_y clock_${branch}_$kind]
    }
    clock_note [format "branch %-6s %2d stages to (%.1f, %.1f): %d registers, %d gates, %d SRAM pins" $branch \
        $branch_stages $x $y [llength $sinks($branch,registers)] [llength $sinks($branch,gates)] \
        [llength $sinks($branch,srams)]]
}
detailed_placement

# leaf trees
# The tree builder works below the taps only: the register and gate taps, every gated net and the
# front-end clock. The SRAM taps are left as they are. IHP's fanout limit of 8 binds the tree too,
# so leaf clusters stay at 8 sinks.
set tree_nets {}
foreach key [array names tap_net] {
    if {![string match *,srams $key]} {
        lappend tree_nets [$tap_net($key) getName]
    }
}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm fe_clk] getNet] getName]
# The nets go in as one plain string of database names, whose escaped brackets a Tcl list would brace.
# The tree builder takes a net whose driver is one of its own buffers for a finished tree (CTS-0105),
# and sg13g2_buf_16 is kept out of its list so that the taps are not mistaken for one.
# A leaf buffer drives at most eight clock pins, which sg13g2_buf_4 does within the clock slew limit.
# Offered sg13g2_buf_8 as well, the builder took it for nearly every leaf, at twice the internal power,
# and the leaf trees were then the largest part of the clock network's power.
# The builder's dummy loads are left out. They levelled the loads within a leaf tree, but without them
# the flops' earliest and latest arrivals moved by 0.012 ns at most, and each load switched with its clock.
set leaf_cells {sg13g2_buf_4}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $leaf_cells -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)
detailed_placement

# slow leaves
# A leaf buffer whose register clock pins slew over 0.15 ns at the slow corner, the ECO's own trigger,
# takes sg13g2_buf_8. Long leaf nets reached 0.42 ns there on the estimate with sg13g2_buf_4.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong_leaf [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= 0.15} {
        continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_buf_4"} {
            $driver swapMaster $strong_leaf
            incr upsized
        }
    }
}
clock_note "leaf buffers taken to sg13g2_buf_8 for clock slew: $upsized"
detailed_placement

# latency by subtree
# A register belongs to the subtree of the first clock gate or tap above it. Arrivals are read at the
# slow corner with the estimated wires, derates included.
proc subtree_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[set net [$iterm getNet]] eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_clock_gate $driver]} {
            return [list gate [$driver getName] $driver]
        }
        if {[regexp {^clock_(slice\d|code|sample|centre)_(registers|gates|srams)\d*$} [$driver getName] -> branch kind]} {
            return [list $kind $branch $driver]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc subtree_latencies {} {
    set groups [dict create]
    set fast [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set subtree [subtree_of [sta::sta_to_db_pin $pin]]
        if {$subtree eq ""} {
            error "clock pin [get_full_name $pin] is under no tap or gate"
        }
        lassign $subtree kind name root
        dict lappend groups [list $kind $name $root] [get_property $pin arrival_max_rise]
        dict lappend fast [list $kind $name $root] [get_property $pin arrival_min_rise]
    }
    set rows {}
    dict for {key values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set early [dict get $fast $key]
        lappend rows [list {*}$key [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
            [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
    }
    return [lsort -real -index 5 $rows]
}

proc report_subtrees {title rows} {
    clock_note $title
    foreach row $rows {
        lassign $row kind name root count low mean high fast_low fast_mean fast_high
        clock_note [format "  %-9s %-50s %5d  %6.3f %6.3f %6.3f  %6.3f %6.3f %6.3f" $kind $name $count \
            $low $mean $high $fast_low $fast_mean $fast_high]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_subtrees "clock arrival by subtree (kind, subtree, sinks; earliest, mean, latest in ns at slow, then at fast)" \
    [subtree_latencies]

# subtree balance
# Every subtree is delayed to the latest one's mean by buffers at its root: ahead of a tap for its
# registers or SRAMs, ahead of a gate's clock pin for the gate's registers. The SRAMs are aimed
# sram_lead earlier, which covers their 0.85 to 1.04 ns input hold at the slow corner and lengthens
# the read margin by as much. Each pass measures the delay that one pad buffer gave in the last.
# A pad buffer drives one buffer or gate input, so the smallest buffer serves. The first pass assumes
# more delay than it gives, so that it stays short of the target.
set pad_cell sg13g2_buf_1
set sram_lead 1.0
set tolerance 0.04
set pad_delay 0.16
set pads 0

proc pad {root_pin count location name} {
    set pin [get_pins $root_pin]
    for {set index 0} {$index < $count} {incr index} {
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $::pad_cell -net [get_full_name $net] -load_pins $pin \
            -location $location -buffer_name $name -net_name ${name}_net
        incr ::pads
    }
}

# The target stays that of the first pass, and the first pass rounds down, since a subtree that
# overshoots cannot be taken back.
set rows [subtree_latencies]
set latest [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 0] eq "srams" ? 0.0 : [lindex $row 5]}}]]
for {set pass 1} {$pass <= 3} {incr pass} {
    set added 0
    set subtrees 0
    foreach row $rows {
        lassign $row kind name root count low mean high
        set goal [expr {$kind eq "srams" ? $latest - $sram_lead : $latest}]
        set gap [expr {$goal - $mean}]
        if {$gap < $tolerance} {
            continue
        }
        set count [expr {$pass == 1 ? int($gap / $pad_delay) : int(round($gap / $pad_delay))}]
        if {$count == 0} {
            continue
        }
        set root_pin "[$root getName]/[expr {$kind eq "gate" ? "CLK" : "A"}]"
        lassign [$root getLocation] x y
        pad $root_pin $count [list [microns $x] [microns $y]] clock_pad
        incr subtrees
        incr added $count
    }
    clock_note [format "balance pass %d: target %.3f ns, %d pad buffers on %d subtrees, %.3f ns each" \
        $pass $latest $added $subtrees $pad_delay]
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set before [dict create]
    foreach row $rows {
        dict set before [lindex $row 2] [lindex $row 5]
    }
    set rows [subtree_latencies]
    set shift 0.0
    foreach row $rows {
        set shift [expr {$shift + [lindex $row 5] - [dict get $before [lindex $row 2]]}]
    }
    set pad_delay [expr {max(0.05, $shift / $added)}]
}
report_subtrees "after balancing, $pads pad buffers of $pad_cell" [subtree_latencies]
