# Sizing for revision B's result stream, sourced by flow/cts.tcl after its timing repair.
#
# Revision B moves the 66 result pins to the east edge, in slice 2's channel, and gives both streams
# half the core period (doc/plan.rst, revision B). Its ECO freezes every register and clock cell, so the result
# registers' load-enable tree, which res_ready drives through 72 loads, has to be fast enough in
# revision A already. Revision A's own pins leave that tree about 1.6 ns of slack, so repair at
# revision A's budget never sizes it. This pass moves the result pins east in memory, as
# scripts/report_targets.tcl does for its revision B estimate, times both streams at that budget on
# placement estimates, and lets the resizer size cells only: no buffer is added or removed, no gate
# is cloned and no hold buffer or delay cell is touched. The pins then go back to their shapes,
# which are compared with the ones saved, and the committed constraints are read again.
#
# Reads: ::block, ::reports. Writes the slacks before and after to $::reports/4_cts_revision_b.txt.

namespace eval revision_b_sizing {
    # port_budget and core_period come from constraints/func.sdc
    variable budget [port_budget 0.5 $::core_period]
    variable setup_margin 0.3
}

proc revision_b_sizing::pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$bpin getPlacementStatus]]
        }
    }
    return $shapes
}

proc revision_b_sizing::stream_slacks {} {
    set figures {}
    foreach {stream inputs outputs} {
        command {cmd_data[*] cmd_valid} cmd_ready
        result res_ready {res_data[*] res_valid}
    } {
        foreach corner $::env(CORNERS) {
            # Each search frees the paths of the one before, so slacks are read at once.
            set slacks {}
            foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1 -scenes $corner] {
                lappend slacks [expr {[$end slack] * 1e9}]
            }
            foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 1 -scenes $corner] {
                lappend slacks [expr {[$end slack] * 1e9}]
            }
            if {![llength $slacks]} {
                error "revision B sizing: no $stream path at $corner"
            }
            lappend figures [format "%s %s %+.3f ns" $stream $corner [tcl::mathfunc::min {*}$slacks]]
        }
    }
    return [join $figures ", "]
}

proc revision_b_sizing::run {} {
    variable budget
    variable setup_margin
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set out [open $::reports/4_cts_revision_b.txt w]

    # slice 2's channel between its two SRAMs' keep-outs, as in scripts/report_targets.tcl
    set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {g_slice\\?\[2\\?\]\.u_slice\.u_(coh|nc)_ram} [$inst getName] -> kind]} {
            set slice2($kind) [$inst getBBox]
        }
    }
    if {[array size slice2] != 2} {
        error "revision B sizing: slice 2's two SRAMs not found"
    }
    set channel_y0 [expr {min([$slice2(coh) yMax], [$slice2(nc) yMax]) + $halo}]
    set channel_y1 [expr {max([$slice2(coh) yMin], [$slice2(nc) yMin]) - $halo}]

    set result_ports {}
    foreach pattern {res_data[*] res_valid res_ready} {
        foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            lappend result_ports $name
        }
    }
    if {[llength $result_ports] != 66} {
        error "revision B sizing: [llength $result_ports] result ports, not 66"
    }
    set saved [dict create]
    foreach name $result_ports {
        set shapes [pin_shapes [$block findBTerm $name]]
        if {[llength $shapes] != 1} {
            error "revision B sizing: $name has [llength $shapes] pin shapes, not one"
        }
        dict set saved $name [lindex $shapes 0]
    }

    # result pins east, spread over the channel, with the layer, shape and tracks of the west edge's pins
    set west_shapes [pin_shapes [$block findBTerm smp_valid]]
    if {[llength $west_shapes] != 1} {
        error "revision B sizing: smp_valid has [llength $west_shapes] pin shapes, not one"
    }
    lassign [lindex $west_shapes 0] layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    set die [$block getDieArea]
    set count [llength $result_ports]
    set index 0
    foreach name $result_ports {
        set y [expr {$channel_y0 + ($channel_y1 - $channel_y0) * ($index + 0.5) / $count}]
        set nearest [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $y) < abs($nearest - $y)} {
                set nearest $track
            }
        }
        place_pin -pin_name $name -layer $layer_name -location [list [expr {[$die xMax] / double($dbu)}] \
            [expr {$nearest / double($dbu)}]] -pin_size $pin_size -force_to_die_boundary
        incr index
    }

    # both streams at revision B's budget
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -max $budget [get_ports {cmd_data[*] cmd_valid res_ready}]
    set_output_delay {*}$core -max $budget [get_ports {cmd_ready res_data[*] res_valid}]
    estimate_parasitics -placement
    puts $out "revision B's pins and budget ($budget ns), placement estimates"
    puts $out "  before sizing: [stream_slacks]"
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The hold buffers and delay cells keep their cells, since hold repair put them where they are needed.
    set hold_cells {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ([string match hold* [$inst getName]] ||
                [string match sg13g2_dlygate* [[$inst getMaster] getName]])} {
            lappend hold_cells $inst
            $inst setDoNotTouch 1
        }
    }
    puts $out "  hold cells kept as they are: [llength $hold_cells]"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
    foreach inst $hold_cells {
        $inst setDoNotTouch 0
    }
    puts $out "  after sizing:  [stream_slacks]"
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "revision B sizing: $name was added"
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts $out "  sized $name [dict get $masters $name] -> [[$inst getMaster] getName]"
            incr sized
        }
    }
    if {[dict size $masters] != [llength [$block getInsts]]} {
        error "revision B sizing: the instance count changed"
    }
    puts $out "  cells sized: $sized"

    # revision A's pins and constraints again
    dict for {name shape} $saved {
        lassign $shape layer_name x0 y0 x1 y1 status
        place_pin -pin_name $name -layer $layer_name \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            $bpin setPlacementStatus $status
        }
        if {[pin_shapes $bterm] ne [list $shape]} {
            error "revision B sizing: $name not restored: [pin_shapes $bterm], saved $shape"
        }
    }
    source $::env(PROJECT_ROOT)/constraints/func.sdc
    estimate_parasitics -placement
    close $out
}

revision_b_sizing::run
