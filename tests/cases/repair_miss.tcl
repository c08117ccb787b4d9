# A routed database with a setup miss planted: the cells of the worst paths at the slow corner take the
# weakest cell of their kind, and only their nets are routed again. The repair stage must then take the
# path that it takes when a routed design misses.
source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir/reports

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/5_route.odb
source $::env(PROJECT_ROOT)/flow/rc.tcl
set ::scan_controls_free 1
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# the weakest cell of a kind that the flow may use
proc weakest_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}*] {
        set name [get_name $cell]
        if {[regexp "^${family}(\\d+)\$" $name -> other] && $other < $size && $name ni $::env(DONT_USE_CELLS) &&
            ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    return [lindex $best 1]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(PROJECT_ROOT)/flow/antenna_rounds.tcl
remove_fillers
global_route -start_incremental

# weaken up to three cells on each of the five worst paths
set weakened 0
set scene [sta::find_scene slow]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set count 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || $count == 3} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set weaker [weakest_cell $master]
        if {$weaker eq "" || [$inst isDoNotTouch] || [[$inst getMaster] findMTerm CLK] ne "NULL" || ![dict exists $before [$inst getName]]} {
            continue
        }
        replace_cell $cell $weaker
        puts "weakened [get_full_name $cell]: $master to $weaker"
        incr count
        incr weakened
    }
}
if {!$weakened} {
    error "repair case: no cell on the worst paths could be weakened"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "repair case: $weakened cells weakened, [dict size $touched] nets routed again"

filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $case_dir/reports/planted_drc.rpt -verbose 1
antenna_rounds $case_dir/reports/planted_drc.rpt $case_dir/reports/planted_antennas.txt
write_db $case_dir/5_route.odb
