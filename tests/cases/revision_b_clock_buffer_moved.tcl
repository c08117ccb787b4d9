set database $::env(CHECK_DB)
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir
read_db $database

# one clock tree buffer moved by ten sites, as an ECO that legalized a clock cell would move it
set block [ord::get_db_block]
set moved ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set moved $inst
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "no clock buffer found"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 10 * 480}] $y
puts "revision_b_clock_buffer_moved: [$moved getName] moved by 4.8 um"

write_db $out_dir/clock_buffer_moved.odb
