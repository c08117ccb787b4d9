read_db $::env(CHECK_DB)

# first placed standard cell by name, moved one site east
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    error "no placed standard cell found"
}
set moved [$block findInst [lindex [lsort $names] 0]]
set site_width [[[$moved getMaster] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y
puts "cell_moved: [$moved getName] ([[$moved getMaster] getName]) moved from $x to [expr {$x + $site_width}]"

write_db $::env(FAULT_DB)
