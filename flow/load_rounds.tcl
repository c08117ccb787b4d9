# Loads and slews on the routed wires
# An ECO routes again every net on a cell that it adds, sizes or moves, and the detailed router may take
# a longer way than the wire that it replaces. In route-10 a buf_1 whose one load stood 832 um away went
# from 265 fF at the repair stage's extraction to 301 fF after the ECO stage had routed it again, over
# its 300 fF limit, and in revb-5 a register's output net grew by 30 fF to 301 fF the same way. Some
# nets that route-10's ECO stage routed again grew by a quarter to a half, so no margin set before
# routing covers them. load_rounds therefore extracts the routed design in a session of its own,
# as the final stage does, and gives each driver whose load or slew at any corner is within 5% of its
# Liberty limit the next stronger cell of its kind, or, where the driver is frozen, is a register or has
# no stronger cell, a buffer beside it that takes over its loads, so that no clock pin changes. Clock
# nets are left to sign-off. Then the changed cells' nets are
# routed again, the antenna rounds follow, and the design is extracted again: at most two repairs, and
# a third extraction that only reports.
# The caller defines note, sources antenna_rounds.tcl, and lifts any design-wide limit of its own.

set ::load_margin 0.05

# the next stronger cell of a driver's kind that the flow may use
proc stronger_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}*] {
        set name [get_name $cell]
        if {[regexp "^${family}(\\d+)\$" $name -> other] && $other > $size && $name ni $::env(DONT_USE_CELLS) &&
            ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    return [lindex $best 1]
}

proc extract_routed {odb directory} {
    file mkdir [file dirname $directory]
    set script $directory.tcl
    set handle [open $script w]
    puts $handle "source \$::env(FLOW_SETTINGS)"
    puts $handle "define_corners $::env(CORNERS)"
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            puts $handle "read_liberty -corner $corner $lib"
        }
    }
    puts $handle "read_db $odb"
    puts $handle "source $::env(PROJECT_ROOT)/flow/rc.tcl"
    puts $handle "source $::env(PROJECT_ROOT)/flow/extract.tcl"
    puts $handle "extract_corners $directory"
    close $handle
    exec openroad -threads $::env(NUM_CORES) -no_init -exit $script >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $directory/$corner.spef
    }
}

# Output pins within the margin of their limit, each with the check that found it. The report lists
# pins by slack, so it must reach past the margin of the largest limit that it shows.
proc near_limit_drivers {} {
    set drivers [dict create]
    foreach check {max_capacitance max_slew} {
        sta::redirect_string_begin
        report_check_types -$check -max_count 5000 -digits 4
        set text [sta::redirect_string_end]
        set rows 0
        set largest 0.0
        set last_slack ""
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> name limit value slack]} {
                continue
            }
            incr rows
            set largest [expr {max($largest, $limit)}]
            set last_slack $slack
            if {$slack >= $::load_margin * $limit} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                note "$check: $name is not a cell pin, left to sign-off"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict lappend drivers [get_full_name $driver] [format "%s %.4f of %.4f at %s" $check $value $limit $name]
            }
        }
        if {!$rows} {
            error "load_rounds: no $check rows in the report"
        }
        if {$rows == 5000 && $last_slack < $::load_margin * $largest} {
            error "load_rounds: the $check report ends inside the margin"
        }
    }
    return $drivers
}

# With a hold margin given, each round also repairs hold on the extracted wires, so that hold cells are
# judged on the routed clock and data nets rather than on their estimates.
proc load_rounds {directory name drc_report antenna_report {hold_margin ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {1} {incr round} {
        write_db $directory/${name}_loads.odb
        extract_routed $directory/${name}_loads.odb $directory/parasitics/${name}_loads
        file delete $directory/${name}_loads.odb
        set drivers [near_limit_drivers]
        note "load round $round: [dict size $drivers] drivers within [expr {round($::load_margin * 100)}]% of a load or slew limit"
        dict for {driver checks} $drivers {
            note "  $driver: [join [lsort -unique $checks] {; }]"
        }
        set hold_miss 0
        if {$hold_margin ne ""} {
            set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] min}]]
            set hold_miss [expr {$worst_hold < $hold_margin * 1e-9}]
            note [format "load round %d: worst hold %.3f ns, margin %.3f ns" $round [expr {$worst_hold * 1e9}] $hold_margin]
        }
        if {(![dict size $drivers] && !$hold_miss) || $round == 3} {
            break
        }

        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        remove_plain_fillers
        global_route -start_incremental
        set index 0
        dict for {driver checks} $drivers {
            set pin [get_pins $driver]
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            set stronger [stronger_cell $master]
            if {[$db_net getSigType] eq "CLOCK"} {
                note "  $driver drives clock net [get_full_name $net], left to sign-off"
            } elseif {$stronger ne "" && ![$inst isDoNotTouch] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
                replace_cell $cell $stronger
                note "  [get_full_name $cell]: $master to $stronger"
            } else {
                lassign [$inst getLocation] x y
                set buffer "load_buffer_${name}_${round}_$index"
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                # The resizer refuses to touch a net with a frozen cell on it. The frozen cells keep
                # their cell, place and clock; only the loads' input pins move to the buffer's net.
                set frozen {}
                foreach iterm [$db_net getITerms] {
                    if {[[$iterm getInst] isDoNotTouch]} {
                        lappend frozen [$iterm getInst]
                        [$iterm getInst] setDoNotTouch 0
                    }
                }
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name $buffer -net_name ${buffer}_net
                foreach frozen_inst $frozen {
                    $frozen_inst setDoNotTouch 1
                }
                note "  [get_full_name $cell] ($master): loads moved to sg13g2_buf_4 $buffer"
                incr index
            }
        }

        if {$hold_miss} {
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
        }

        # only new and changed cells move
        set held_cells {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName] &&
                [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held_cells $inst
            }
        }
        detailed_placement
        foreach inst $held_cells {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        set touched [dict create]
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[dict exists $before $inst_name] &&
                [dict get $before $inst_name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {net_name net} $touched {
            if {[$net getSigType] eq "CLOCK"} {
                error "load_rounds: clock net $net_name would be routed again"
            }
            if {[set wire [$net getWire]] ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        note "load round $round: nets routed again: [dict size $touched]"
        place_plain_fillers
        global_connect
        check_placement -verbose
        detailed_route -output_drc $drc_report -verbose 1
        antenna_rounds $drc_report $antenna_report
    }
    return [dict size $drivers]
}
