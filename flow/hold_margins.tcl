# hold margins by path class
# A class's margin is the hold slack that it lost between the tree stage's estimate and routed
# extraction at the fast corner, in route-14: the first percentile over the endpoints that came within
# 0.4 ns (scripts/hold_drift.py). Scan links lost 0.074 ns, other register inputs 0.062 ns and SRAM
# inputs 0.130 ns. Scan and functional paths end at the same flops, so they share the larger margin,
# rounded to 5 ps.
set register_hold_margin 0.075
set sram_hold_margin 0.13

# The SRAM inputs get their extra margin as a hold uncertainty on the SRAM clock pins while the repair
# runs. A pin's uncertainty replaces the clock's, so it is the SDC's 0.05 ns plus the difference.
proc repair_hold {buffer_percent} {
    set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    set clock_pins [get_pins -of_objects $srams -filter "name =~ *_CLK && name !~ *BIST*"]
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin - $::register_hold_margin}] $clock_pins
    repair_timing -hold -hold_margin $::register_hold_margin -max_buffer_percent $buffer_percent -verbose
    unset_clock_uncertainty -hold $clock_pins
}
