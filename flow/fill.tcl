set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells are placed once, before the first detailed route, and stay, so that the router always
# sees their Metal1 fingers. The later stages take out and put back the plain fillers only.
proc remove_plain_fillers {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "plain fillers removed: $removed"
}

# free runs of sites in each row, as {row x0 x1} in database units
# filler_placement does not see decap cells, which are CORE SPACER cells like the fillers, and fills
# over them. The rows are therefore filled here, around every placed cell.
proc free_gaps {} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $box
        } else {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    set free_sites 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set intervals [expr {[dict exists $taken $y0] ? [lsort -integer -index 0 [dict get $taken $y0]] : {}}]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                lappend intervals [list [$area xMin] [$area xMax]]
            }
        }
        foreach area $macros {
            if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                lappend intervals [list [$area xMin] [$area xMax]]
            }
        }
        # blockage and macro edges need not lie on the site grid
        set origin [$box xMin]
        set x $origin
        foreach interval [concat [lsort -integer -index 0 $intervals] [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval x0 x1
            set x0 [expr {$origin + (min($x0, [$box xMax]) - $origin) / $site_width * $site_width}]
            if {$x0 > $x} {
                lappend gaps [list $row $x $x0]
                incr free_sites [expr {($x0 - $x) / $site_width}]
            }
            set x [expr {max($x, $origin + ($x1 - $origin + $site_width - 1) / $site_width * $site_width)}]
        }
    }

    return [list $gaps $free_sites]
}

proc place_plain_fillers {} {
    set block [ord::get_db_block]
    set masters {}
    foreach name $::fillers {
        lappend masters [[ord::get_db] findMaster $name]
    }
    set placed 0
    foreach gap [lindex [free_gaps] 0] {
        lassign $gap row x x1
        foreach master $masters {
            while {$x + [$master getWidth] <= $x1} {
                while {[$block findInst FILLER_$::filler_index] ne "NULL"} {
                    incr ::filler_index
                }
                set inst [odb::dbInst_create $block $master FILLER_$::filler_index]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                incr placed
            }
        }
    }
    puts "plain fillers placed: $placed"
}
set filler_index 0

proc decap_bin {x y} {
    return [list [expr {int($x / $::decap_bin)}] [expr {int($y / $::decap_bin)}]]
}

# distance from a point to the nearest point in a binned set, searched one bin around
proc decap_nearest {points x y} {
    lassign [decap_bin $x $y] i j
    set best 1e12
    for {set di -1} {$di <= 1} {incr di} {
        for {set dj -1} {$dj <= 1} {incr dj} {
            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {![dict exists $points $key]} {
                continue
            }
            foreach point [dict get $points $key] {
                set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$d < $best} {
                    set best $d
                }
            }
        }
    }
    return $best
}

# decap cells
# The free sites nearest the clock tree's buffers take decap cells first, then those among the slices'
# datapath registers. Three quarters of the free area stay plain, for the hold and load repairs of the
# later stages, which can only use sites that hold a plain filler.
set decap_bin 20.0
set decap_reach_clock 10.0
set decap_reach_datapath 5.0
set decap_share 0.25

proc place_decaps {report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set decap8 [[ord::get_db] findMaster sg13g2_decap_8]
    set decap4 [[ord::get_db] findMaster sg13g2_decap_4]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set sites8 [expr {[$decap8 getWidth] / $site_width}]
    set sites4 [expr {[$decap4 getWidth] / $site_width}]

    # clock buffers and datapath registers
    set clock_points [dict create]
    set datapath_points [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[$master findMTerm CLK] eq "NULL"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    dict lappend clock_points [decap_bin $x $y] [list $x $y]
                    break
                }
            }
        } elseif {[regexp {^g_slice} [$inst getName]]} {
            dict lappend datapath_points [decap_bin $x $y] [list $x $y]
        }
    }

    lassign [free_gaps] gaps free_sites

    # gaps ranked by class, then by distance
    set ranked {}
    foreach gap $gaps {
        lassign $gap row x0 x1
        if {($x1 - $x0) / $site_width < $sites4} {
            continue
        }
        set box [$row getBBox]
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set d [decap_nearest $clock_points $x $y]
        if {$d <= $::decap_reach_clock} {
            lappend ranked [list 0 $d {*}$gap]
            continue
        }
        set d [decap_nearest $datapath_points $x $y]
        if {$d <= $::decap_reach_datapath} {
            lappend ranked [list 1 $d {*}$gap]
        }
    }
    set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]

    # placement
    set budget [expr {int($::decap_share * $free_sites)}]
    set used 0
    set counts [dict create]
    set index 0
    foreach item $ranked {
        lassign $item class d row x0 x1
        set x $x0
        foreach master [list $decap8 $decap4] sites [list $sites8 $sites4] {
            while {$x + [$master getWidth] <= $x1 && $used + $sites <= $budget} {
                set inst [odb::dbInst_create $block $master decap_$index]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                incr used $sites
                incr index
                dict incr counts "$class [$master getName]"
            }
        }
    }

    set out [open $report_file w]
    set area 0.0
    puts $out [format "%-36s %-16s %7s %10s" class cell count "area um2"]
    foreach class {0 1} title {"within 10 um of a clock buffer" "within 5 um of a datapath register"} {
        foreach master [list $decap8 $decap4] {
            set key "$class [$master getName]"
            set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
            set cell_area [expr {$count * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            set area [expr {$area + $cell_area}]
            puts $out [format "%-36s %-16s %7d %10.1f" $title [$master getName] $count $cell_area]
        }
    }
    puts $out [format "decap cells %d, area %.1f um2, %d of %d free sites" $index $area $used $free_sites]
    close $out
    puts "decap cells: $index, $used of $free_sites free sites"
}
