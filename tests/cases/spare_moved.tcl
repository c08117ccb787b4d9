set out_dir $::env(FAULT_DIR)
file mkdir $out_dir
read_db $::env(FIX_DB)
set block [ord::get_db_block]

# the first spare that the fix used, moved one site east
set handle [open $::env(FIX_USED)]
set name ""
while {[gets $handle line] >= 0} {
    if {[regexp {^(spare_\S+)} $line -> name]} {
        break
    }
}
close $handle
if {$name eq ""} {
    error "no spare cell listed in $::env(FIX_USED)"
}
set moved [$block findInst $name]
if {$moved eq "NULL"} {
    error "spare cell $name not found in $::env(FIX_DB)"
}

# The spare is locked and dont_touch, and the database refuses to move it in either state.
set guarded [$moved isDoNotTouch]
set status [$moved getPlacementStatus]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
set site_width [[[$moved getMaster] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y
$moved setPlacementStatus $status
$moved setDoNotTouch $guarded
puts "spare_moved: $name ([[$moved getMaster] getName]) moved from $x to [expr {$x + $site_width}]"

write_db $out_dir/6_final.odb
