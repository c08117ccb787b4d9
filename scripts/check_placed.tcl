set root [file normalize [file dirname [info script]]/..]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/3_place.odb"}]
source $::env(FLOW_SETTINGS)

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
    puts "check_placed: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

if {![file readable $placed]} {
    result 0 input "$placed is missing"
    finish
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints as sign-off reads them
# Every name that the SDC looks up is counted, so that a pattern matching nothing fails here.
set empty_lookups {}
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_lookups "COMMAND $args"
        }
        return $found
    }]
}
source $root/constraints/func.sdc
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
    rename $command {}
    rename original_$command $command
}
result [expr {[llength $empty_lookups] == 0}] sdc_matches "[llength $empty_lookups] lookups match nothing: [join $empty_lookups {; }]"

# the ports behind a pin, through buffers and inverters alone
proc driving_ports {pin_name} {
    set ports {}
    lassign [split $pin_name /] inst_name term_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return {}
    }
    set net [[$inst findITerm $term_name] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set inputs {}
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs $input
                    }
                }
                if {[llength $inputs] == 1} {
                    set next [[lindex $inputs 0] getNet]
                }
            }
        }
        set net $next
    }
    return $ports
}

# An endpoint reached only from the asynchronous reset ports is bounded by their set_max_delay,
# which check_setup does not count, so such endpoints are listed apart.
file mkdir $::env(FLOW_DIR)/reports
set setup_report $::env(FLOW_DIR)/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
set unconstrained {}
set reset_only {}
set spare_pins {}
foreach line $setup_lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} {
        continue
    }
    # spare flops are unclocked until a metal fix uses one
    if {[string match spare_g*_sdfrbpq_* $line]} {
        lappend spare_pins $line
        continue
    }
    set sources [driving_ports $line]
    if {[llength $sources] > 0 && [llength [lsearch -all -inline -not -regexp $sources {^(rst_n|fe_rst_n)$}]] == 0} {
        lappend reset_only $line
    } else {
        lappend unconstrained $line
    }
}
set other_warnings [lsearch -all -inline -not -regexp $setup_lines {unconstrained endpoint|^\s+\S+$|^$}]
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_sdfrbpq_* [$inst getName]]} {
        incr spare_flops
    }
}
set other_warnings [lsearch -all -inline -not -exact $other_warnings \
    "Warning: There are $spare_flops unclocked register/latch pins."]
result [expr {[llength $unconstrained] == 0 && [llength $other_warnings] == 0}] constrained \
    "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4], other warnings [lrange $other_warnings 0 2]; [llength $reset_only] bounded by the reset ports' set_max_delay: $reset_only; [llength $spare_pins] pins of the $spare_flops unclocked spare flops"

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 9}] macro_count "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set orient [$inst getOrient]
    result [expr {$inside && $on_grid && $fixed && $orient in {R0 MX MY R180}}] macro_legal \
        "[$inst getName] inside $inside, on the 5 nm grid $on_grid, fixed $fixed, $orient"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                         [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} {
            result 0 macro_overlap "[$first getName] overlaps [$second getName]"
        }
    }
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $unconnected] == 0}] supply_pins "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result $ok power_grid "$net [expr {$ok ? {in one piece} : $message}]"
}

finish
