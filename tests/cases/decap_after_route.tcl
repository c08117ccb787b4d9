# DECAP_INPUT=in.odb DECAP_OUTPUT=prefix DECAP_WINDOW="x1 y1 x2 y2" openroad -exit tests/cases/decap_after_route.tcl
# with DECAP_ROUTE=1 to route the copy after the swap, DECAP_PROBE=1 for the planted fault

read_db $::env(DECAP_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign $::env(DECAP_WINDOW) x1 y1 x2 y2
set window [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]

proc inside {box window} {
    lassign $window x1 y1 x2 y2
    expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}
}

# fillers in the window
set removed 0
set sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    if {![inside [$inst getBBox] $window]} {
        continue
    }
    incr sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
    odb::dbInst_destroy $inst
    incr removed
}
if {$removed == 0} {
    error "no filler lies inside the window $::env(DECAP_WINDOW)"
}
puts "decap case: $removed fillers removed, $sites sites"

# decaps on the freed sites
# filler_placement fills every empty site of the design, so any new cell
# outside the window means the input had gaps of its own.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

array set placed {}
set filled 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    if {![inside [$inst getBBox] $window]} {
        error "[$inst getName] was placed outside the window"
    }
    set master [$inst getMaster]
    incr placed([$master getName])
    incr filled [expr {[$master getWidth] / [[$master getSite] getWidth]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
if {$filled != $sites} {
    error "$filled sites refilled, $sites freed"
}
foreach name [lsort [array names placed]] {
    puts "decap case: $placed($name) $name"
}
check_placement -verbose

# planted Metal1 route
# With DECAP_PROBE set, a Metal1 wire on a net of its own is drawn across the
# middle of one decap_8, as a route over a filler site would lie, so that the
# window check can be seen to catch M1.b.
if {[info exists ::env(DECAP_PROBE)] && $::env(DECAP_PROBE)} {
    set decaps [lsort [lmap inst [$block getInsts] {
        expr {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_decap_8"
              ? [$inst getName] : [continue]}
    }]]
    set probe [$block findInst [lindex $decaps 0]]
    set box [$probe getBBox]

    # 0.1 um above the centre of an unflipped cell, it joins the VDD finger
    # and stands 0.1 um off the ends of the VSS fingers.
    set offset [expr {round(([$probe getOrient] in {MX R180} ? -0.1 : 0.1) * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + $offset}]
    set net [odb::dbNet_create $block decap_probe]
    odb::dbWireEncoder encoder
    encoder begin [odb::dbWire_create $net]
    encoder newPath [[$block getTech] findLayer Metal1] ROUTED
    set inset [expr {round(0.24 * $dbu)}]
    encoder addPoint [expr {[$box xMin] + $inset}] $y
    encoder addPoint [expr {[$box xMax] - $inset}] $y
    encoder end
    puts "decap case: Metal1 probe across [lindex $decaps 0] at y [expr {$y / double($dbu)}] um"
}

# optional detailed route
if {[info exists ::env(DECAP_ROUTE)] && $::env(DECAP_ROUTE)} {
    set_routing_layers -signal Metal2-Metal5
    detailed_route -output_drc $::env(DECAP_OUTPUT)_drc.rpt -verbose 1
}

write_db $::env(DECAP_OUTPUT).odb
write_def $::env(DECAP_OUTPUT).def
