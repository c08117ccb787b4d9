set root [file normalize [file dirname [info script]]/..]
set database $::env(SUBTREES_DB)
set parasitics [expr {[info exists ::env(SUBTREES_SPEF)] ? $::env(SUBTREES_SPEF) : ""}]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$root/build/flow/settings.tcl"}]

# libraries, database and parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
set ::clock_tree_built 1
source $root/constraints/func.sdc
if {$parasitics eq ""} {
    source $root/flow/rc.tcl
    estimate_parasitics -placement
} else {
    foreach {corner file} $parasitics {
        read_spef -corner $corner $file
    }
}

# Derates come off, so that each corner's arrival is its plain delay.
foreach direction {-early -late} {
    set_timing_derate $direction 1.0 -cell_delay
    set_timing_derate $direction 1.0 -net_delay
}

# subtree of a clock pin
# Registers behind a clock gate belong to the gate. The others are grouped by their unit, and the SRAMs
# apart, so that trees of different structure are compared alike.
proc gate_above {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc unit_of {name} {
    if {[regexp {^g_slice\\?\[(\d)\\?\]\.} $name -> slice]} {
        return "slice $slice"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

set groups [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set key "SRAMs"
    } elseif {[set gate [gate_above $iterm]] ne ""} {
        set key "gate $gate"
    } else {
        set key "ungated [unit_of [$inst getName]]"
    }
    dict lappend groups $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# table
proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}
set rows {}
set all_slow {}
set all_fast {}
dict for {key pairs} $groups {
    set slow [lmap pair $pairs {lindex $pair 0}]
    set fast [lmap pair $pairs {lindex $pair 1}]
    if {$key ne "SRAMs"} {
        lappend all_slow {*}$slow
        lappend all_fast {*}$fast
    }
    lappend rows [list $key [llength $pairs] {*}[stats $slow] {*}[stats $fast]]
}
puts "clock arrival by subtree, [file tail $database], [expr {$parasitics eq "" ? "estimated wires" : "extracted wires"}]"
puts [format "%-52s %6s  %-23s  %-23s" subtree sinks "slow: low mean high" "fast: low mean high"]
foreach row [lsort -real -index 3 $rows] {
    lassign $row key count slow_low slow_mean slow_high fast_low fast_mean fast_high
    puts [format "%-52s %6d  %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f" $key $count \
        $slow_low $slow_mean $slow_high $fast_low $fast_mean $fast_high]
}
lassign [stats $all_slow] slow_low slow_mean slow_high
lassign [stats $all_fast] fast_low fast_mean fast_high
puts [format "flops: slow %.3f to %.3f ns (skew %.3f), fast %.3f to %.3f ns (skew %.3f)" \
    $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
