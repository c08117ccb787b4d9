source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# libraries, repaired design and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
# Extraction runs in a session of its own. In this one it would leave the router's patches as
# non-orthogonal wires, which stop the detailed router (DRT-1010).
file mkdir $flow_dir/parasitics
set extraction $flow_dir/parasitics/5_repair.tcl
set handle [open $extraction w]
puts $handle "source \$::env(FLOW_SETTINGS)"
puts $handle "define_corners $::env(CORNERS)"
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        puts $handle "read_liberty -corner $corner $lib"
    }
}
puts $handle "read_db $flow_dir/5_repair.odb"
puts $handle "source $::env(PROJECT_ROOT)/flow/rc.tcl"
puts $handle "source $::env(PROJECT_ROOT)/flow/extract.tcl"
puts $handle "extract_corners $flow_dir/parasitics/5_repair"
close $handle
exec openroad -threads $::env(NUM_CORES) -no_init -exit $extraction >@ stdout 2>@ stderr

read_db $flow_dir/5_repair.odb
source $::env(PROJECT_ROOT)/flow/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/parasitics/5_repair/$corner.spef
}

set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Slew and load are held 10% inside the limits that sign-off applies at the slow corner (300 fF and
# 2.51 ns on most pins), because the nets routed again below are not extracted until the final stage.
set_max_capacitance 0.27 [current_design]
set_max_transition 2.25 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/5_eco.txt w]
proc note {text} {
    puts $::report $text
    puts $text
}
proc summary {title} {
    note $title
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        note [format "  %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    note [string trim [sta::redirect_string_end]]
}
summary "repaired, extracted"

# cells as they stand, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(PROJECT_ROOT)/flow/rewired.tcl
source $::env(PROJECT_ROOT)/flow/fill.tcl
set connections [pin_nets]
remove_plain_fillers
global_route -start_incremental

# clear margin on the edges without signal pins, held while this stage routes
source $::env(PROJECT_ROOT)/flow/clear_margin.tcl
set cleared [clear_margin_block $flow_dir/5_eco_margin.def]
note "clear margin: $clear_margin um on the edges without signal pins ([dict keys $clear_margin_edges]),\
    [llength $cleared] nets reach into it: [lmap net $cleared {$net getName}]"

# clock fan-out
# The tree builder leaves a root with more than the kit's fan-out of 8 on a small tree. Its loads are
# split by position under new buffers of the root's own cell, so every sink gains the same stage.
set fanout_limit 8
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    # only trunk nets, whose loads are all buffers, since a split leaf would skew its registers
    set trunk 1
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
            set trunk 0
        }
    }
    if {!$trunk} {
        continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    set keyed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach item [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $item 1]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
        set name "[$net getName]_split$group"
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    }
    note "clock net [$net getName]: [llength $loads] loads split under $groups buffers of $cell"
}

# slow clock pins
# The tree builder can hang a register on a trunk net hundreds of microns from its buffers, which breaks
# the clock slew limit (150 ps at the typical corner) at its pin. Every register whose clock pin reads
# over that at the slow corner gets a buffer of its own next to it.
set clock_slew_limit 0.15
set slow_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
    }
    lassign [$inst getLocation] x y
    set name "clock_pin_buffer_$slow_pins"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    note [format "clock pin %s: slew %.3f ns at slow, buffered" [get_full_name $pin] $slew]
    incr slow_pins
}

# slew and load
# Each driver of a net over its slew or capacitance limit takes the next stronger cell of its kind.
# repair_design is not used here. It counts antenna diodes as fan-out, and the buffers that it adds
# are sized on the wire load model (EST-0027), since only the extracted nets carry parasitics.
source $::env(PROJECT_ROOT)/flow/load_rounds.tcl

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $violations "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        note "driver $name ($master) has no stronger cell"
        continue
    }
    replace_cell $cell $stronger
    note "driver $name: $master to $stronger"
}

# last setup and hold misses, by sizing and hold buffers only
# The clock pins buffered above are clocked later, which takes hold from the paths into them. The hold
# cells added here are timed on estimated wires until they are routed, and in route-18 such a path
# repaired to 0.050 ns read 0.024 ns once routed and extracted. Hold is therefore repaired to the flow's
# margin of 0.05 ns and 0.03 ns more, so that 0.05 ns holds at sign-off.
set eco_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.03}]
# setup to the 125 MHz target of 0.20 ns and a little more
repair_timing -setup -setup_margin 0.22 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose
summary "after the edits, extracted where unchanged"

# only new and changed cells move
set changed {}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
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
note "cells added or changed: [llength $changed]"

# Every net on a new, changed or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired [rewired_nets $connections]
dict for {name net} $rewired {
    dict set touched $name $net
}
foreach net $cleared {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
note "nets routed again: [dict size $touched], [dict size $rewired] of them with pins connected otherwise"

# fill and detailed route
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
place_plain_fillers
global_connect
check_placement -verbose
set route_options [list -output_drc $reports/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

antenna_rounds $reports/5_eco_drc.rpt $reports/5_eco_antennas.txt

# loads and slews on the nets routed again, against sign-off's limits, which are Liberty's, and hold on the
# extracted wires
set_max_capacitance 10 [current_design]
set_max_transition 100 [current_design]
load_rounds $flow_dir 5_eco $reports/5_eco_drc.rpt $reports/5_eco_antennas.txt $::env(HOLD_SLACK_MARGIN)
summary "routed, extracted"

set left [clear_margin_release $flow_dir/5_eco_margin.def]
note "nets with wires in the clear margin after routing: [llength $left] $left"
close $report
if {[llength $left]} {
    error "[llength $left] nets keep wires in the clear margin: $left"
}

write_db $flow_dir/5_eco.odb
