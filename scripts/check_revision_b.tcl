set root [file normalize [file dirname [info script]]/..]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$root/build/flow/6_final.odb"}]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/revb/6_final.odb"}]
set share_limit 4.0

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}
proc finish {} {
    puts "check_revision_b: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $start_db $check_db] {
    if {![file readable $file]} {
        result 0 input "'$file' is missing"
    }
}
if {$failures} {
    finish
}
puts "check_revision_b: [file normalize $check_db] against [file normalize $start_db]"

proc open_block {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        result 0 input "$file unreadable: $message"
        finish
    }
    return [[$db getChip] getBlock]
}
set start [open_block $start_db]
set block [open_block $check_db]
set dbu [$block getDbUnitsPerMicron]

# every instance but fill, by name: master, place and orientation
proc cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [cells $start]
set after [cells $block]

# added and moved cells against revision A's instances
set added 0
set sized 0
set moved 0
set removed 0
dict for {name now} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        incr sized
    }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
        incr moved
    }
}
dict for {name was} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
set instances [dict size $before]
set share [expr {100.0 * ($added + $moved) / $instances}]
result [expr {$instances > 0 && $share <= $share_limit}] cells \
    [format "%d added and %d moved of revision A's %d instances (%.2f%%, at most %.1f%%); %d sized, %d removed; fill not counted" \
        $added $moved $instances $share $share_limit $sized $removed]

# clock tree
# Each clock net keeps its driver, cell and place, and exactly the same sinks, so every register
# stays on its own clock leaf.
proc clock_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$master getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}
set clock_before [clock_nets $start]
set clock_after [clock_nets $block]
set differ {}
dict for {name pins} $clock_before {
    if {![dict exists $clock_after $name] || [dict get $clock_after $name] ne $pins} {
        lappend differ $name
    }
}
dict for {name pins} $clock_after {
    if {![dict exists $clock_before $name]} {
        lappend differ $name
    }
}
result [expr {[dict size $clock_before] > 0 && ![llength $differ]}] clock_tree \
    [format "%d clock nets in revision A, %d in revision B, %d differ in driver, sinks, cells or places%s" \
        [dict size $clock_before] [dict size $clock_after] [llength $differ] \
        [expr {[llength $differ] ? ": [join [lrange [lsort $differ] 0 4] {, }]" : ""}]]

# pins
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}
set result_ports {}
set changed {}
set missing {}
foreach bterm [$start getBTerms] {
    set name [$bterm getName]
    if {[string match res_* $name]} {
        lappend result_ports $name
        continue
    }
    set other [$block findBTerm $name]
    if {$other eq "NULL"} {
        lappend missing $name
    } elseif {[pin_shapes $other] ne [pin_shapes $bterm]} {
        lappend changed $name
    }
}
result [expr {[llength [$start getBTerms]] == [llength [$block getBTerms]] && ![llength $changed] && ![llength $missing]}] \
    other_pins [format "%d pins besides the result pins, %d changed, %d missing%s" \
        [expr {[llength [$start getBTerms]] - [llength $result_ports]}] [llength $changed] [llength $missing] \
        [expr {[llength $changed] ? ": [join [lrange $changed 0 4] {, }]" : ""}]]

# result pins on the east edge, inside slice 2's channel between the keep-outs of its SRAMs
set halo [expr {40 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_slice\\?\[2\\?\]\.u_slice\.u_(coh|nc)_ram} [$inst getName] -> kind]} {
        set slice2($kind) [$inst getBBox]
    }
}
if {[array size slice2] != 2} {
    result 0 result_pins "slice 2's SRAMs not found"
    finish
}
set channel_y0 [expr {min([$slice2(coh) yMax], [$slice2(nc) yMax]) + $halo}]
set channel_y1 [expr {max([$slice2(coh) yMin], [$slice2(nc) yMin]) - $halo}]
set die_x1 [[$block getDieArea] xMax]
set outside {}
set centres {}
foreach name $result_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [pin_shapes $bterm]] != 1} {
        lappend outside $name
        continue
    }
    lassign [lindex [pin_shapes $bterm] 0] layer x0 y0 x1 y1
    if {$layer ne "Metal3" || $x1 != $die_x1 || $y0 < $channel_y0 || $y1 > $channel_y1} {
        lappend outside $name
    }
    lappend centres [expr {($y0 + $y1) / 2}]
}
set centres [lsort -integer $centres]
set closest ""
for {set i 1} {$i < [llength $centres]} {incr i} {
    set gap [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    if {$closest eq "" || $gap < $closest} {
        set closest $gap
    }
}
result [expr {[llength $result_ports] == 66 && ![llength $outside] && $closest ne "" && $closest > 0}] result_pins \
    [format "%d result pins, %d outside the east edge's span of %.2f to %.2f um on Metal3%s; closest pitch %s um" \
        [llength $result_ports] [llength $outside] [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] \
        [expr {[llength $outside] ? " ([join [lrange $outside 0 4] {, }])" : ""}] \
        [expr {$closest eq "" ? "none" : [format %.2f [expr {$closest / double($dbu)}]]}]]

finish
