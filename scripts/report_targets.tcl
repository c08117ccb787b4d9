set root [file normalize [file dirname [info script]]/..]
set flow_dir $root/build/flow
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set floorplan [expr {[info exists ::env(TARGETS_FLOORPLAN_DB)] ? $::env(TARGETS_FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set floorplan_report $flow_dir/reports/2_floorplan.txt

# the newest database past the clock tree, unless one is named
if {[info exists ::env(TARGETS_DB)] && $::env(TARGETS_DB) ne ""} {
    set database $::env(TARGETS_DB)
} else {
    set database ""
    foreach candidate [list $flow_dir/6_final.odb $flow_dir/5_repair.odb $flow_dir/5_route.odb $flow_dir/4_cts.odb] {
        if {[file exists $candidate] && ($database eq "" || [file mtime $candidate] > [file mtime $database])} {
            set database $candidate
        }
    }
}

# Revision B's database has its result pins on the east edge already, and its result registers stay
# where revision A put them, on their frozen clock leaves.
set revision [expr {[info exists ::env(TARGETS_REVISION)] ? $::env(TARGETS_REVISION) : "a"}]
if {$revision ni {a b}} {
    error "TARGETS_REVISION '$revision', a or b"
}

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}
proc finish {} {
    puts "report_targets: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $database $floorplan $floorplan_report $settings] {
    if {$file eq "" || ![file readable $file]} {
        result 0 input "'$file' is missing"
    }
}
if {$failures} {
    finish
}
puts "report_targets: [file normalize $database]"

# libraries, database and constraints on the built tree
source $settings
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
if {[catch {read_db $database} message]} {
    result 0 input "$database unreadable: $message"
    finish
}
set ::clock_tree_built 1
source $root/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
suppress_message STA 1010
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# utilization
# Cells and macros over the core, as the floorplan sizes it. Fill and decap cells are not counted.
proc areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {double([$core dx]) * [$core dy]}] [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

lassign [areas $block] cells macros core_area core_box
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
lassign [areas [[$floorplan_db getChip] getBlock]] floorplan_cells floorplan_macros floorplan_core_area floorplan_core_box
odb::dbDatabase_destroy $floorplan_db
set floorplan_utilization [expr {100.0 * ($floorplan_cells + $floorplan_macros) / $floorplan_core_area}]

set handle [open $floorplan_report]
set reported ""
regexp -line {^utilization\s+([0-9.]+)} [read $handle] -> reported
close $handle

# The plan's 56% holds at the floorplan and sets the core. Repair and the tree add cells afterwards,
# but the core must stay as it was sized.
result [expr {$reported ne "" && abs($floorplan_utilization - $reported) < 0.01 && abs($floorplan_utilization - 56.0) <= 2.0 &&
              $core_box eq $floorplan_core_box}] utilization \
    [format "%.2f%%, against %.2f%% at the floorplan (report '%s', planned 56 +- 2); cells %.0f um2, %+.1f%% since the floorplan; core %s" \
        $utilization $floorplan_utilization $reported [expr {$cells / $dbu / $dbu}] \
        [expr {100.0 * ($cells / $floorplan_cells - 1.0)}] [expr {$core_box eq $floorplan_core_box ? "as at the floorplan" : "changed"}]]

# clock latency and skew at each corner
# Derates are taken off, so early and late arrivals agree within a corner. The earliest arrival over
# the corners is then the fast corner's and the latest the slow corner's, which report_clock_latency
# confirms for each corner.
foreach direction {-early -late} {
    set_timing_derate $direction 1.0 -cell_delay
    set_timing_derate $direction 1.0 -net_delay
}

set skew_share_limit 0.10
array set sram_lead {slow {0.75 1.25} fast {0.2 0.7}}

proc latency_range {clock scene} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $scene -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high]} {
        return {}
    }
    return [list $low $high]
}

foreach clock {clk fe_clk} {
    set period [get_property [get_clocks $clock] period]
    set register_latency(slow) {}
    set register_latency(fast) {}
    set sram_latency(slow) {}
    set sram_latency(fast) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "sram_latency" : "register_latency"}]
        lappend ${kind}(slow) [get_property $pin arrival_max_rise]
        lappend ${kind}(fast) [get_property $pin arrival_min_rise]
    }
    foreach corner {slow fast} {
        set values $register_latency($corner)
        if {![llength $values]} {
            result 0 clock_${clock}_$corner "no register clock pin"
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        set all [concat $values $sram_latency($corner)]
        set reported [latency_range $clock $corner]
        set agrees [expr {[llength $reported] == 2 &&
                          abs([lindex $reported 0] - [tcl::mathfunc::min {*}$all]) < 0.002 &&
                          abs([lindex $reported 1] - [tcl::mathfunc::max {*}$all]) < 0.002}]
        set detail [format "%d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, at most %.3f" \
            [llength $values] $low $high $mean $skew [expr {$skew_share_limit * $period}]]
        # The SRAMs are clocked ahead of the registers' mean by a planned lead, 1.0 ns at the slow corner,
        # which scales with the tree to about 0.45 ns at the fast one.
        set balanced 1
        if {[llength $sram_latency($corner)]} {
            lassign $sram_lead($corner) lead_low lead_high
            set sram_low [tcl::mathfunc::min {*}$sram_latency($corner)]
            set sram_high [tcl::mathfunc::max {*}$sram_latency($corner)]
            set balanced [expr {$mean - $sram_high >= $lead_low && $mean - $sram_low <= $lead_high}]
            append detail [format "; %d SRAM clock pins %.3f to %.3f ns, a lead of %.3f to %.3f ns, %s %.2f to %.2f" \
                [llength $sram_latency($corner)] $sram_low $sram_high [expr {$mean - $sram_high}] [expr {$mean - $sram_low}] \
                [expr {$balanced ? "within" : "outside"}] $lead_low $lead_high]
        }
        if {!$agrees} {
            append detail "; report_clock_latency gives '$reported'"
        }
        result [expr {$agrees && $low > 0 && $skew <= $skew_share_limit * $period && $balanced}] \
            clock_${clock}_$corner $detail
    }
}

# port registers
# The first register behind each input and the register that drives each output, by the timing
# paths from and to the port.
proc port_registers {port} {
    set registers {}
    if {[get_property $port direction] eq "input"} {
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend registers [get_cells -of_objects [$end pin]]
        }
    } else {
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
                         -unique_paths_to_endpoint] {
            lappend registers [get_cells -of_objects [[[$end path] start_path] pin]]
        }
    }
    return [lsort -unique $registers]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_distance_limit 150.0
set worst_distance 0.0
set worst_port ""
set far {}
set unregistered {}
set ports [get_ports {cmd_data[*] cmd_valid cmd_ready res_data[*] res_valid res_ready smp_valid smp_i[*] smp_q[*]}]
set kept {}
if {$revision eq "b"} {
    set kept [get_ports {res_data[*] res_valid res_ready}]
    set ports [get_ports {cmd_data[*] cmd_valid cmd_ready smp_valid smp_i[*] smp_q[*]}]
}
foreach port $ports {
    set name [get_full_name $port]
    lassign [centre [[$block findBTerm $name] getBBox]] pin_x pin_y
    set registers [port_registers $port]
    if {![llength $registers]} {
        lappend unregistered $name
        continue
    }
    set port_worst 0.0
    foreach cell $registers {
        set inst [sta::sta_to_db_inst $cell]
        lassign [centre [$inst getBBox]] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set port_worst [expr {max($port_worst, $distance)}]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_port "$name to [$inst getName]"
        }
    }
    if {$port_worst > $port_distance_limit} {
        lappend far [list $name $port_worst]
    }
}
set farthest {}
foreach item [lrange [lsort -real -decreasing -index 1 $far] 0 7] {
    lappend farthest [format "%s %.0f um" {*}$item]
}
result [expr {[llength $ports] > 0 && ![llength $far] && ![llength $unregistered]}] port_registers \
    [format "%d ports, worst %.1f um (%s), at most %.0f um; %d ports beyond%s%s" [llength $ports] $worst_distance \
        $worst_port $port_distance_limit [llength $far] [expr {[llength $far] ? ": [join $farthest {, }]" : ""}] \
        [expr {[llength $unregistered] ? "; no register found for [join $unregistered {, }]" : ""}]]
if {[llength $kept]} {
    puts "NOTE  port_registers  the [llength $kept] result ports' registers keep revision A's places and clock leaves"
}

# revision B
# The result stream moves to the east edge, in slice 2's channel, and both streams get half the period. The
# pins are moved in this session's copy of the database, which is never written.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach inst [$block getInsts] {
    if {[regexp {g_slice\\?\[2\\?\]\.u_slice\.u_(coh|nc)_ram} [$inst getName] -> kind]} {
        set slice2($kind) [$inst getBBox]
    }
}
set sample_pin [lindex [[$block findBTerm smp_valid] getBPins] 0]
set sample_box [lindex [$sample_pin getBoxes] 0]
set layer [$sample_box getTechLayer]
set pin_size [list [microns [$sample_box getDX]] [microns [$sample_box getDY]]]
if {[array size slice2] != 2} {
    result 0 revision_b "slice 2's SRAMs not found"
    finish
}

set channel_y0 [expr {min([$slice2(coh) yMax], [$slice2(nc) yMax]) + round($halo * $dbu)}]
set channel_y1 [expr {max([$slice2(coh) yMin], [$slice2(nc) yMin]) - round($halo * $dbu)}]
set tracks [[$block findTrackGrid $layer] getGridY]
set result_ports {}
foreach pattern {res_data[*] res_valid res_ready} {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        lappend result_ports $name
    }
}
set count [llength $result_ports]
set die [$block getDieArea]
set index 0
foreach name [expr {$revision eq "a" ? $result_ports : {}}] {
    set y [expr {$channel_y0 + ($channel_y1 - $channel_y0) * ($index + 0.5) / $count}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $y) < abs($nearest - $y)} {
            set nearest $track
        }
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list [microns [$die xMax]] [microns $nearest]] \
        -pin_size $pin_size -force_to_die_boundary
    incr index
}
set moved 0
foreach name $result_ports {
    lassign [centre [[$block findBTerm $name] getBBox]] x y
    if {$x >= [$die xMax] - $dbu && $y >= $channel_y0 && $y <= $channel_y1} {
        incr moved
    }
}

# the committed constraints again, with their derates, then revision B's budget on both streams
# The target for revision A is an estimate with the pins moved; on revision B it reads the pins in place.
source $root/constraints/func.sdc
estimate_parasitics -placement
set revision_b_budget [port_budget 0.5 $core_period]
set port_margin $::env(TARGET_PORT_SLACK_NS)
set core [at_mean_arrival clk]
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set command_outputs [get_ports cmd_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core -max $revision_b_budget [concat $command_inputs $result_inputs]
set_output_delay {*}$core -max $revision_b_budget [concat $command_outputs $result_outputs]

# Each search frees the paths of the one before, so slacks are read at once.
proc path_slacks {args} {
    set slacks {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
        lappend slacks [expr {[$end slack] * 1e9}]
    }
    return $slacks
}

proc worst_slack {inputs outputs corner} {
    set from [path_slacks -from $inputs -scenes $corner]
    set to [path_slacks -to $outputs -scenes $corner]
    if {![llength $from] || ![llength $to]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$from {*}$to]
}

result [expr {$moved == 66 && $count == 66}] revision_b_pins \
    [format "%d of %d result pins on the east edge at y %.1f to %.1f um, slice 2's channel" $moved $count \
        [microns $channel_y0] [microns $channel_y1]]
foreach stream {command result} {
    set inputs [set ${stream}_inputs]
    set outputs [set ${stream}_outputs]
    set figures {}
    set ok 1
    foreach corner $::env(CORNERS) {
        set slack [worst_slack $inputs $outputs $corner]
        if {$slack eq ""} {
            set ok 0
            lappend figures "$corner no path"
        } else {
            set ok [expr {$ok && $slack >= $port_margin}]
            lappend figures [format "%s %+.3f ns" $corner $slack]
        }
    }
    result $ok revision_b_$stream \
        "worst setup slack at $revision_b_budget ns in and out, at least $port_margin ns: [join $figures {, }]"
}

finish
