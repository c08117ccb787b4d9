read_db $::env(SPARES_DB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_disturbed: no instance $name"
    }
    return $inst
}

# one spare moved by one site
# The lock and dont_touch are lifted for each change and set again, so that only the change itself shows.
set moved [spare spare_g00_inv_2_1]
set status [$moved getPlacementStatus]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[$moved getMaster] getSite] getWidth]}] $y
$moved setPlacementStatus $status
$moved setDoNotTouch 1
puts "spare_disturbed: [$moved getName] moved from $x to [lindex [$moved getLocation] 0]"

# one resized
set resized [spare spare_g01_nand2_1_0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$resized setDoNotTouch 1
puts "spare_disturbed: [$resized getName] now [[$resized getMaster] getName]"

# one input on a functional net
set connected [spare spare_g02_nor2_1_0]
set pin [$connected findITerm A]
set tie [$pin getNet]
set functional [[$block findBTerm scan_en] getNet]
$tie setDoNotTouch 0
$connected setDoNotTouch 0
$pin disconnect
$pin connect $functional
$connected setDoNotTouch 1
$tie setDoNotTouch 1
puts "spare_disturbed: [$connected getName]/A moved from [$tie getName] to [$functional getName]"

# one removed
set removed [spare spare_g03_buf_2_1]
set ties {}
foreach iterm [$removed getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ties $net
    }
}
$removed setDoNotTouch 0
puts "spare_disturbed: [$removed getName] removed"
odb::dbInst_destroy $removed
foreach net $ties {
    $net setDoNotTouch 1
}

# one diode on a functional net, and one removed
set diode [spare spare_g04_diode_0]
set pin [$diode findITerm A]
set tie [$pin getNet]
$tie setDoNotTouch 0
$diode setDoNotTouch 0
$pin disconnect
$pin connect $functional
$diode setDoNotTouch 1
$tie setDoNotTouch 1
puts "spare_disturbed: [$diode getName]/A moved from [$tie getName] to [$functional getName]"

set removed [spare spare_g05_diode_1]
set tie [[$removed findITerm A] getNet]
$tie setDoNotTouch 0
$removed setDoNotTouch 0
puts "spare_disturbed: [$removed getName] removed"
odb::dbInst_destroy $removed
$tie setDoNotTouch 1

write_db $::env(SPARES_FAULT_DB)
