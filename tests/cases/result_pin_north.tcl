set database $::env(TARGETS_DB)
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir
read_db $database

# one result pin put back on the north edge, as an ECO that missed it would leave it
set block [ord::get_db_block]
set moved [$block findBTerm {res_data[0]}]
set north [$block findBTerm {cmd_data[0]}]
if {$moved eq "NULL" || $north eq "NULL"} {
    error "res_data\[0\] or cmd_data\[0\] not found"
}
set box [$north getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 20.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set layer [[[lindex [[lindex [$north getBPins] 0] getBoxes] 0] getTechLayer] getName]
place_pin -pin_name {res_data[0]} -layer $layer -location [list $x $y] \
    -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]] -force_to_die_boundary
puts "result_pin_north: res_data\[0\] at ($x, $y) on $layer"

write_db $out_dir/result_pin_north.odb
