# spare cell groups for metal-only fixes
# Sourced by place.tcl once the logic is legalized. The number of groups follows the logic's density and
# every logic cell must lie within reach of a complete group.
set spare_mix {inv_2 2 buf_2 2 nand2_1 2 nor2_1 2 a21oi_1 2 o21ai_1 2 mux2_1 2 xor2_1 1 sdfrbpq_1 2}
set spare_diodes 4
set spare_share 0.02
set spare_reach 150.0
set spare_tie_loads 7

set bin_size 20.0
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

proc spare_master {kind} {
    set master [$::spare_db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
        error "spare cells: no master sg13g2_$kind"
    }
    return $master
}

proc module_region {name} {
    if {[regexp {^g_slice\\?\[(\d)\\?\]} $name -> slice]} {
        return "slice $slice"
    }
    foreach {prefix region} {u_seq sequencer u_cmd "command decoder" u_result "result path" u_code "code generator"
                             u_weights weights} {
        if {[string match $prefix.* $name]} {
            return $region
        }
    }
    return ""
}

# logic by bin
set logic_cells 0
set bins [dict create]
set bin_sums [dict create]
set bin_registers [dict create]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    dict incr bins $key
    lassign [expr {[dict exists $bin_sums $key] ? [dict get $bin_sums $key] : {0.0 0.0}}] sx sy
    dict set bin_sums $key [list [expr {$sx + $x}] [expr {$sy + $y}]]
    if {[$master findMTerm CLK] ne "NULL"} {
        set region [module_region [$inst getName]]
        if {$region ne ""} {
            dict set bin_registers $key $region [expr {[dict exists $bin_registers $key $region] ?
                [dict get $bin_registers $key $region] + 1 : 1}]
        }
    }
}
set spare_count 0
foreach {kind count} $spare_mix {
    incr spare_count $count
}
set group_count [expr {int(ceil($spare_share * $logic_cells / $spare_count))}]

# a bin stands at the mean of its cells, which keeps a bin on the core's edge inside the rows
proc bin_centre {key} {
    lassign [dict get $::bin_sums $key] sx sy
    set count [dict get $::bins $key]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc nearest_centre {point centres} {
    set best -1
    set best_distance 1e12
    set index 0
    foreach centre $centres {
        set d [distance $point $centre]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return [list $best $best_distance]
}

# group centres
# Weighted k-means over the bins, seeded by farthest-point order from the densest bin, puts more groups
# where the logic is dense. Each centre is then snapped to its nearest bin with logic, so that no group
# is dropped onto an SRAM, and groups are added until every bin is within reach.
# Only bins whose mean lies on a row, clear of the SRAMs and hard blockages, count. Global placement
# leaves some cells over the SRAMs, which legalization moves out.
set row_keys {}
foreach key [lsort [dict keys $bins]] {
    lassign [bin_centre $key] x y
    set x [expr {round($x * $spare_dbu)}]
    set y [expr {round($y * $spare_dbu)}]
    set free 0
    foreach row [$spare_block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set free 1
            break
        }
    }
    foreach blockage [$spare_block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set free 0
        }
    }
    if {$free} {
        lappend row_keys $key
    }
}

set keys $row_keys
set densest [lindex $keys 0]
foreach key $keys {
    if {[dict get $bins $key] > [dict get $bins $densest]} {
        set densest $key
    }
}
set centres [list [bin_centre $densest]]
set gap {}
foreach key $keys {
    lappend gap [distance [bin_centre $key] [lindex $centres 0]]
}
while {[llength $centres] < $group_count} {
    set far 0
    for {set index 1} {$index < [llength $keys]} {incr index} {
        if {[lindex $gap $index] > [lindex $gap $far]} {
            set far $index
        }
    }
    set centre [bin_centre [lindex $keys $far]]
    lappend centres $centre
    for {set index 0} {$index < [llength $keys]} {incr index} {
        set d [distance [bin_centre [lindex $keys $index]] $centre]
        if {$d < [lindex $gap $index]} {
            lset gap $index $d
        }
    }
}

proc snap {centre} {
    set best ""
    set best_distance 1e12
    foreach key $::row_keys {
        set d [distance [bin_centre $key] $centre]
        if {$d < $best_distance} {
            set best $key
            set best_distance $d
        }
    }
    return [bin_centre $best]
}

for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach key $keys {
        set point [bin_centre $key]
        set weight [dict get $bins $key]
        set index [lindex [nearest_centre $point $centres] 0]
        lassign [lindex $sums $index] sx sy sw
        lset sums $index [list [expr {$sx + $weight * [lindex $point 0]}] [expr {$sy + $weight * [lindex $point 1]}] \
            [expr {$sw + $weight}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
        lassign $sum sx sy sw
        lappend moved [expr {$sw > 0 ? [snap [list [expr {$sx / $sw}] [expr {$sy / $sw}]]] : $centre}]
    }
    set centres $moved
}

# A group's cells lie up to about 15 um from its centre, and it may sit a few rows or microns off the
# centre where those are taken, so coverage is judged 20 um short of the reach.
set cover [expr {$spare_reach - 20.0}]
# Cells that global placement left over an SRAM or a keep-out are legalized to the nearest rows, so
# such a bin is covered at its nearest bin on a row.
set cover_points {}
foreach key [lsort [dict keys $bins]] {
    lappend cover_points [expr {[lsearch -exact -sorted $keys $key] >= 0 ? [bin_centre $key] : [snap [bin_centre $key]]}]
}

# signal pins
# The tree stage buffers some inputs after the groups are placed, and the buffer stands beside its pin
# where no logic may stand now, so each signal pin counts as a point to cover, moved into the core.
set spare_core [$spare_block getCoreArea]
foreach bterm [$spare_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        lassign [box_centre [$bpin getBBox]] x y
        set x [expr {min(max($x, [$spare_core xMin]), [$spare_core xMax]) / double($spare_dbu)}]
        set y [expr {min(max($y, [$spare_core yMin]), [$spare_core yMax]) / double($spare_dbu)}]
        lappend cover_points [list $x $y]
    }
}
while 1 {
    set worst ""
    set worst_distance 0
    foreach point $cover_points {
        set d [lindex [nearest_centre $point $centres] 1]
        if {$d > $worst_distance} {
            set worst $point
            set worst_distance $d
        }
    }
    if {$worst_distance <= $cover} {
        break
    }
    lappend centres $worst
}

# region of each group, from the registers of the bins nearest to it
set regions {}
set votes [lrepeat [llength $centres] {}]
foreach key $keys {
    if {![dict exists $bin_registers $key]} {
        continue
    }
    set index [lindex [nearest_centre [bin_centre $key] $centres] 0]
    set tally [lindex $votes $index]
    dict for {region count} [dict get $bin_registers $key] {
        dict incr tally $region $count
    }
    lset votes $index $tally
}
foreach tally $votes {
    set best "centre column"
    set best_count 0
    dict for {region count} $tally {
        if {$count > $best_count} {
            set best $region
            set best_count $count
        }
    }
    lappend regions $best
}

# A group takes three abutting rows of free sites near its centre and is locked there before the
# logic is legalized, so that it stays compact. Legalizing it with the logic had spread some groups
# over more than 200 um.
set spare_lane_count 3
set spare_taken {}
set spare_rows [dict create]
foreach row [$spare_block getRows] {
    dict lappend spare_rows [[$row getBBox] yMin] $row
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]

# cells split into lanes of about equal width, widest first
proc spare_lanes {cells} {
    set keyed {}
    foreach inst $cells {
        lappend keyed [list [[$inst getMaster] getWidth] $inst]
    }
    set lanes [lrepeat $::spare_lane_count {}]
    set widths [lrepeat $::spare_lane_count 0]
    foreach item [lsort -integer -decreasing -index 0 $keyed] {
        set lane 0
        for {set index 1} {$index < $::spare_lane_count} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $lane]} {
                set lane $index
            }
        }
        lset lanes $lane [concat [lindex $lanes $lane] [list [lindex $item 1]]]
        lset widths $lane [expr {[lindex $widths $lane] + [lindex $item 0]}]
    }
    return $lanes
}

proc spare_fits {y x0 x1} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    foreach row [dict get $::spare_rows $y] {
        set box [$row getBBox]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
            continue
        }
        foreach blockage [$::spare_block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
                [$area xMin] < $x1 && [$area xMax] > $x0} {
                return ""
            }
        }
        foreach taken $::spare_taken {
            lassign $taken tx0 ty0 tx1 ty1
            if {$tx0 < $x1 && $tx1 > $x0 && $ty0 <= $y && $ty1 > $y} {
                return ""
            }
        }
        return $row
    }
    return ""
}

# the nearest three rows and x, searched outward from the centre, where every lane fits
proc spare_site {centre lanes} {
    set width 0
    foreach lane $lanes {
        set lane_width 0
        foreach inst $lane {
            incr lane_width [[$inst getMaster] getWidth]
        }
        set width [expr {max($width, $lane_width)}]
    }
    set site_width [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
    set origin [[$::spare_block getCoreArea] xMin]
    set cx [expr {round([lindex $centre 0] * $::spare_dbu)}]
    set cy [expr {round([lindex $centre 1] * $::spare_dbu)}]
    set base 0
    foreach y $::spare_row_ys {
        if {abs($y - $cy) < abs([lindex $::spare_row_ys $base] - $cy)} {
            set base [lsearch -exact $::spare_row_ys $y]
        }
    }
    set base [expr {max(0, $base - 1)}]
    set candidates {}
    for {set dy -30} {$dy <= 30} {incr dy} {
        for {set dx -30} {$dx <= 30} {incr dx} {
            lappend candidates [list [expr {abs($dy) * 3.78 + abs($dx) * 5.0}] $dy $dx]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost dy dx
        set first [expr {$base + $dy}]
        if {$first < 0 || $first + $::spare_lane_count > [llength $::spare_row_ys]} {
            continue
        }
        set x0 [expr {$cx - $width / 2 + round($dx * 5.0 * $::spare_dbu)}]
        set x0 [expr {$origin + ($x0 - $origin) / $site_width * $site_width}]
        set rows {}
        foreach lane $lanes {
            set y [lindex $::spare_row_ys [expr {$first + [llength $rows]}]]
            set row [spare_fits $y $x0 [expr {$x0 + $width}]]
            if {$row eq ""} {
                break
            }
            lappend rows $row
        }
        if {[llength $rows] == [llength $lanes]} {
            set y0 [[[lindex $rows 0] getBBox] yMin]
            set y1 [[[lindex $rows end] getBBox] yMax]
            lappend ::spare_taken [list $x0 $y0 [expr {$x0 + $width + $site_width}] $y1]
            return [list $rows $x0]
        }
    }
    return ""
}

# groups
# Each input is tied low through the group's own tie cells, at most seven loads each, so that a fix can
# free it by cutting metal. Outputs stay open. Spare flops are unclocked and held in reset, and a fix
# clocks one from the nearest leaf of the tree. The antenna diodes are tied like the inputs, and a fix
# joins one to a long new net beside the gate input that the net would otherwise break.
set tie_master [spare_master tielo]
set spare_insts {}
set spare_report [open $reports/3_spares.txt w]
puts $spare_report [format "%-6s %-16s %9s %9s %6s" group region x_um y_um cells]
set group 0
foreach centre $centres region $regions {
    set prefix [format "spare_g%02d" $group]
    set members {}
    foreach {kind count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [odb::dbInst_create $spare_block [spare_master $kind] ${prefix}_${kind}_$index]
        }
    }
    for {set index 0} {$index < $spare_diodes} {incr index} {
        lappend members [odb::dbInst_create $spare_block [spare_master antennanp] ${prefix}_diode_$index]
    }

    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_loads} {
        set name ${prefix}_tie_[llength $ties]
        set tie [odb::dbInst_create $spare_block $tie_master $name]
        set net [odb::dbNet_create $spare_block ${name}_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    set cells [concat $members $ties]
    set lanes [spare_lanes $cells]
    set site [spare_site $centre $lanes]
    if {$site eq ""} {
        error "spare cells: no free site for group $group near $centre"
    }
    lassign $site rows x0
    foreach lane $lanes row $rows {
        set x $x0
        foreach inst $lane {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus LOCKED
            incr x [[$inst getMaster] getWidth]
        }
    }
    foreach inst $cells {
        odb::dbIntProperty_create $inst spare_group $group
        odb::dbStringProperty_create $inst spare_region $region
    }
    lappend spare_insts {*}$cells
    puts $spare_report [format "%-6s %-16s %9.1f %9.1f %6d" [format g%02d $group] $region {*}$centre [llength $cells]]
    incr group
}
puts $spare_report "logic cells $logic_cells, groups $group, spare cells [expr {$group * $spare_count}], diodes\
    [expr {$group * $spare_diodes}], tie cells [expr {[llength $spare_insts] - $group * ($spare_count + $spare_diodes)}]"
close $spare_report
puts "spare cells: $group groups of $spare_count and $spare_diodes diodes for $logic_cells logic cells"
