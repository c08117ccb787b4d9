source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# libraries and floorplan
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/2_floorplan.odb

set ::scan_controls_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port registers
# Every register behind an input or in front of an output is fixed in the rows next to its pin before
# global placement, so that the placer builds the logic around it rather than pulling it inward.
proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc port_registers {bterm} {
    set registers {}
    set seen {}
    set nets [list [$bterm getNet]]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                dict set seen $name 1
                if {[is_register $inst]} {
                    lappend registers $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" &&
                        ($inward ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

# intervals of a row already taken, hard blockages included
proc taken {row} {
    if {![dict exists $::taken $row]} {
        set box [$row getBBox]
        set intervals {}
        foreach blockage [$::block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                lappend intervals [list [$area xMin] [$area xMax]]
            }
        }
        dict set ::taken $row $intervals
    }
    return [dict get $::taken $row]
}

proc blocking {row x width} {
    foreach interval [taken $row] {
        lassign $interval x0 x1
        if {$x0 < $x + $width && $x1 > $x} {
            return $interval
        }
    }
    return ""
}

# the free slot of a row nearest to x, searched both ways
proc nearest_slot {row x width} {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (min($x, [$box xMax] - $width) - [$box xMin]) / $step * $step}]
    set right $start
    while {$right + $width <= [$box xMax] && [set interval [blocking $row $right $width]] ne ""} {
        set right [expr {[$box xMin] + ([lindex $interval 1] - [$box xMin] + $step - 1) / $step * $step}]
    }
    set left $start
    while {$left >= [$box xMin] && [set interval [blocking $row $left $width]] ne ""} {
        set left [expr {[$box xMin] + ([lindex $interval 0] - $width - [$box xMin]) / $step * $step}]
        if {[lindex $interval 0] - $width < [$box xMin]} {
            set left [expr {[$box xMin] - 1}]
        }
    }
    set slots {}
    if {$right + $width <= [$box xMax]} {
        lappend slots $right
    }
    if {$left >= [$box xMin]} {
        lappend slots $left
    }
    set best ""
    foreach slot $slots {
        if {$best eq "" || abs($slot - $x) < abs($best - $x)} {
            set best $slot
        }
    }
    return $best
}

# Of the twelve rows nearest the wanted spot that lie under the pin, each register takes the one with
# the nearest free site. A row counts wherever the pin lies over it, even where the register must sit
# a little short of the pin, because a row that had to hold it whole beyond the pin sent the register
# of a pin over a row's end under the SRAM below, 244 um away.
proc fix_register {inst x y edge} {
    set width [[$inst getMaster] getWidth]
    set candidates {}
    if {$edge eq "west"} {
        set x [[$::block getCoreArea] xMin]
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$edge eq "west"} {
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        } else {
            set distance [expr {[[$::block getCoreArea] yMax] - [$box yMax]}]
        }
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend candidates [list $distance $row]
        }
    }
    set best ""
    foreach item [lrange [lsort -integer -index 0 $candidates] 0 11] {
        set row [lindex $item 1]
        set slot [nearest_slot $row $x $width]
        if {$slot ne "" && ($best eq "" || abs($slot - $x) < abs([lindex $best 0] - $x))} {
            set best [list $slot $row]
        }
    }
    if {$best eq ""} {
        error "no free site for port register [$inst getName] near ($x, $y)"
    }
    lassign $best slot row
    dict set ::taken $row [concat [taken $row] [list [list $slot [expr {$slot + $width}]]]]
    $inst setOrient [$row getOrient]
    $inst setLocation $slot [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

set taken [dict create]
set port_registers [dict create]
set port_edge [dict create]
foreach pattern {cmd_data* cmd_valid cmd_ready res_data* res_valid res_ready smp_valid smp_i* smp_q*} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edge [expr {[string match smp_* [$bterm getName]] ? "west" : "north"}]
        set registers [port_registers $bterm]
        foreach inst $registers {
            dict lappend port_registers $inst [list [llength $registers] {*}$pin]
            dict set port_edge $inst $edge
        }
    }
}

# A register shared by several ports goes to the pin of the port with the fewest registers, which is
# its own data bit rather than the valid or ready that it shares with the bus.
set fixed {}
dict for {inst pins} $port_registers {
    lassign [lindex [lsort -integer -index 0 $pins] 0] count x y
    lappend fixed [list [expr {[dict get $port_edge $inst] eq "west" ? $y : $x}] $x $y $inst]
}
foreach item [lsort -integer -index 0 $fixed] {
    lassign $item key x y inst
    fix_register $inst $x $y [dict get $port_edge $inst]
}
puts "port registers fixed next to their pins: [llength $fixed]"

# global placement
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
foreach item $fixed {
    [lindex $item 3] setPlacementStatus PLACED
}

# scan chains
# Chain 0 takes the fe_clk registers and chains 1 to 7 the clk registers, so no chain crosses a
# clock. Each clk chain takes one strip of the die, ordered up its west half and down its east half,
# so that both of its ends lie toward the scan pins on the south edge.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of about 40 um, walked west to east and back
proc serpentine {flops descending} {
    set band [expr {40 * $::dbu}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {$descending} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc order_chain {flops} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [centre $inst] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $item 1]
    }
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 0] \
                   [serpentine [lrange $by_x $half end] 1]]
}

# A synchronizer's first stage takes its D from another clock domain, a port or a constant. Its Q
# must not drive a scan output, so it never ends a chain.
proc first_stage {inst clock_of} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [llength [$d_net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        set name [$driver getName]
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

proc stitch {index flops clock_of} {
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [first_stage [lindex $flops $i] $clock_of]} {incr i -1} {}
    if {$i != $last} {
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect [port_net scan_en]
        set previous [q_net $inst]
    }

    set output [$::block findBTerm "scan_out\[$index\]"]
    set tie_net [$output getNet]
    if {$tie_net ne "NULL"} {
        $output disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $output connect $previous
    return $flops
}

set front_end_flops [scan_flops fe_clk]
set core_flops [scan_flops clk]
set clock_of [dict create]
foreach inst $front_end_flops {
    dict set clock_of [$inst getName] fe_clk
}
foreach inst $core_flops {
    dict set clock_of [$inst getName] clk
}

set chains [list [stitch 0 [serpentine $front_end_flops 0] $clock_of]]
set core_chains 7
set keyed {}
foreach inst $core_flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $keyed]
set count [llength $by_x]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set first [expr {($chain - 1) * $count / $core_chains}]
    set last [expr {$chain * $count / $core_chains - 1}]
    set flops {}
    foreach item [lrange $by_x $first $last] {
        lappend flops [lindex $item 1]
    }
    lappend chains [stitch $chain [order_chain $flops] $clock_of]
}

set chain_report [open $reports/3_scan_chains.txt w]
set chain 0
foreach flops $chains {
    puts $chain_report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    incr chain
}
close $chain_report

# electrical repair and legalization
# Every IHP flop has a reset pin, so synthesis ties the unused ones to one cell. Each load gets its own.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
estimate_parasitics -placement
repair_design
detailed_placement

# Spare groups follow the legalized logic, and the logic then makes room around them.
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose


# repair's buffers need their supplies too
global_connect

# Spares stay where they were legalized, and no later repair may size, buffer or remove them. They are
# marked only now because global_connect skips a cell that is already marked.
foreach inst $spare_insts {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}

# reports
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
report_tns -digits 3 > $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# weight fan-out to each slice
set weights [get_cells u_weights.*]
report_checks -corner slow -path_delay max -from $weights -group_path_count 5 -digits 3 > $reports/3_weight_paths.txt
foreach slice {0 1 2 3} {
    report_checks -corner slow -path_delay max -from $weights -to [get_cells "g_slice\[$slice\].u_slice.*"] \
        -group_path_count 2 -digits 3 >> $reports/3_weight_paths.txt
}

# density by region
proc overlap {box x0 y0 x1 y1} {
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc region_density {name x0 y0 x1 y1} {
    set free 0.0
    foreach row [$::block getRows] {
        set free [expr {$free + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft]} {
            set free [expr {$free - [overlap [$blockage getBBox] $x0 $y0 $x1 $y1]}]
        }
    }
    set used 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [centre $inst] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set master [$inst getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set scale [expr {double($::dbu) * $::dbu}]
    return [format "%-24s %9.0f %9.0f %6.1f%%" $name [expr {$used / $scale}] [expr {$free / $scale}] \
        [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
}

foreach inst [$block getInsts] {
    if {[regexp {g_slice\\?\[(\d)\\?\]\.u_slice\.u_(coh|nc)_ram} [$inst getName] -> slice kind]} {
        set slice_ram($slice,$kind) [$inst getBBox]
    }
}
set core [$block getCoreArea]
set column_x0 [$slice_ram(0,coh) xMax]
set column_x1 [$slice_ram(2,coh) xMin]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set regions [list \
    "centre column north-west" $column_x0 $centre_y $centre_x [$core yMax] \
    "centre column north-east" $centre_x $centre_y $column_x1 [$core yMax] \
    "centre column south-west" $column_x0 [$core yMin] $centre_x $centre_y \
    "centre column south-east" $centre_x [$core yMin] $column_x1 $centre_y]
foreach slice {0 1 2 3} {
    set coh $slice_ram($slice,coh)
    set nc $slice_ram($slice,nc)
    set y0 [expr {min([$coh yMax], [$nc yMax])}]
    set y1 [expr {max([$coh yMin], [$nc yMin])}]
    set x0 [$coh xMin]
    set x1 [$coh xMax]
    set middle [expr {($x0 + $x1) / 2}]
    if {$slice < 2} {
        lappend regions "slice $slice channel outer" $x0 $y0 $middle $y1 "slice $slice channel inner" $middle $y0 $x1 $y1
    } else {
        lappend regions "slice $slice channel inner" $x0 $y0 $middle $y1 "slice $slice channel outer" $middle $y0 $x1 $y1
    }
}
set density [open $reports/3_place_density.txt w]
puts $density [format "%-24s %9s %9s %7s" region "cells um2" "free um2" density]
foreach {name x0 y0 x1 y1} $regions {
    puts $density [region_density $name $x0 $y0 $x1 $y1]
}
close $density

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
