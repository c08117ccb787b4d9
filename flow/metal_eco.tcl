source $::env(FLOW_SETTINGS)
set stage_start [clock seconds]
set fix_dir $::env(FIX_DIR)
set reports $fix_dir/reports
file mkdir $reports

# libraries and routed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FIX_START)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set instance_count [llength [$block getInsts]]

set report [open $reports/metal_eco.txt w]
proc note {text} {
    puts $::report $text
    puts $text
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# wires as they stand
# Each net's routing is kept as its DEF statements, to compare after routing and to give a net that the
# router disturbed its wires back.
write_def $fix_dir/start.def
proc def_wires {file} {
    set handle [open $file]
    set nets [dict create]
    set special ""
    set section ""
    set name ""
    set statements {}
    while {[gets $handle line] >= 0} {
        if {$section eq ""} {
            regexp {^(SPECIALNETS|NETS) } $line -> section
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "SPECIALNETS"} {
            append special $line \n
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set name $net_name
            set statements {}
        }
        if {[regexp {^\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) ([^;]*?)\s*;?\s*$} $line -> statement]} {
            lappend statements $statement
        }
        if {[string match "*;" [string trimright $line]] && $name ne ""} {
            dict set nets $name [lsort $statements]
            set name ""
        }
    }
    close $handle
    return [list $nets $special]
}
lassign [def_wires $fix_dir/start.def] nets_before special_before

# The global router follows the edits from here on.
set route_start [clock seconds]
global_route -start_incremental
set route_seconds [expr {[clock seconds] - $route_start}]

# patch
set patch_file $::env(FIX_PATCH)
if {![file readable $patch_file]} {
    error "patch $patch_file not found"
}
set handle [open $patch_file]
set statements {}
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} {
        lappend statements [list $line_number $words]
    }
}
close $handle
if {![llength $statements]} {
    error "patch $patch_file holds no statement"
}
note "patch $patch_file: [llength $statements] statements"

# The patch names cells and nets as the Verilog netlist writes them (\g_slice[0].u_slice.valid5), and
# the database keeps the same name with its brackets escaped (g_slice\[0\].u_slice.valid5).
proc plain {name} {
    set name [string trimleft $name \\]
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# gate names of the patch, mapped to their spare instances
set gates [dict create]
proc find_pin {where reference} {
    set slash [string last / $reference]
    if {$slash < 1} {
        error "$where: '$reference' is not INSTANCE/PIN"
    }
    set name [plain [string range $reference 0 [expr {$slash - 1}]]]
    set pin [string range $reference [expr {$slash + 1}] end]
    if {[dict exists $::gates $name]} {
        set inst [dict get $::gates $name]
    } else {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "$where: unknown instance $name"
        }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "$where: [[$inst getMaster] getName] $name has no signal pin $pin"
    }
    return $iterm
}

# Nets that a pin gains or loses are routed again, and nets that the patch creates must end with a
# driver and a load, so that a mistyped net name is refused rather than routed as a new net.
set touched [dict create]
set new_nets [dict create]
proc find_net {where name} {
    set name [plain $name]
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {[$::block findInst $name] ne "NULL" || [dict exists $::gates $name]} {
        error "$where: new net $name is named like an instance"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $where
    return $net
}

# Spare cells and their tie nets are dont_touch, which the database enforces on every connection, so
# the flag is lifted for the edit and set again after it.
proc edit_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set guarded {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend guarded $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    if {$net ne ""} {
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    foreach object $guarded {
        $object setDoNotTouch 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    return ""
}

set joined {}
proc join_pin {where iterm net} {
    if {[$iterm isOutputSignal] && [set driver [driver_of $net]] ne ""} {
        error "$where: net [$net getName] is already driven by $driver"
    }
    edit_pin $iterm $net
    if {[$iterm isInputSignal]} {
        lappend ::joined [list $iterm $net]
    }
}

# spares
# A spare tie net is found by its driver, a tie cell of a spare group, whatever the net's name.
proc spare_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] &&
            [odb::dbIntProperty_find $inst spare_group] ne "NULL"} {
            return 1
        }
    }
    return 0
}
proc is_free {inst} {
    if {[odb::dbIntProperty_find $inst spare_group] eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] ? $net ne "NULL" : ![spare_tie $net]} {
            return 0
        }
    }
    return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[is_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set spare_count 0
dict for {master list} $spares {
    incr spare_count [llength $list]
}
note "free spare cells: $spare_count of [dict size $spares] kinds"

# spare reach
# A group is complete while it holds a free spare of every kind in the mix, and every logic cell should
# stay within reach_limit of a complete group after the fix. A gate therefore takes a group's last spare of
# its kind only where the other complete groups still cover that group's cells; otherwise it takes the
# next spare within detour_limit. Distances go to each group's outline, which lies within a few microns of
# its nearest spare, so reach_estimate stays below the 150 um that check-spares measures.
set spare_mix {inv_2 buf_2 nand2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 sdfrbpq_1}
set reach_limit 150.0
set reach_estimate 140.0
set detour_limit 150.0
proc group_of {inst} {
    set property [odb::dbIntProperty_find $inst spare_group]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}
set group_boxes [dict create]
set group_free [dict create]
foreach inst [$block getInsts] {
    set group [group_of $inst]
    if {$group eq ""} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] x0 y0 x1 y1
        set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
            [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set group_boxes $group $edges
    set kind [string range [[$inst getMaster] getName] 7 end]
    if {$kind in $spare_mix && [is_free $inst]} {
        dict incr group_free "$group $kind"
    }
}
proc complete {group} {
    foreach kind $::spare_mix {
        if {![dict exists $::group_free "$group $kind"] || [dict get $::group_free "$group $kind"] < 1} {
            return 0
        }
    }
    return 1
}
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

# logic cells as check-spares counts them, each with its nearest complete group
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [group_of $inst] ne "" ||
        [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    lappend logic_points [list [$inst getName] $x $y]
}
set complete_groups {}
foreach group [dict keys $group_boxes] {
    if {[complete $group]} {
        lappend complete_groups $group
    }
}
proc nearest_group {x y excluded} {
    set best ""
    set best_distance 0
    foreach group $::complete_groups {
        if {$group in $excluded} {
            continue
        }
        set distance [box_distance [dict get $::group_boxes $group] $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
set nearest_groups [dict create]
foreach point $logic_points {
    lassign $point name x y
    dict lappend nearest_groups [lindex [nearest_group $x $y {}] 0] $point
}
note "complete spare groups: [llength $complete_groups] of [dict size $group_boxes], [llength $logic_points] logic cells"

# worst reach of the cells that a group covers, once that group is no longer complete
proc reach_without {group} {
    set worst [list 0 ""]
    if {![dict exists $::nearest_groups $group]} {
        return $worst
    }
    foreach point [dict get $::nearest_groups $group] {
        lassign $point name x y
        set distance [lindex [nearest_group $x $y [list $group]] 1]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance $name]
        }
    }
    return $worst
}
proc take_spare {inst} {
    set group [group_of $inst]
    set kind [string range [[$inst getMaster] getName] 7 end]
    if {$kind ni $::spare_mix} {
        return
    }
    dict incr ::group_free "$group $kind" -1
    if {$group in $::complete_groups && ![complete $group]} {
        set ::complete_groups [lsearch -all -inline -not -exact $::complete_groups $group]
        set moved [dict get $::nearest_groups $group]
        dict unset ::nearest_groups $group
        foreach point $moved {
            lassign $point name x y
            dict lappend ::nearest_groups [lindex [nearest_group $x $y {}] 0] $point
        }
    }
}

# clock leaves
# The leaves are the nets of clk's tree that reach a register's clock pin, followed from the port
# through buffers only. A branch behind a clock gate is left out, since a fix flop on it would take the
# gate's enable as well.
proc clock_leaves {} {
    set start [[$::block findBTerm clk] getNet]
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master findMTerm Q] ne "NULL"} {
                set leaf 1
            }
            if {![string match sg13g2_buf_* [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        error "no net of clk's tree reaches a register"
    }
    return $leaves
}
# reset leaves
# The leaves are the nets that drive a register's reset pin and are reached from the named source
# through buffers and inverters, and through at most one other gate whose other inputs are functions of
# ports alone: the reset synchronizer's scan bypass. A gate that mixes in the state of a register, such
# as a clock gate's enable, would give a leaf that differs from the source where equiv does not look, so
# the walk stops there. A fix flop on a leaf near it resets with its neighbours and needs no long net
# back to the synchronizer.
proc repeats {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}
proc from_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        return 0
    }
    set inputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            if {![from_ports [$iterm getNet] [expr {$depth + 1}]]} {
                return 0
            }
            incr inputs
        }
    }
    return [expr {$inputs > 0}]
}
proc reset_leaves {source} {
    set start [$::block findNet [plain $source]]
    if {$start eq "NULL"} {
        error "no net $source for @reset"
    }
    set queue [list [list $start 0 0]]
    set seen [dict create [$start getName] 1]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gates
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master findMTerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    set leaf 1
                }
                continue
            }
            if {$depth >= 16} {
                continue
            }
            set passed $gates
            if {![repeats $master]} {
                if {$gates >= 1} {
                    continue
                }
                set other_inputs 1
                foreach input [$inst getITerms] {
                    if {$input ne $iterm && [$input isInputSignal] && ![from_ports [$input getNet]]} {
                        set other_inputs 0
                    }
                }
                if {!$other_inputs} {
                    continue
                }
                incr passed
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue [list $next [expr {$depth + 1}] $passed]
                }
            }
        }
        if {$leaf} {
            lappend found $net
        }
    }
    if {![llength $found]} {
        error "no net reached from $source drives a register's RESET_B"
    }
    return $found
}

set leaves {}
proc nearest_leaf {x y} {
    if {![llength $::leaves]} {
        set ::leaves [clock_leaves]
        note "clock leaves of clk: [llength $::leaves]"
    }
    return [nearest_net $::leaves $x $y]
}

proc nearest_reset {source x y} {
    set leaves [reset_leaves $source]
    note "reset leaves of $source: [llength $leaves]"
    return [nearest_net $leaves $x $y]
}

# buffer trees
# A wide net such as scan_en is buffered into a tree with generated names. @tree(NET) is the net of
# that tree, reached from NET through buffers alone, with a pin nearest the spare, so that a gate that
# reads the net needs no long wire back to the root.
proc nearest_tree_net {source x y} {
    set start [$::block findNet [plain $source]]
    if {$start eq "NULL"} {
        error "no net $source for @tree"
    }
    set queue [list $start]
    set tree [list $start]
    set seen [dict create [$start getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                    lappend tree $next
                }
            }
        }
    }
    note "tree nets of $source: [llength $tree]"
    return [nearest_net $tree $x $y]
}

# A leaf is judged by its nearest pin, driver or load, since the new branch joins the leaf's wire there.
# A leaf whose driver already has the Liberty fanout limit of 8 loads cannot take one more. Diodes do
# not count.
set max_fanout 8
proc loads_of {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        if {[loads_of $net] >= $::max_fanout} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes [$bpin getBBox]
            }
        }
        foreach box $boxes {
            lassign [centre $box] pin_x pin_y
            set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no net of [llength $nets] has a load to spare"
    }
    return $best
}

# scan links
# A new flop joins the chain link that it lengthens least: its scan input takes the link's net, and the
# link's next flop reads the new flop's output. Both ends of the link must be flops on free leaves of the
# clk tree, like the new flop, and a link whose ends share the new flop's leaf is preferred by
# leaf_penalty, so that the two new shift paths see little skew and need no hold cell. A link net that
# already has the fanout limit of inputs is passed over, since the new scan input can bring a diode.
set leaf_penalty 30.0
set scan_rows {}
set reach_notes {}
proc stitch {where name flop scan_input} {
    if {![llength $::leaves]} {
        set ::leaves [clock_leaves]
    }
    set free_leaves [dict create]
    foreach net $::leaves {
        dict set free_leaves [$net getName] 1
    }
    set clock_net [[$flop findITerm CLK] getNet]
    set output [[$flop findITerm Q] getNet]
    if {$clock_net eq "NULL" || $output eq "NULL"} {
        error "$where: $name needs its clock and output before @chain"
    }
    set new_leaf [$clock_net getName]
    lassign [centre [$flop getBBox]] x y
    set patch_flops [dict values $::gates]
    set best ""
    foreach inst [$::block getInsts] {
        set next_input [$inst findITerm SCD]
        if {$next_input eq "NULL" || $inst in $patch_flops || [group_of $inst] ne ""} {
            continue
        }
        set link [$next_input getNet]
        if {$link eq "NULL" || [spare_tie $link]} {
            continue
        }
        set inputs 0
        foreach iterm [$link getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs >= $::max_fanout} {
            continue
        }
        set previous ""
        foreach iterm [$link getITerms] {
            if {[$iterm isOutputSignal]} {
                set previous [$iterm getInst]
            }
        }
        if {$previous eq "" || [$previous findITerm CLK] eq "NULL" || [$previous findITerm SCD] eq "NULL"} {
            continue
        }
        set leaves_here {}
        foreach end [list $previous $inst] {
            set end_clock [[$end findITerm CLK] getNet]
            lappend leaves_here [expr {$end_clock eq "NULL" ? "" : [$end_clock getName]}]
        }
        if {![dict exists $free_leaves [lindex $leaves_here 0]] || ![dict exists $free_leaves [lindex $leaves_here 1]]} {
            continue
        }
        lassign [centre [$previous getBBox]] previous_x previous_y
        lassign [centre [$inst getBBox]] next_x next_y
        set added [expr {(hypot($previous_x - $x, $previous_y - $y) + hypot($next_x - $x, $next_y - $y) -
            hypot($next_x - $previous_x, $next_y - $previous_y)) / double($::dbu)}]
        set cost $added
        foreach leaf $leaves_here {
            if {$leaf ne $new_leaf} {
                set cost [expr {$cost + $::leaf_penalty}]
            }
        }
        if {$best eq "" || $cost < $best_cost} {
            set best [list $previous $inst $link $added $leaves_here]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "$where: no scan link between flops on free clock leaves for $name"
    }
    lassign $best previous next link added leaves_here
    join_pin $where $scan_input $link
    edit_pin [$next findITerm SCD] $output
    lappend ::scan_rows [list $name [$flop getName] [$previous getName] [$next getName] [format %.1f $added] \
        $new_leaf {*}$leaves_here]
    note "  $name: scan link [$previous getName] -> $name -> [$next getName], [format %.1f $added] um added, leaves\
        $new_leaf / [join $leaves_here " / "]"
}

# readers of each net
# A gate is placed by the cells that its nets reach. A net that the patch creates reaches no cell until a
# later statement joins it, so for a gate's output the cells on the other inputs of the gates that read
# it, and the instances that connect statements join to it, count as well.
set readers [dict create]
foreach statement $statements {
    set words [lassign [lindex $statement 1] keyword]
    if {$keyword eq "gate" && [llength $words] >= 3} {
        set master [[ord::get_db] findMaster sg13g2_[lindex $words 1]]
        set inputs {}
        foreach word [lrange $words 2 end] {
            if {$master ne "NULL" && [regexp {^([^=]+)=([^@].*)$} $word -> pin net_name] && $pin ni {RESET_B SCD SCE} &&
                [set mterm [$master findMTerm $pin]] ne "NULL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [plain $net_name]
            }
        }
        foreach net_name $inputs {
            foreach other $inputs {
                if {$other ne $net_name} {
                    dict lappend readers $net_name [list net $other]
                }
            }
        }
    } elseif {$keyword eq "connect" && [llength $words] == 2} {
        lassign $words reference net_name
        set slash [string last / $reference]
        set inst [$block findInst [plain [string range $reference 0 [expr {$slash - 1}]]]]
        if {$slash > 0 && $inst ne "NULL"} {
            set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm isInputSignal]} {
                dict lappend readers [plain $net_name] [list inst $inst]
            }
        }
    }
}

# each statement in file order
# A new flop is stitched into its chain once every statement has been read, so that no later
# statement can move the driver of the link that it took.
set die [$block getDieArea]
set mapped {}
set chains {}
set freed [dict create]
foreach statement $statements {
    lassign $statement line_number words
    set where "$patch_file:$line_number"
    set words [lassign $words keyword]
    switch -- $keyword {
        gate {
            if {[llength $words] < 3} {
                error "$where: expected 'gate NAME KIND PIN=NET ...'"
            }
            set words [lassign $words name kind]
            set name [plain $name]
            if {[dict exists $gates $name] || [$block findInst $name] ne "NULL"} {
                error "$where: gate name $name is taken"
            }
            set master [[ord::get_db] findMaster sg13g2_$kind]
            if {$master eq "NULL"} {
                error "$where: unknown cell kind $kind"
            }
            set assigned [dict create]
            foreach word $words {
                if {![regexp {^([^=]+)=(.+)$} $word -> pin net_name]} {
                    error "$where: '$word' is not PIN=NET"
                }
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
                    error "$where: $kind has no signal pin $pin"
                }
                if {[dict exists $assigned $pin]} {
                    error "$where: pin $pin of $name is given twice"
                }
                dict set assigned $pin $net_name
            }
            set unassigned {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $assigned [$mterm getName]]} {
                    lappend unassigned [$mterm getName]
                }
            }
            if {[llength $unassigned]} {
                error "$where: pins of $name left unassigned: $unassigned"
            }

            # centroid of the cells that the gate's nets reach already
            # A flop's reset and scan pins are left out, since those nets run across the die and would
            # pull the flop away from the logic that it feeds.
            set reached [dict create]
            dict for {pin net_name} $assigned {
                if {[string index $net_name 0] eq "@" || $pin in {RESET_B SCD SCE}} {
                    continue
                }
                set reach_nets [list [plain $net_name]]
                if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && [dict exists $readers [plain $net_name]]} {
                    foreach reader [dict get $readers [plain $net_name]] {
                        lassign $reader reader_kind object
                        if {$reader_kind eq "inst"} {
                            dict set reached [$object getName] $object
                        } else {
                            lappend reach_nets $object
                        }
                    }
                }
                foreach reach_net $reach_nets {
                    set net [$block findNet $reach_net]
                    if {$net eq "NULL"} {
                        continue
                    }
                    foreach iterm [$net getITerms] {
                        dict set reached [[$iterm getInst] getName] [$iterm getInst]
                    }
                }
            }
            if {[dict size $reached]} {
                set sum_x 0
                set sum_y 0
                dict for {inst_name inst} $reached {
                    lassign [centre [$inst getBBox]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set target_x [expr {$sum_x / double([dict size $reached])}]
                set target_y [expr {$sum_y / double([dict size $reached])}]
            } else {
                lassign [centre $die] target_x target_y
            }

            # nearest free spare of the kind that keeps every logic cell within reach of a complete group
            set ranked {}
            if {[dict exists $spares sg13g2_$kind]} {
                foreach inst [dict get $spares sg13g2_$kind] {
                    lassign [centre [$inst getBBox]] x y
                    lappend ranked [list [expr {hypot($x - $target_x, $y - $target_y)}] [$inst getName] $inst]
                }
            }
            if {![llength $ranked]} {
                error "$where: no free spare of kind $kind for $name"
            }
            set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
            lassign [lindex $ranked 0] nearest_distance
            set best ""
            set reach_note ""
            foreach item $ranked {
                lassign $item distance - inst
                if {$distance > $nearest_distance + $detour_limit * $dbu} {
                    break
                }
                set group [group_of $inst]
                if {$group ni $complete_groups || [dict get $group_free "$group $kind"] > 1} {
                    set best $inst
                    set best_distance $distance
                    break
                }
                lassign [reach_without $group] worst worst_cell
                if {$worst <= $reach_estimate * $dbu} {
                    set best $inst
                    set best_distance $distance
                    set reach_note "group $group no longer complete, its cells within [microns $worst] um of another"
                    break
                }
                note "  $name: spare [$inst getName] passed over, since without group $group $worst_cell would lie\
                    [microns $worst] um from a complete group"
            }
            if {$best eq ""} {
                lassign [lindex $ranked 0] best_distance - best
                lassign [reach_without [group_of $best]] worst worst_cell
                set reach_note "REACH: no spare within $detour_limit um keeps every cell in reach; $worst_cell at\
                    [microns $worst] um"
            }
            if {$reach_note ne ""} {
                note "  $name: $reach_note"
                lappend reach_notes "$name: $reach_note"
            }
            take_spare $best
            dict set spares sg13g2_$kind [lsearch -all -inline -not -exact [dict get $spares sg13g2_$kind] $best]
            dict set gates $name $best
            lassign [centre [$best getBBox]] x y
            lappend mapped [list $name $best $kind [microns $best_distance] [microns $x] [microns $y]]

            set chained ""
            dict for {pin net_name} $assigned {
                set iterm [$best findITerm $pin]
                if {$net_name eq "@chain"} {
                    if {$pin ne "SCD" || [dict get $assigned SCE] ne "@tree(scan_en)"} {
                        error "$where: @chain is for a scan flop's SCD, with SCE=@tree(scan_en)"
                    }
                    set chained $iterm
                    continue
                }
                if {$net_name eq "@low"} {
                    if {[$iterm isOutputSignal]} {
                        error "$where: output $name/$pin cannot be @low"
                    }
                    continue
                }
                if {$net_name eq "@clock"} {
                    if {[$iterm isOutputSignal]} {
                        error "$where: output $name/$pin cannot be @clock"
                    }
                    set net [nearest_leaf $x $y]
                } elseif {[regexp {^@reset\((.+)\)$} $net_name -> source]} {
                    if {[$iterm isOutputSignal]} {
                        error "$where: output $name/$pin cannot be @reset"
                    }
                    set net [nearest_reset $source $x $y]
                } elseif {[regexp {^@tree\((.+)\)$} $net_name -> source]} {
                    if {[$iterm isOutputSignal]} {
                        error "$where: output $name/$pin cannot be @tree"
                    }
                    set net [nearest_tree_net $source $x $y]
                } elseif {[string index $net_name 0] eq "@"} {
                    error "$where: unknown net $net_name"
                } else {
                    set net [find_net $where $net_name]
                }
                join_pin $where $iterm $net
            }
            if {$chained ne ""} {
                lappend chains [list $where $name $best $chained]
            }
        }
        disconnect {
            if {[llength $words] != 1} {
                error "$where: expected 'disconnect INSTANCE/PIN'"
            }
            set iterm [find_pin $where [lindex $words 0]]
            if {[lsearch -exact [dict values $gates] [$iterm getInst]] >= 0} {
                error "$where: [lindex $words 0] is a pin of a new gate; give it @low instead"
            }
            if {[$iterm getNet] eq "NULL"} {
                error "$where: [lindex $words 0] is not connected"
            }
            edit_pin $iterm ""
            if {[$iterm isInputSignal]} {
                dict set freed $iterm $where
            }
        }
        connect {
            if {[llength $words] != 2} {
                error "$where: expected 'connect INSTANCE/PIN NET'"
            }
            lassign $words reference net_name
            set iterm [find_pin $where $reference]
            set current [$iterm getNet]
            if {$current ne "NULL" && ![spare_tie $current]} {
                error "$where: $reference is on net [$current getName]; disconnect it first"
            }
            if {$current ne "NULL" && [lsearch -exact [dict values $gates] [$iterm getInst]] < 0} {
                error "$where: $reference belongs to a spare cell that no gate of the patch took"
            }
            if {$net_name eq "@low"} {
                if {$current eq "NULL"} {
                    error "$where: $reference has no tie net to stay on"
                }
                continue
            }
            if {$net_name eq "@clock"} {
                lassign [centre [[$iterm getInst] getBBox]] x y
                set net [nearest_leaf $x $y]
            } elseif {[regexp {^@reset\((.+)\)$} $net_name -> source]} {
                lassign [centre [[$iterm getInst] getBBox]] x y
                set net [nearest_reset $source $x $y]
            } elseif {[regexp {^@tree\((.+)\)$} $net_name -> source]} {
                lassign [centre [[$iterm getInst] getBBox]] x y
                set net [nearest_tree_net $source $x $y]
            } elseif {[string index $net_name 0] eq "@"} {
                error "$where: unknown net $net_name"
            } else {
                set net [find_net $where $net_name]
            }
            join_pin $where $iterm $net
            dict unset freed $iterm
        }
        default {
            error "$where: unknown statement '$keyword'"
        }
    }
}

foreach chain $chains {
    stitch {*}$chain
}

# pins and nets that the patch leaves open
dict for {iterm where} $freed {
    if {[$iterm getNet] eq "NULL"} {
        error "$where: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unassigned"
    }
}
# A named net that a pin joins keeps to the fanout limit too, so the stage stops before routing a net
# that the patch took over it.
dict for {name net} $touched {
    if {![spare_tie $net] && [loads_of $net] > $max_fanout} {
        error "net $name drives [loads_of $net] inputs after the patch, over the fanout limit of $max_fanout"
    }
}
dict for {name where} $new_nets {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[driver_of $net] eq ""} {
        error "$where: net $name is neither in the database nor driven by the patch"
    }
    if {$loads == 0 && ![llength [$net getBTerms]]} {
        error "$where: net $name is neither in the database nor loaded by the patch"
    }
}

# Nets that were in the base and gained or lost a pin, other than ties and clock leaves, carry existing
# paths that the patch slows down. scripts/report_fix_paths.tcl times them.
set handle [open $reports/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {![dict exists $new_nets $name] && ![spare_tie $net] && $net ni $leaves} {
        puts $handle $name
    }
}
close $handle

# antenna protection
# A spare input has little gate area, and a new wire of a few hundred microns into it breaks the
# cumulative antenna rule (200 on Metal2 to Metal5) wherever the router reaches the driver only through a
# higher layer. Every net that the patch touched is routed again whole, so on a net spanning more than
# protect_span each gate input gets the nearest free spare diode on the same net, which lifts its limit
# to over 3200. On a net of more than protect_loads inputs, a clock or reset leaf or a fan-out tree,
# only the inputs that the patch joined get one, and the check after routing finds any other.
set protect_span 60.0
set protect_loads 16
set diode_rows {}
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lassign [centre [$bpin getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc protect {iterm net why {within ""}} {
    set free [expr {[dict exists $::spares sg13g2_antennanp] ? [dict get $::spares sg13g2_antennanp] : {}}]
    lassign [centre [$iterm getBBox]] x y
    set best ""
    foreach diode $free {
        lassign [centre [$diode getBBox]] diode_x diode_y
        set distance [expr {hypot($diode_x - $x, $diode_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $diode
            set best_distance $distance
        }
    }
    if {$best eq "" && $within eq ""} {
        error "no free spare diode left for [pin_name $iterm] on [$net getName]"
    }
    if {$best eq "" || ($within ne "" && $best_distance > $within * $::dbu)} {
        return ""
    }
    dict set ::spares sg13g2_antennanp [lsearch -all -inline -not -exact $free $best]
    edit_pin [$best findITerm A] $net
    lappend ::diode_rows [list [$best getName] [$net getName] [pin_name $iterm] [microns $best_distance] $why]
    dict lappend ::protected "[$net getName] [pin_name $iterm]" [$best getName]
    return $best
}
proc is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# The inputs that the patch joined are served first, so that a spare gate takes its own group's diodes.
# An input that was on the net before takes a diode only within protect_reach, because a longer branch
# would load the net for a risk that the check after routing settles anyway.
set protect_reach 50.0
set joined_pins [dict create]
foreach item $joined {
    lassign $item iterm net
    dict set joined_pins [pin_name $iterm] 1
}
set candidates {}
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[spare_tie $net] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend inputs $iterm
        }
    }
    set span [pin_span $net]
    foreach iterm $inputs {
        set joined_here [dict exists $joined_pins [pin_name $iterm]]
        if {[llength $inputs] > $protect_loads && !$joined_here} {
            continue
        }
        lappend candidates [list [expr {$joined_here ? 0 : 1}] $name $net $iterm $span [llength $inputs]]
    }
}
set span_rows {}
set protected [dict create]
foreach item [lsort -integer -index 0 $candidates] {
    lassign $item order name net iterm span inputs
    if {$span <= $protect_span} {
        set protection "none needed"
    } elseif {$order == 0} {
        set protection "diode [[protect $iterm $net [format "span %.1f um" $span]] getName]"
    } elseif {[set diode [protect $iterm $net [format "span %.1f um" $span] $protect_reach]] ne ""} {
        set protection "diode [$diode getName]"
    } else {
        set protection "no free diode within $protect_reach um, left to the check after routing"
    }
    lappend span_rows [list $name [pin_name $iterm] [expr {$order == 0 ? "joined" : "on the net"}] \
        [format %.1f $span] $inputs $protection]
}
set handle [open $reports/metal_eco_spans.txt w]
puts $handle [format "%-28s %-34s %-10s %9s %6s  %s" net input pin "span um" inputs protection]
foreach row $span_rows {
    puts $handle [format "%-28s %-34s %-10s %9s %6s  %s" {*}$row]
}
close $handle
note "inputs on touched nets: [llength $span_rows] judged, [llength $diode_rows] protected by a diode (span over\
    $protect_span um)"
foreach row $span_rows {
    note [format "  %-28s %-34s %-10s %9s um %4s inputs  %s" {*}$row]
}

# spares used
# spares_used.txt lists the spare instances alone, one a line, and spare_map.txt gives each gate's spare.
set list_file [open $reports/spares_used.txt w]
set table_file [open $reports/spare_map.txt w]
puts $table_file [format "%-24s %-24s %-10s %12s %9s %9s  %s" gate spare kind "distance um" "x um" "y um" region]
foreach row $mapped {
    lassign $row name inst kind distance x y
    set region [odb::dbStringProperty_find $inst spare_region]
    set region [expr {$region eq "NULL" ? "" : [$region getValue]}]
    puts $list_file [$inst getName]
    puts $table_file [format "%-24s %-24s %-10s %12s %9s %9s  %s" $name [$inst getName] $kind $distance $x $y $region]
}
foreach row $diode_rows {
    lassign $row diode net pin distance why
    set inst [$block findInst $diode]
    lassign [centre [$inst getBBox]] x y
    set region [odb::dbStringProperty_find $inst spare_region]
    set region [expr {$region eq "NULL" ? "" : [$region getValue]}]
    puts $list_file $diode
    puts $table_file [format "%-24s %-24s %-10s %12s %9s %9s  %s" "diode at $pin" $diode antennanp $distance \
        [microns $x] [microns $y] $region]
}
close $list_file
close $table_file
note "gates mapped to spares: [llength $mapped], nets touched: [dict size $touched], new nets: [dict size $new_nets]"

# scan links and reach
set handle [open $reports/scan_links.txt w]
puts $handle [format "%-16s %-24s %-40s %-40s %9s  %s" gate spare "previous flop" "next flop" "added um" "clock leaves (new, previous, next)"]
foreach row $scan_rows {
    lassign $row name spare previous next added leaf previous_leaf next_leaf
    puts $handle [format "%-16s %-24s %-40s %-40s %9s  %s" $name $spare $previous $next $added "$leaf $previous_leaf $next_leaf"]
}
close $handle
set handle [open $reports/spare_reach.txt w]
puts $handle "complete groups after the fix: [llength $complete_groups] of [dict size $group_boxes]"
set worst [list 0 ""]
foreach point $logic_points {
    lassign $point name x y
    set distance [lindex [nearest_group $x $y {}] 1]
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name]
    }
}
puts $handle "worst logic cell by group outline: [lindex $worst 1] at [microns [lindex $worst 0]] um (limit $reach_limit um)"
foreach line $reach_notes {
    puts $handle $line
}
close $handle
note "spare reach after the fix: [llength $complete_groups] complete groups, worst [lindex $worst 1] at\
    [microns [lindex $worst 0]] um from a group outline"
if {[llength [$block getInsts]] != $instance_count} {
    error "the patch changed the number of instances"
}

# clear margin
# An edge of the die that holds no signal pin needs no wire near it, and the abstract blocks every layer
# up to the block's furthest shape. Release 1.2's furthest wire on revision A's east edge stood
# clear_margin inside the die, and the later ECO stage's load rounds routed two nets into that margin, so
# the abstract grew. Routing blockages hold the margin on each such edge while this stage routes, the nets
# that reach into it are routed again with the touched ones, and the blockages are removed before the
# database is written.
set clear_margin 9.4
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pin_edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= $die_x0} { dict set pin_edges west 1 }
        if {[$box yMin] <= $die_y0} { dict set pin_edges south 1 }
        if {[$box xMax] >= $die_x1} { dict set pin_edges east 1 }
        if {[$box yMax] >= $die_y1} { dict set pin_edges north 1 }
    }
}
set margin [expr {round($clear_margin * $dbu)}]
set bands [dict create west [list $die_x0 $die_y0 [expr {$die_x0 + $margin}] $die_y1] \
    south [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $margin}]] \
    east [list [expr {$die_x1 - $margin}] $die_y0 $die_x1 $die_y1] \
    north [list $die_x0 [expr {$die_y1 - $margin}] $die_x1 $die_y1]]
set clear_bands {}
dict for {edge band} $bands {
    if {![dict exists $pin_edges $edge]} {
        lappend clear_bands $edge $band
    }
}
set blockages {}
foreach {edge band} $clear_bands {
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$band]
    }
}
proc in_bands {box} {
    foreach {edge band} $::clear_bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
# A net reaches into a band when a point of its DEF wiring lies within half a micron of it, which takes
# in the wire's half width and a via's enclosure.
proc nets_in_bands {wiring} {
    set reach [expr {round(0.5 * $::dbu)}]
    set found {}
    dict for {name statements} $wiring {
        set hit 0
        foreach statement $statements {
            set x ""
            set y ""
            foreach {- point_x point_y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $statement] {
                if {$point_x ne "*"} { set x $point_x }
                if {$point_y ne "*"} { set y $point_y }
                foreach {edge band} $::clear_bands {
                    lassign $band x0 y0 x1 y1
                    if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
                        set hit 1
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend found $name
        }
    }
    return $found
}
set cleared {}
if {[llength $clear_bands]} {
    foreach name [nets_in_bands $nets_before] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend cleared $net
        }
    }
    note "clear margin: $clear_margin um on the edges without signal pins ([dict keys $clear_bands]),\
        [llength $cleared] nets reach into it: [lmap net $cleared {$net getName}]"
}

# route the touched nets again
set route_start [clock seconds]
dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net $cleared {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] $net
}
global_route -end_incremental
set drc_report $reports/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# wires of a disturbed net
# The detailed router rips up neighbours of the new wires and can leave one of them over the antenna
# limit. Such a net takes its start wires back, which the next detailed route checks against the new
# ones.
proc restore_wire {net statements} {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement $statements {
        set words [regexp -all -inline {\S+} $statement]
        $encoder newPath [$::tech findLayer [lindex $words 0]] ROUTED
        set x ""
        set y ""
        set index 1
        while {$index < [llength $words]} {
            set word [lindex $words $index]
            if {$word eq "("} {
                lassign [lrange $words [expr {$index + 1}] [expr {$index + 2}]] point_x point_y
                if {$point_x ne "*"} {
                    set x $point_x
                }
                if {$point_y ne "*"} {
                    set y $point_y
                }
                $encoder addPoint $x $y
                set index [expr {[lsearch -start $index $words ")"] + 1}]
            } elseif {$word eq "RECT"} {
                $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
                incr index 7
            } elseif {[set via [$::tech findVia $word]] ne "NULL"} {
                $encoder addTechVia $via
                incr index
            } elseif {[set via [$::block findVia $word]] ne "NULL"} {
                $encoder addVia $via
                incr index
            } else {
                error "wire of [$net getName]: cannot read '$word' in '$statement'"
            }
        }
    }
    $encoder end
}

# antennas
# A new or changed net still over the limit gets a spare diode at each pin that breaks the rule, and is
# routed once more from a new global route, its pin connected again so that the global router takes it
# up. A disturbed neighbour takes its start wires back. What remains is reported.
# check_antennas has returned no count for a net whose report marks a pin, so the report's marks are
# counted as well.
proc antenna_ratios {file} {
    set handle [open $file]
    set ratios {}
    set net ""
    set pin ""
    set layer ""
    set pending ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            dict set ratios $net {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
        } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.e+]+)} $line -> kind value]} {
            set pending $value
        } elseif {[regexp {^\s+Required ratio:\s+([-0-9.e+]+) \(([^)]+)\)(.*)$} $line -> required kind rest]} {
            if {$pending eq "" || $net eq ""} {
                error "$file: required ratio without a ratio: '$line'"
            }
            if {$required > 0} {
                dict lappend ratios $net [list $pin $layer $kind $pending $required [string match *VIOLATED* $rest]]
            }
            set pending ""
        } elseif {[string trim $line] ne "" && ![regexp {^\s*\[INFO} $line]} {
            error "$file: line not read: '$line'"
        }
    }
    close $handle
    return $ratios
}
proc marked {ratios} {
    set count 0
    dict for {net items} $ratios {
        foreach item $items {
            incr count [lindex $item 5]
        }
    }
    return $count
}

set antenna_report $reports/metal_eco_antennas.txt
set antenna_violations [check_antennas -report_file $antenna_report]
set first_ratios [antenna_ratios $antenna_report]
set antenna_violations [expr {max($antenna_violations, [marked $first_ratios])}]
# After the first route a disturbed neighbour takes its start wires back. A net still over the limit after
# a later route takes a diode like a rerouted one, since the new wires left its start route no room.
set antenna_round 0
while {$antenna_violations && $antenna_round < 3} {
    incr antenna_round
    set why "over the limit after route $antenna_round"
    set handle [open $antenna_report]
    set lines [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
    close $handle
    set rerouted_nets {}
    set restored_nets {}
    foreach {line name} $lines {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {$antenna_round == 1 && ![dict exists $touched $name] && [dict exists $nets_before $name]} {
            lappend restored_nets $net
        } else {
            lappend rerouted_nets $net
        }
    }
    if {![llength $rerouted_nets] && ![llength $restored_nets]} {
        error "$antenna_violations antenna violations, but no net read from $antenna_report"
    }
    note "antenna violations after route $antenna_round: $antenna_violations, on [lmap net [concat $rerouted_nets $restored_nets] {$net getName}]"
    foreach net $restored_nets {
        restore_wire $net [dict get $nets_before [$net getName]]
    }
    global_route -start_incremental
    set round_touched [dict keys $touched]
    foreach net $rerouted_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                edit_pin $iterm $net
                break
            }
        }
        set pins {}
        foreach item [dict get $first_ratios [$net getName]] {
            lassign $item pin layer kind ratio required violated
            if {$violated && $pin ni $pins} {
                lappend pins $pin
            }
        }
        foreach pin $pins {
            set slash [string last / $pin]
            set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
            set diode [protect $iterm $net $why]
            note "  [$net getName]: diode [$diode getName] at $pin, $why"
            dict set touched [$net getName] $net
        }
    }

    # The nets rerouted here and the tie nets that gave up a diode lose their wires, or a tie net's old
    # branch would still reach a diode that now sits on a signal net.
    set destroyed {}
    dict for {name net} $touched {
        if {$name ni $round_touched || $net in $rerouted_nets} {
            if {[set wire [$net getWire]] ne "NULL"} {
                odb::dbWire_destroy $wire
                lappend destroyed $name
            }
        }
    }
    note "  wires destroyed for route [expr {$antenna_round + 1}]: [llength $destroyed]"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_violations [check_antennas -report_file $antenna_report]
    set first_ratios [antenna_ratios $antenna_report]
    set antenna_violations [expr {max($antenna_violations, [marked $first_ratios])}]
    set handle [open $reports/spares_used.txt a]
    set table_handle [open $reports/spare_map.txt a]
    foreach row $diode_rows {
        lassign $row diode - pin distance reason
        if {$reason ne $why} {
            continue
        }
        set inst [$block findInst $diode]
        lassign [centre [$inst getBBox]] x y
        set region [odb::dbStringProperty_find $inst spare_region]
        puts $handle $diode
        puts $table_handle [format "%-24s %-24s %-10s %12s %9s %9s  %s" "diode at $pin" $diode antennanp $distance \
            [microns $x] [microns $y] [expr {$region eq "NULL" ? "" : [$region getValue]}]]
    }
    close $handle
    close $table_handle
}
incr route_seconds [expr {[clock seconds] - $route_start}]

set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
note "routing: $route_seconds s, router DRC markers $markers, antenna violations $antenna_violations"
if {[llength [$block getInsts]] != $instance_count} {
    error "routing changed the number of instances"
}

# The blockages go before the database is written, and no wire may be left in the margin.
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $fix_dir/6_final.odb
write_def $fix_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $fix_dir/6_final.v

# wires before and after
# A net is rerouted when its statements differ, and a via statement counts for the layers of its via.
set via_layers [dict create]
proc statement_layers {statement} {
    set words [split $statement]
    set layers [list [lindex $words 0]]
    set last [lindex $words end]
    if {$last ne ")" && [regexp {^[A-Za-z]} $last]} {
        if {![dict exists $::via_layers $last]} {
            set via [$::tech findVia $last]
            if {$via eq "NULL"} {
                set via [$::block findVia $last]
            }
            set names {}
            if {$via ne "NULL"} {
                foreach box [$via getBoxes] {
                    lappend names [[$box getTechLayer] getName]
                }
            }
            dict set ::via_layers $last $names
        }
        lappend layers {*}[dict get $::via_layers $last]
    }
    return [lsort -unique $layers]
}
lassign [def_wires $fix_dir/6_final.def] nets_after special_after
set beyond [llength [nets_in_bands $nets_after]]
note "nets with wires in the clear margin after routing: $beyond"
set rerouted {}
set layers_changed [dict create]
dict for {name after} $nets_after {
    set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    if {$before eq $after} {
        continue
    }
    lappend rerouted $name
    set count [dict create]
    foreach statement $before {
        dict incr count $statement
    }
    foreach statement $after {
        dict incr count $statement -1
    }
    dict for {statement difference} $count {
        if {$difference != 0} {
            foreach layer [statement_layers $statement] {
                dict incr layers_changed $layer
            }
        }
    }
}
set others {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend others $name
    }
}
note "nets rerouted: [llength $rerouted] of [dict size $nets_after], [llength $others] of them not touched by the patch"
if {[llength $others]} {
    set shown [lrange $others 0 19]
    if {[llength $others] > 20} {
        lappend shown "and [expr {[llength $others] - 20}] more"
    }
    note "  not touched: [join $shown]"
}
note "layers whose shapes changed: [expr {[dict size $layers_changed] ? [lsort [dict keys $layers_changed]] : "none"}]"
note "power grid: [expr {$special_before eq $special_after ? "unchanged" : "changed"}]"

# antenna ratios of the routed nets
# Each rerouted net's worst ratio against its limit, with its routed length from the DEF statements.
proc statement_length {statement} {
    set length 0
    set last ""
    foreach {- x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $statement] {
        if {$last ne ""} {
            lassign $last last_x last_y
            set x [expr {$x eq "*" ? $last_x : $x}]
            set y [expr {$y eq "*" ? $last_y : $y}]
            incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last [list $x $y]
    }
    return $length
}
set ratio_rows {}
set ratio_log [open $reports/metal_eco_ratios_full.txt w]
set worst_margin 0.0
set ratio_marks 0
set unchecked {}
foreach name $rerouted {
    set length 0
    foreach statement [dict get $nets_after $name] {
        incr length [statement_length $statement]
    }
    set net_report $reports/metal_eco_net_antenna.txt
    file delete $net_report
    if {[catch {check_antennas -net $name -verbose -report_file $net_report} message] || ![file exists $net_report]} {
        lappend unchecked $name
        lappend ratio_rows [format "%-28s %9.1f  not checked: %s" $name [expr {$length / double($dbu)}] $message]
        continue
    }
    set handle [open $net_report]
    puts -nonewline $ratio_log [read $handle]
    close $handle
    set ratios [antenna_ratios $net_report]
    incr ratio_marks [marked $ratios]
    set worst ""
    if {[dict exists $ratios $name]} {
        foreach item [dict get $ratios $name] {
            lassign $item pin layer kind ratio required violated
            if {$worst eq "" || $ratio / $required > [lindex $worst 0]} {
                set worst [list [expr {$ratio / $required}] $pin $layer $kind $ratio $required]
            }
        }
    }
    if {$worst eq ""} {
        lappend ratio_rows [format "%-28s %9.1f  no gate on the net" $name [expr {$length / double($dbu)}]]
        continue
    }
    lassign $worst margin pin layer kind ratio required
    set worst_margin [expr {max($worst_margin, $margin)}]
    set diode ""
    foreach row $diode_rows {
        if {[lindex $row 1] eq $name} {
            lappend diode [lindex $row 0]
        }
    }
    lappend ratio_rows [format "%-28s %9.1f  %-34s %-7s %-16s %9.2f %9.2f %6.1f%%  %s" $name [expr {$length / double($dbu)}] \
        $pin $layer $kind $ratio $required [expr {100.0 * $margin}] [expr {$diode eq "" ? "" : "diode $diode"}]]
}
close $ratio_log
file delete $reports/metal_eco_net_antenna.txt
set handle [open $reports/metal_eco_ratios.txt w]
puts $handle [format "%-28s %9s  %-34s %-7s %-16s %9s %9s %7s" net "length um" "worst pin" layer rule ratio limit "of limit"]
foreach row $ratio_rows {
    puts $handle $row
}
close $handle
note "antenna ratios of the [llength $rerouted] rerouted nets: worst [format %.1f [expr {100.0 * $worst_margin}]]% of its\
    limit, [expr {$ratio_marks}] pins over (reports/metal_eco_ratios.txt)"
foreach row $ratio_rows {
    note "  $row"
}
if {$ratio_marks > $antenna_violations} {
    set antenna_violations $ratio_marks
}
note "antenna violations left: $antenna_violations"

# parasitics
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $fix_dir/parasitics/6_final
note "stage: [expr {[clock seconds] - $stage_start}] s"
close $report

# The make target reads this after the GDS and views are written, and fails unless all three are zero.
set handle [open $reports/metal_eco_status.txt w]
puts $handle "router markers $markers"
puts $handle "antenna violations $antenna_violations"
puts $handle "nets not checked [llength $unchecked]"
puts $handle "wires beyond the base extent $beyond"
close $handle
if {[llength $unchecked]} {
    error "antenna ratios of [llength $unchecked] rerouted nets could not be read: [lrange $unchecked 0 9]"
}
