set root [file normalize [file dirname [info script]]/..]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/3_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$root/build/flow/2_floorplan.odb"}]
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$root/build/flow/settings.tcl"}]
set config $root/flow/config.mk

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
    puts "check_floorplan: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $placed $floorplan $settings $config] {
    result [file readable $file] input $file
}
if {$failures} {
    finish
}

# flow settings
proc config_value {name} {
    set handle [open $::config]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        return ""
    }
    return $value
}
set top_layer [config_value MAX_ROUTING_LAYER]
set bottom_layer [config_value MIN_ROUTING_LAYER]
set utilization_target [config_value CORE_UTILIZATION]
result [expr {$top_layer in {Metal2 Metal3 Metal4 Metal5}}] routing_top_layer "MAX_ROUTING_LAYER '$top_layer', Metal5 at most"
result [expr {$bottom_layer in {Metal1 Metal2 Metal3 Metal4 Metal5}}] routing_bottom_layer "MIN_ROUTING_LAYER '$bottom_layer'"
result [expr {[string is double -strict $utilization_target] && $utilization_target == 56}] utilization_setting \
    "CORE_UTILIZATION '$utilization_target', planned 56"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
proc area_um2 {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}
set used 0.0
set scan_flops 0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set core_um2 [area_um2 [$floorplan_block getCoreArea]]
set utilization [expr {$core_um2 > 0 ? 100.0 * $used / $core_um2 : 0}]
result [expr {abs($utilization - 56.0) <= 2.0}] utilization [format "%.2f%% of the core at the floorplan, 56 +- 2" $utilization]
result [expr {$scan_flops > 0}] scan_replaced "$scan_flops scan flops at the floorplan"

# die outline, as frozen in the settings
set die [$floorplan_block getDieArea]
set die_um [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set handle [open $::config]
set die_setting ""
regexp -line {^export DIE_AREA\s*\??=\s*(.*\S)\s*$} [read $handle] -> die_setting
close $handle
set same_die [expr {[llength $die_setting] == 4}]
foreach have $die_um want $die_setting {
    if {![string is double -strict $want] || abs($have - $want) > 0.001} {
        set same_die 0
    }
}
result $same_die die_area [format "die %s um (%.0f um2), DIE_AREA '%s'" $die_um [area_um2 $die] $die_setting]
odb::dbDatabase_destroy $floorplan_db

# placed database
source $settings
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $placed
source $root/constraints/func.sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.3) <= 0.02}] aspect [format "core %.1f x %.1f um, %.3f east-west to north-south, 1.3 +- 0.02" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# macros
proc box_um {box} {
    return [format "(%.1f %.1f %.1f %.1f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# the edge that a macro's signal pins lie on
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    if {![llength $ys]} {
        return none
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread_x >= $spread_y} {
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        return [expr {$y - [$box yMin] < [$box yMax] - $y ? "south" : "north"}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    return [expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}]
}

# a hard placement blockage that covers the strip in front of a macro's pin edge
proc has_keep_out {inst edge depth} {
    set box [$inst getBBox]
    set margin [expr {round($depth * $::dbu)}]
    switch $edge {
        south { set strip [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMin]] }
        north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $margin}]] }
        west { set strip [list [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]] }
        east { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]] }
        default { return 0 }
    }
    lassign $strip x0 y0 x1 y1
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

set code_ram {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master] && [string match *u_code.u_ram* $name]} {
        set code_ram $inst
    } elseif {[string match RM_IHPSG13_2P_* $master] &&
              [regexp {g_slice\\?\[(\d)\\?\]\.u_slice\.u_(coh|nc)_ram} $name -> slice kind]} {
        set slice_ram($slice,$kind) $inst
    }
}
result [expr {$code_ram ne "" && [array size slice_ram] == 8 && [llength $macros] == 9}] macros_found \
    "[llength $macros] macros, code SRAM [expr {$code_ram ne {} ? {found} : {missing}}], [array size slice_ram] slice SRAMs"
if {$failures} {
    finish
}

foreach inst $macros {
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX MY R180}}] orientation "[$inst getName] $orient"
    set edge [pin_edge $inst]
    result [has_keep_out $inst $edge 40.0] keep_out "[$inst getName] pins $edge, 40 um hard blockage [box_um [$inst getBBox]]"
}

# planned pin edges and positions
set plan [dict create \
    0,coh {south top} 0,nc {north {}} 2,coh {south top} 2,nc {north {}} \
    1,coh {north bottom} 1,nc {south {}} 3,coh {north bottom} 3,nc {south {}}]
foreach key [lsort [array names slice_ram]] {
    set inst $slice_ram($key)
    lassign [dict get $plan $key] facing flush
    set box [$inst getBBox]
    set west [expr {[lindex [split $key ,] 0] < 2}]
    set side_ok [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set edge_ok [expr {$flush eq "top" ? [$box yMax] == [$core yMax] : $flush eq "bottom" ? [$box yMin] == [$core yMin] : 1}]
    result [expr {[pin_edge $inst] eq $facing}] pin_edge "slice $key pins [pin_edge $inst], planned $facing"
    result [expr {$side_ok && $edge_ok}] flush "slice $key [box_um $box] against the core [box_um $core]"
}
set code_box [$code_ram getBBox]
result [expr {[pin_edge $code_ram] eq "north" && [$code_box yMin] == [$core yMin]}] code_sram \
    "pins [pin_edge $code_ram], [box_um $code_box] on the south core edge"

# ports
set column_x0 [[$slice_ram(0,coh) getBBox] xMax]
set column_x1 [[$slice_ram(2,coh) getBBox] xMin]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_y0 [[$slice_ram(1,coh) getBBox] yMax]
set channel_y1 [[$slice_ram(1,nc) getBBox] yMin]

proc port_side {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$::block getDieArea]
    set distances [list \
        [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
    return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y]
}

proc check_ports {group patterns side x0 x1 y0 y1} {
    set count 0
    set misplaced {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr count
        lassign [port_side $bterm] found x y
        if {$found ne $side || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            lappend misplaced "$name ($found)"
        }
    }
    result [expr {$count > 0 && ![llength $misplaced]}] ports_$group \
        "$count ports planned on the $side edge[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 7] {, }]" : ""}]"
}

set low -1
set high [expr {1 << 40}]
check_ports clock {clk rst_n} north $column_x0 $column_x1 $low $high
check_ports command {cmd_*} north $column_x0 $centre_x $low $high
check_ports result {res_*} north $centre_x $column_x1 $low $high
check_ports sample {fe_clk fe_rst_n smp_*} west $low $high $channel_y0 $channel_y1
check_ports scan {scan_*} south $column_x0 $column_x1 $low $high

# scan chains
proc clock_of_flops {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set names [[sta::sta_to_db_inst $cell] getName] $clock
    }
    return $names
}
set domain(fe_clk) [clock_of_flops fe_clk]
set domain(clk) [clock_of_flops clk]
set shared [llength [lmap name [dict keys $domain(fe_clk)] {expr {[dict exists $domain(clk) $name] ? $name : [continue]}}]]
result [expr {[dict size $domain(fe_clk)] > 0 && [dict size $domain(clk)] > 0 && $shared == 0}] clock_domains \
    "[dict size $domain(fe_clk)] registers on fe_clk, [dict size $domain(clk)] on clk, $shared on both"

# the scan data pin that a net reaches, through any buffers that repair put on it
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return $inst
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_in_chain [$out getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# a synchronizer's first stage: D from another clock domain, a port or a constant
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        foreach other {clk fe_clk} {
            if {$other ne $clock && [dict exists $::domain($other) [$driver getName]]} {
                return 1
            }
        }
    }
    return 0
}

# spare flops stay out of the chains
set total_scan 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_g* [$inst getName]]} {
        incr total_scan
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain == 0 ? "fe_clk" : "clk"}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output "scan_out\[$chain\]"
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set foreign 0
    set last ""
    while {$net ne "NULL"} {
        set flop [next_in_chain $net]
        if {$flop eq ""} {
            break
        }
        incr length
        if {![dict exists $domain($clock) [$flop getName]]} {
            incr foreign
        }
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$length > $total_scan} {
            break
        }
    }
    set ends [expr {$net ne "NULL" && [reaches_port $net $output]}]
    set synchronizer [expr {$last ne "" && [first_stage $last $clock]}]
    incr chained $length
    lappend lengths $length
    result [expr {$length > 0 && $ends && $foreign == 0 && !$synchronizer}] scan_chain_$chain \
        "$length flops on $clock, [expr {$ends ? "ends on $output" : "does not reach $output"}], $foreign from another clock[expr {$synchronizer ? ", ends on a synchronizer's first stage" : ""}]"
}
set core_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= 1}] scan_balance "clk chains $core_lengths"
result [expr {$chained == $total_scan}] scan_coverage "$chained of $total_scan scan flops in the eight chains"

finish
