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

proc join_pin {where iterm net} {
    if {[$iterm isOutputSignal] && [set driver [driver_of $net]] ne ""} {
        error "$where: net [$net getName] is already driven by $driver"
    }
    edit_pin $iterm $net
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
# through gates other than registers, the scan bypass of the reset synchronizer included. A fix flop
# on a leaf near it resets with its neighbours and needs no long net back to the synchronizer.
proc reset_leaves {source} {
    set start [$::block findNet [plain $source]]
    if {$start eq "NULL"} {
        error "no net $source for @reset"
    }
    set queue [list [list $start 0]]
    set seen [dict create [$start getName] 1]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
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
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue [list $next [expr {$depth + 1}]]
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

proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set box ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
            }
        }
        if {$box eq ""} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        }
        lassign [centre $box] driver_x driver_y
        set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# each statement in file order
set die [$block getDieArea]
set mapped {}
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
                set net [$block findNet [plain $net_name]]
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    dict set reached [[$iterm getInst] getName] [$iterm getInst]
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

            # nearest free spare of the kind
            set best ""
            if {[dict exists $spares sg13g2_$kind]} {
                foreach inst [dict get $spares sg13g2_$kind] {
                    lassign [centre [$inst getBBox]] x y
                    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
                    if {$best eq "" || $distance < $best_distance ||
                        ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
                        set best $inst
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} {
                error "$where: no free spare of kind $kind for $name"
            }
            dict set spares sg13g2_$kind [lsearch -all -inline -not -exact [dict get $spares sg13g2_$kind] $best]
            dict set gates $name $best
            lassign [centre [$best getBBox]] x y
            lappend mapped [list $name $best $kind [microns $best_distance] [microns $x] [microns $y]]

            dict for {pin net_name} $assigned {
                set iterm [$best findITerm $pin]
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
                } elseif {[string index $net_name 0] eq "@"} {
                    error "$where: unknown net $net_name"
                } else {
                    set net [find_net $where $net_name]
                }
                join_pin $where $iterm $net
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

# pins and nets that the patch leaves open
dict for {iterm where} $freed {
    if {[$iterm getNet] eq "NULL"} {
        error "$where: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unassigned"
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
close $list_file
close $table_file
note "gates mapped to spares: [llength $mapped], nets touched: [dict size $touched], new nets: [dict size $new_nets]"
if {[llength [$block getInsts]] != $instance_count} {
    error "the patch changed the number of instances"
}

# jumpers
# The flow's antenna rounds insert diodes, which a metal-only change cannot take. A long new net gets
# jumpers to a higher layer on its global route instead. The global router inserts jumpers only where no
# net has detailed wires (GRT-0121 otherwise), so every wire is detached for that step and attached again.
# A jumper that lands on another net changes only its guides, since that net keeps its wires.
proc jumper_repair {} {
    set held {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend held $net $wire
        }
    }
    repair_antennas -jumper_only
    foreach {net wire} $held {
        odb::dbWire_attach $wire $net
    }
    if {[llength [$::block getInsts]] != $::instance_count} {
        error "antenna repair added instances"
    }
}

# route the touched nets again
set route_start [clock seconds]
dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
jumper_repair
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
# A new or changed net still over the limit is routed once more from a new global route with jumpers,
# its pin connected again so that the global router takes it up. A disturbed neighbour takes its start
# wires back. What remains is reported.
set antenna_report $reports/metal_eco_antennas.txt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations} {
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
        if {![dict exists $touched $name] && [dict exists $nets_before $name]} {
            lappend restored_nets $net
        } else {
            lappend rerouted_nets $net
        }
    }
    if {![llength $rerouted_nets] && ![llength $restored_nets]} {
        error "$antenna_violations antenna violations, but no net read from $antenna_report"
    }
    note "antenna violations after the first route: $antenna_violations, on [lmap net [concat $rerouted_nets $restored_nets] {$net getName}]"
    foreach net $restored_nets {
        restore_wire $net [dict get $nets_before [$net getName]]
    }
    global_route -start_incremental
    foreach net $rerouted_nets {
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                edit_pin $iterm $net
                break
            }
        }
    }
    global_route -end_incremental
    if {[llength $rerouted_nets]} {
        jumper_repair
    }
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_violations [check_antennas -report_file $antenna_report]
}
incr route_seconds [expr {[clock seconds] - $route_start}]

set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
note "routing: $route_seconds s, router DRC markers $markers, antenna violations $antenna_violations"
if {[llength [$block getInsts]] != $instance_count} {
    error "routing changed the number of instances"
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

# parasitics
source $::env(PROJECT_ROOT)/flow/rc.tcl
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $fix_dir/parasitics/6_final
note "stage: [expr {[clock seconds] - $stage_start}] s"
close $report
