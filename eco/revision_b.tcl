source $::env(FLOW_SETTINGS)
set start_db $::env(REVB_START_DB)
set start_parasitics $::env(REVB_START_PARASITICS)
set out_dir $::env(REVB_DIR)
set reports $out_dir/reports
file mkdir $reports $out_dir/parasitics

# libraries and revision A's routed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
source $::env(PROJECT_ROOT)/flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
set report [open $reports/5_revb.txt w]
proc note {text} {
    puts $::report $text
    puts $text
}

# revision A as it stands, fill aside
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
source $::env(PROJECT_ROOT)/flow/rewired.tcl
set connections [pin_nets]
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}
set pins_before [dict create]
foreach bterm [$block getBTerms] {
    dict set pins_before [$bterm getName] [pin_shapes $bterm]
}

source $::env(PROJECT_ROOT)/flow/fill.tcl
remove_plain_fillers
global_route -start_incremental

# result pins on the east edge
# The span is centred on slice 2's channel, between the keep-outs of its two SRAMs' pin edges.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_slice\\?\[2\\?\]\.u_slice\.u_(coh|nc)_ram} [$inst getName] -> kind]} {
        set slice2($kind) [$inst getBBox]
    }
}
if {[array size slice2] != 2} {
    error "slice 2's two SRAMs not found"
}
set channel_y0 [expr {min([$slice2(coh) yMax], [$slice2(nc) yMax]) + $halo}]
set channel_y1 [expr {max([$slice2(coh) yMin], [$slice2(nc) yMin]) - $halo}]
set middle [expr {($channel_y0 + $channel_y1) / 2}]

# layer and shape of the west edge's pins
set die [$block getDieArea]
set west_pin ""
foreach bterm [$block getBTerms] {
    foreach shape [pin_shapes $bterm] {
        if {[lindex $shape 1] == [$die xMin] && $west_pin eq ""} {
            set west_pin $shape
        }
    }
}
if {$west_pin eq ""} {
    error "no pin on the west edge to take the layer and shape from"
}
lassign $west_pin layer_name x0 y0 x1 y1
set pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridY]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_pitch [expr {6 * $track_step}]

# res_ready and res_valid at the north end, nearest the result registers, since res_ready enables all
# 72 of them
set result_ports [list res_ready res_valid]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend result_ports "res_data\[$bit\]"
}
set count [llength $result_ports]
set top [expr {$middle + ($count - 1) * $pin_pitch / 2}]
set top [expr {[lindex $tracks 0] + round(double($top - [lindex $tracks 0]) / $track_step) * $track_step}]
set index 0
foreach name $result_ports {
    if {[$block findBTerm $name] eq "NULL"} {
        error "result port $name not found"
    }
    set y [expr {$top - $index * $pin_pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list [microns [$die xMax]] [microns $y]] \
        -pin_size $pin_size -force_to_die_boundary -placed_status
    incr index
}
note [format "result pins: %d on %s at the east edge, y %.2f to %.2f um, pitch %.2f um (channel %.2f to %.2f um)" \
    $count $layer_name [microns [expr {$top - ($count - 1) * $pin_pitch}]] [microns $top] [microns $pin_pitch] \
    [microns $channel_y0] [microns $channel_y1]]

# pins that must not move
set moved_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[pin_shapes $bterm] ne [dict get $pins_before $name]} {
        lappend moved_pins $name
    }
}
set others {}
foreach name $moved_pins {
    if {$name ni $result_ports} {
        lappend others $name
    }
}
if {[llength $others] || [llength $moved_pins] != $count} {
    error "[llength $moved_pins] pins moved, of which [llength $others] are not result pins: $others"
}

# parasitics
# Nets that the ECO leaves alone keep revision A's extraction. The result pins' nets are dropped
# from a copy of it. The resizer estimates every net that it changes from placement, with the
# corners scaled as in revision A's flow, and the edits below change each result pin's net.
set port_nets [dict create]
foreach name $result_ports {
    dict set port_nets [[[$block findBTerm $name] getNet] getName] 1
}
proc spef_without {source target nets} {
    set in [open $source]
    set out [open $target w]
    set names_done 0
    set dropped {}
    set skip 0
    while {[gets $in line] >= 0} {
        if {$skip} {
            if {[string match {\*END*} $line]} {
                set skip 0
            }
            continue
        }
        if {!$names_done && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $nets [string map {\\ {}} $name]]} {
                dict set dropped $index 1
            }
        } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
            set names_done 1
            if {[dict exists $dropped $index]} {
                set skip 1
                continue
            }
        }
        puts $out $line
    }
    close $in
    close $out
    return [dict size $dropped]
}
set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/eco/func_b.sdc

proc port_slack {ports direction path_delay corner} {
    set options [list -path_delay $path_delay -group_path_count 1 -scenes $corner]
    set paths [find_timing_paths {*}[expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $ports] {*}$options]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%+.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
}
proc summary {title} {
    note $title
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        note [format "  %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
        foreach {stream direction ports} {
            command in {cmd_data[*] cmd_valid} command out cmd_ready
            result in res_ready result out {res_data[*] res_valid}
        } {
            note [format "  %-5s %-7s %-3s setup %s hold %s" $corner $stream $direction \
                [port_slack $ports $direction max $corner] [port_slack $ports $direction min $corner]]
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    note [string trim [sta::redirect_string_end]]
}
estimate_parasitics -placement
summary "revision A with the result pins east, every wire estimated from placement"

foreach corner $::env(CORNERS) {
    set copy $out_dir/parasitics/start_$corner.spef
    set dropped [spef_without $start_parasitics/$corner.spef $copy $port_nets]
    if {$dropped != $count} {
        error "$corner.spef: dropped $dropped of the $count result nets"
    }
    read_spef -corner $corner $copy
}


# frozen cells
# No clock cell is added, sized or moved, and every register and SRAM stays as it is, so each
# register keeps its place on its clock leaf.
set clock_nets 0
set frozen [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        dict set frozen [[$iterm getInst] getName] [$iterm getInst]
    }
}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set frozen [$inst getName] $inst
}
foreach inst [dict values $frozen] {
    $inst setDoNotTouch 1
}
note "frozen: $clock_nets clock nets and the [dict size $frozen] cells on them, registers and SRAMs"

# res_ready driven from the east pin
set res_ready_pin [$block findBTerm res_ready]
set box [$res_ready_pin getBBox]
set core [$block getCoreArea]
set location [list [microns [expr {[$core xMax] - 10 * $dbu}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
insert_buffer -buffer_cell sg13g2_buf_8 -net [[$res_ready_pin getNet] getName] -location $location \
    -buffer_name res_ready_east -net_name res_ready_east
note "res_ready: sg13g2_buf_8 res_ready_east at $location"

# result output buffers sized for the long wire
set output_cell sg13g2_buf_4
foreach name $result_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $frozen [$inst getName]]} {
            error "$name is driven by [$inst getName] ($master), which is frozen"
        }
        # Only a changed net is estimated again, so a driver left as it is would keep no wire.
        if {![regexp {^sg13g2_buf_(1|2)$} $master]} {
            error "$name is driven by [$inst getName] ($master), which the ECO does not size"
        }
        replace_cell [get_cells [$inst getName]] $output_cell
    }
}
summary "after the pin buffer and output sizing"

# setup of the streams' paths with a margin, then hold
# Every cell outside the streams' cones is held while the resizer runs. Revision A's core paths can lie
# under this margin at 8.0 ns, and revision B must keep them as revision A built them.
set stream_cells {}
foreach cell [concat [get_fanout -flat -only_cells -from [get_ports {cmd_data[*] cmd_valid res_ready}]] \
                  [get_fanin -flat -only_cells -to [get_ports {cmd_ready res_data[*] res_valid}]]] {
    dict set stream_cells [get_full_name $cell] 1
}
set held_outside {}
foreach inst [$block getInsts] {
    if {![dict exists $stream_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_outside $inst
    }
}
note "stream cones: [dict size $stream_cells] cells, [llength $held_outside] held outside them"
# Sizing only: a buffer on a net with a held load stops the resizer (RSZ-3006), and a pin swap on a
# routed net stops the incremental global route (GRT-0703).
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
foreach inst $held_outside {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose
set resized_outside 0
foreach inst $held_outside {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized_outside
    }
}
if {$resized_outside} {
    error "$resized_outside cells outside the streams' cones were resized"
}
summary "after repair, estimated where changed"

# only new and changed cells move
set added 0
set sized 0
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr sized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_cells $inst
    }
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set moved 0
set touched [dict create]
foreach name $result_ports {
    set net [[$block findBTerm $name] getNet]
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        if {[lindex [dict get $before $name] 1] ne [lindex $now 1]} {
            incr moved
        }
    }
    if {[dict exists $frozen $name]} {
        error "frozen cell $name changed: [dict get $before $name] to $now"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set instances [dict size $before]
note [format "cells: %d added, %d sized, %d moved, %d removed of revision A's %d (%.2f%% added or moved)" \
    $added $sized $moved $removed $instances [expr {100.0 * ($added + $moved) / $instances}]]

# Every net on a new, sized or moved cell, on a cell connected otherwise, and on a moved pin, loses its
# wires and is routed again.
set rewired [rewired_nets $connections]
dict for {name net} $rewired {
    dict set touched $name $net
}
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name would be routed again"
    }
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
note "nets routed again: [dict size $touched], [dict size $rewired] of them with pins connected otherwise"

place_plain_fillers
global_connect
check_placement -verbose
set route_options [list -output_drc $reports/5_revb_drc.rpt -verbose 1]
detailed_route {*}$route_options

for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    remove_plain_fillers
    repair_antennas -ratio_margin 10
    place_plain_fillers
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/5_revb_antennas.txt

# loads and slews on the nets routed again; frozen drivers get a buffer
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
source $::env(PROJECT_ROOT)/flow/load_rounds.tcl
load_rounds $out_dir 5_revb $reports/5_revb_drc.rpt $reports/5_revb_antennas.txt
summary "routed, extracted"
close $report

write_db $out_dir/5_revb.odb
