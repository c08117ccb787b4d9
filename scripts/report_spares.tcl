proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return $default
}

set database [setting SPARES_DB]
set dump [setting SPARES_DUMP]
set reference [setting SPARES_REF]
set used_list [setting SPARES_USED]

set spare_mix {inv_2 2 buf_2 2 nand2_1 2 nor2_1 2 a21oi_1 2 o21ai_1 2 mux2_1 2 xor2_1 1 sdfrbpq_1 2}
set group_diodes 4
set regions {"slice 0" "slice 1" "slice 2" "slice 3" sequencer "command decoder" "result path" "code generator" weights
             "centre column"}
set distance_limit 150.0
set share_low 1.5
set share_high 3.0

set checks 0
set failures 0
proc result {ok name detail} {
    incr ::checks
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}
proc note {name detail} {
    puts "NOTE  $name  $detail"
}
proc finish {} {
    puts "spares: $::checks checks, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

if {$database eq "" || ![file readable $database]} {
    result 0 input "database '$database' is missing"
    finish
}
if {[catch {read_db $database} message]} {
    result 0 input "$database unreadable: $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc property {inst kind name} {
    set found [odb::db${kind}Property_find $inst $name]
    if {$found eq "NULL" || $found eq ""} {
        return ""
    }
    return [$found getValue]
}

# spare and tie cells of the database
# A cell counts as a spare by its name or by its group property, so that a renamed spare is still seen.
set table {}
set tie_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [property $inst Int spare_group]
    if {![string match spare_g* $name] && $group eq ""} {
        continue
    }
    lassign [$inst getOrigin] x y
    dict set table $name [dict create master [[$inst getMaster] getName] x $x y $y orient [$inst getOrient] \
        status [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch] group $group \
        region [property $inst String spare_region]]
    if {[regexp {^spare_g\d+_tie_\d+$} $name]} {
        set net [$block findNet ${name}_net]
        dict set tie_nets $name [expr {$net eq "NULL" ? "none" : [$net isDoNotTouch]}]
    }
}

# reference table
# The placement stage's database is read in a session of its own and its spares written out, because the
# checked database and the reference need not fit in one session.
if {$dump ne ""} {
    set handle [open $dump.part w]
    puts $handle [list database [file normalize $database] dbu $dbu]
    dict for {name fields} $table {
        puts $handle [list cell $name {*}$fields]
    }
    dict for {name dont_touch} $tie_nets {
        puts $handle [list net $name dont_touch $dont_touch]
    }
    puts $handle [list end [expr {[dict size $table] + [dict size $tie_nets]}]]
    close $handle
    file rename -force $dump.part $dump
    puts "spares: [dict size $table] spare and tie cells of [file normalize $database] written to $dump"
    exit 0
}

puts "spares: [file normalize $database]"
if {$reference eq "" || ![file readable $reference]} {
    result 0 input "reference table '$reference' is missing"
    finish
}
set reference_table {}
set reference_nets {}
set reference_database ""
set reference_end ""
set handle [open $reference]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[catch {llength $line} length] || $reference_end ne ""} {
        set length 0
    }
    switch -- [expr {$length ? "[lindex $line 0] $length" : ""}] {
        "database 4" {
            set reference_database [lindex $line 1]
            if {[lindex $line 3] != $dbu} {
                result 0 input "reference $reference in [lindex $line 3] units a micron, the database in $dbu"
                finish
            }
        }
        "cell 18" {
            dict set reference_table [lindex $line 1] [lrange $line 2 end]
        }
        "net 4" {
            dict set reference_nets [lindex $line 1] [lindex $line 3]
        }
        "end 2" {
            set reference_end [lindex $line 1]
        }
        default {
            result 0 input "reference $reference line $line_number not read: '$line'"
            finish
        }
    }
}
close $handle
if {$reference_database eq "" || $reference_end ne [dict size $reference_table] + [dict size $reference_nets]} {
    result 0 input "reference $reference is incomplete"
    finish
}
puts "spares: reference $reference_database"

# spares used by a fix
set used {}
if {$used_list ne ""} {
    if {![file readable $used_list]} {
        result 0 input "list of used spares '$used_list' is missing"
        finish
    }
    set handle [open $used_list]
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set used $name 1
        }
    }
    close $handle
}

# names and properties
set spares {}
set ties {}
set diodes {}
set bad {}
dict for {name fields} $table {
    set group [dict get $fields group]
    set region [dict get $fields region]
    if {[regexp {^spare_g(\d+)_tie_\d+$} $name -> number]} {
        dict set ties $name [scan $number %d]
    } elseif {[regexp {^spare_g(\d+)_diode_\d+$} $name -> number] && [dict get $fields master] eq "sg13g2_antennanp"} {
        dict set diodes $name [scan $number %d]
    } elseif {[regexp {^spare_g(\d+)_(.+)_\d+$} $name -> number kind] && [dict exists $spare_mix $kind]} {
        dict set spares $name [list [scan $number %d] $kind]
    } else {
        lappend bad "$name ([dict get $fields master]) has no spare or tie name of a kind of the mix"
        continue
    }
    if {$group eq ""} {
        lappend bad "$name has no spare_group"
    } elseif {$group != [scan $number %d]} {
        lappend bad "$name has spare_group $group"
    }
    if {$region eq ""} {
        lappend bad "$name has no spare_region"
    } elseif {$region ni $regions} {
        lappend bad "$name has spare_region '$region'"
    }
}
if {![dict size $spares]} {
    result 0 spares_found "no spare found in the database"
} else {
    result 1 spares_found "[dict size $spares] spare, [dict size $diodes] diode and [dict size $ties] tie cells"
}
set reference_spares 0
dict for {name fields} $reference_table {
    if {![regexp {^spare_g\d+_tie_\d+$} $name]} {
        incr reference_spares
    }
}
if {!$reference_spares} {
    result 0 spares_found "no spare found in the reference, so nothing is compared with it"
}
foreach item $bad {
    result 0 spare_properties $item
}
if {![llength $bad] && [dict size $table]} {
    result 1 spare_properties "every spare and tie cell has its group and one of the [llength $regions] regions"
}
set unknown 0
dict for {name _} $used {
    if {![dict exists $spares $name] && ![dict exists $diodes $name]} {
        result 0 spares_used "'$name' of $used_list is no spare cell or diode of the database"
        incr unknown
    }
}
set used_diodes {}
foreach name [dict keys $used] {
    if {[dict exists $diodes $name]} {
        dict set used_diodes $name 1
    }
    if {![dict exists $spares $name]} {
        dict unset used $name
    }
}
if {$used_list ne "" && !$unknown} {
    result 1 spares_used "[dict size $used] spares and [dict size $used_diodes] diodes of $used_list wired by a fix"
}

# counts by kind, region and group
set by_kind {}
set by_region {}
set groups {}
dict for {name item} $spares {
    lassign $item group kind
    dict incr by_kind $kind
    dict incr by_region [dict get $table $name region]
    dict set groups $group [dict get $table $name region]
}
set kinds {}
foreach {kind count} $spare_mix {
    lappend kinds "$kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"
}
note spares_by_kind "[join $kinds {, }]; [dict size $spares] in [dict size $groups] groups, [dict size $used] used"
set tie_regions {}
dict for {name group} $ties {
    dict incr tie_regions [dict get $table $name region]
}
set lines {}
foreach region $regions {
    if {[dict exists $by_region $region] || [dict exists $tie_regions $region]} {
        set group_count [llength [lsearch -all -exact [dict values $groups] $region]]
        lappend lines [format "%s %d in %d groups, %d ties" $region \
            [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}] $group_count \
            [expr {[dict exists $tie_regions $region] ? [dict get $tie_regions $region] : 0}]]
    }
}
note spares_by_region [expr {[llength $lines] ? [join $lines {, }] : "none"}]
note tie_cells "[dict size $ties] sg13g2_tielo, driving [dict size $tie_nets] tie nets"

# antenna diodes
# Every group holds its own diodes, for a fix whose new wire would break the antenna rule at a gate.
set diode_groups {}
dict for {name group} $diodes {
    dict incr diode_groups $group
}
set short {}
dict for {group region} $groups {
    set count [expr {[dict exists $diode_groups $group] ? [dict get $diode_groups $group] : 0}]
    if {$count != $group_diodes} {
        lappend short [format "group %02d holds %d" $group $count]
    }
}
dict for {group count} $diode_groups {
    if {![dict exists $groups $group]} {
        lappend short [format "group %02d holds %d diodes and no spare" $group $count]
    }
}
result [expr {![llength $short] && [dict size $groups]}] spare_diodes [expr {[llength $short] ?
    "[join $short {, }], against $group_diodes a group" :
    "[dict size $diodes] sg13g2_antennanp, $group_diodes in each of [dict size $groups] groups, [dict size $used_diodes] used"}]

# against the reference
# Every spare and tie cell keeps its master, place, orientation, lock and dont_touch from placement on.
set changes {removed {} resized {} moved {} reoriented {} unlocked {} dont_touch {} added {}}
dict for {name fields} $reference_table {
    set master [dict get $fields master]
    if {![dict exists $table $name]} {
        dict lappend changes removed [format "%s (%s, group %02d, %s)" $name $master [dict get $fields group] \
            [dict get $fields region]]
        continue
    }
    set now [dict get $table $name]
    if {[dict get $now master] ne $master} {
        dict lappend changes resized "$name $master is now [dict get $now master]"
    }
    if {[dict get $now x] != [dict get $fields x] || [dict get $now y] != [dict get $fields y]} {
        dict lappend changes moved [format "%s origin from %.2f %.2f to %.2f %.2f um" $name \
            [microns [dict get $fields x]] [microns [dict get $fields y]] [microns [dict get $now x]] [microns [dict get $now y]]]
    }
    if {[dict get $now orient] ne [dict get $fields orient]} {
        dict lappend changes reoriented "$name [dict get $fields orient] is now [dict get $now orient]"
    }
}
dict for {name now} $table {
    if {![dict exists $reference_table $name]} {
        dict lappend changes added "$name ([dict get $now master]) is not in the reference"
    }
    if {[dict get $now status] ne "LOCKED"} {
        set was [expr {[dict exists $reference_table $name] ? [dict get $reference_table $name status] : "absent"}]
        dict lappend changes unlocked "$name is [dict get $now status], $was in the reference"
    }
    if {![dict get $now dont_touch]} {
        dict lappend changes dont_touch "$name has no dont_touch"
    }
}
dict for {name _} $reference_nets {
    if {![dict exists $tie_nets $name]} {
        dict set tie_nets $name none
    }
}
dict for {name dont_touch} $tie_nets {
    if {$dont_touch eq "none"} {
        dict lappend changes dont_touch "tie net ${name}_net is missing"
    } elseif {!$dont_touch} {
        dict lappend changes dont_touch "tie net ${name}_net has no dont_touch"
    }
}
set reference_total [dict size $reference_table]
dict for {change items} $changes {
    foreach item $items {
        result 0 spare_$change $item
    }
    if {![llength $items] && $reference_total} {
        result 1 spare_$change "none of $reference_total spare and tie cells"
    }
}

# functional nets
# A spare input sits on one of its own group's tie nets and an output on no net. A tie net carries its
# own group's spare inputs alone. Spares on the used list are excused, since a fix has wired them.
set functional {}
set free_cells $spares
dict for {name group} $diodes {
    dict set free_cells $name [list $group diode]
}
dict for {name item} $free_cells {
    if {[dict exists $used $name] || [dict exists $used_diodes $name]} {
        continue
    }
    set group [lindex $item 0]
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$iterm getIoType] eq "INPUT"} {
            if {![regexp {^spare_g(\d+)_tie_\d+_net$} $net_name -> number] || [scan $number %d] != $group} {
                lappend functional "$name/$pin on [expr {$net_name eq "" ? "no net" : "net $net_name"}],\
                    not a tie net of group [format %02d $group]"
            }
        } elseif {$net_name ne ""} {
            lappend functional "$name/$pin drives net $net_name"
        }
    }
}
dict for {name group} $ties {
    set net [[[$block findInst $name] findITerm L_LO] getNet]
    if {$net eq "NULL" || [$net getName] ne "${name}_net"} {
        lappend functional "$name/L_LO on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not net ${name}_net"
    }
}
dict for {name _} $tie_nets {
    set net [$block findNet ${name}_net]
    if {$net eq "NULL"} {
        continue
    }
    regexp {^spare_g(\d+)_} $name -> number
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {$inst_name eq $name} {
            continue
        }
        if {![dict exists $free_cells $inst_name] || [lindex [dict get $free_cells $inst_name] 0] != [scan $number %d]} {
            lappend functional "tie net ${name}_net reaches $inst_name/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend functional "tie net ${name}_net reaches port [$bterm getName]"
    }
}
foreach item $functional {
    result 0 spare_functional $item
}
if {![llength $functional]} {
    result [expr {[dict size $spares] > 0}] spare_functional \
        "[expr {[dict size $spares] - [dict size $used]}] unused spares and\
        [expr {[dict size $diodes] - [dict size $used_diodes]}] unused diodes on their own tie nets, outputs open"
}

# complete groups
# A spare is available while it is where placement left it, of the same master and not wired into the
# logic. A group is complete while it has at least one available spare of every kind.
set wired {}
foreach item $functional {
    if {[regexp {^(spare_g\d+_[^/ ]+)/} $item -> name]} {
        dict set wired $name 1
    }
}
set available {}
dict for {name item} $spares {
    lassign $item group kind
    set now [dict get $table $name]
    if {[dict exists $used $name] || [dict exists $wired $name] || ![dict exists $reference_table $name] ||
        [dict get $now master] ne "sg13g2_$kind"} {
        continue
    }
    set was [dict get $reference_table $name]
    if {[dict get $was master] ne [dict get $now master] || [dict get $was x] != [dict get $now x] ||
        [dict get $was y] != [dict get $now y] || [dict get $was orient] ne [dict get $now orient]} {
        continue
    }
    dict lappend available $group $name
}
set complete {}
dict for {group names} $available {
    set have {}
    foreach name $names {
        dict set have [lindex [dict get $spares $name] 1] 1
    }
    if {[dict size $have] == [dict size $spare_mix]} {
        dict set complete $group $names
    }
}

# logic cells
# Every placed standard cell except spares and their ties, fill, decap, tap and antenna cells and SRAMs.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $table [$inst getName]] ||
        [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    lappend logic $inst
}

# reach of the complete groups
# Straight-line distance from each logic cell's centre to the centre of the nearest available spare of a
# complete group. Spares are binned, and rings of bins are searched outward until no farther bin can be
# nearer.
set bin [expr {50.0 * $dbu}]
set bins {}
dict for {group names} $complete {
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y $name]
    }
}
set die [$block getDieArea]
set rings [expr {int(max([$die dx], [$die dy]) / $bin) + 2}]
set worst -1.0
set worst_cell ""
set worst_spare ""
set beyond 0
if {[dict size $complete]} {
    foreach inst $logic {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set best 1e18
        set best_name ""
        for {set ring 0} {$ring <= $rings} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                    if {![dict exists $bins [list $i $j]]} {
                        continue
                    }
                    foreach spare [dict get $bins [list $i $j]] {
                        lassign $spare spare_x spare_y name
                        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
                        if {$distance < $best} {
                            set best $distance
                            set best_name $name
                        }
                    }
                }
            }
            if {$best <= $ring * $bin} {
                break
            }
        }
        if {$best > $distance_limit * $dbu} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell $inst
            set worst_spare $best_name
            set worst_x $x
            set worst_y $y
        }
    }
}
if {$worst_cell eq ""} {
    result 0 spare_reach "[dict size $complete] complete groups of [dict size $groups], [llength $logic] logic cells"
} else {
    result [expr {$worst <= $distance_limit * $dbu}] spare_reach \
        [format "worst %.1f um from %s (%s) at %.1f %.1f um to %s, at most %.0f um; %d logic cells beyond;\
            %d of %d groups complete" [microns $worst] [$worst_cell getName] [[$worst_cell getMaster] getName] \
            [microns $worst_x] [microns $worst_y] $worst_spare $distance_limit $beyond [dict size $complete] [dict size $groups]]
}

# share of the logic
set logic_count [llength $logic]
if {$logic_count} {
    set share [expr {100.0 * [dict size $spares] / $logic_count}]
    set share_ties [expr {100.0 * ([dict size $spares] + [dict size $ties]) / $logic_count}]
    result [expr {$share >= $share_low && $share <= $share_high}] spare_share \
        [format "%d spares for %d logic cells, %.2f%%, allowed %.1f to %.1f%%; with %d ties %.2f%%" \
            [dict size $spares] $logic_count $share $share_low $share_high [dict size $ties] $share_ties]
} else {
    result 0 spare_share "no logic cell"
}

finish
