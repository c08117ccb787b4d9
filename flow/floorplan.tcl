source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# libraries and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $flow_dir/1_synth.v
link_design acq_engine

set ::scan_controls_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# netlist clean-up and scan flops
# ABC's buffers go before sizing the core. They are about half the cells and would only be rebuilt by repair.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
# scan_replace fails on IHP once the power grid exists, so it runs first.
scan_replace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# cell and macro area
# Utilization counts standard cells and macros over the core, on the scan-replaced netlist.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die and core
# The outline was frozen with the RTL, sized then for 56% utilization at 1.3:1, so it is taken as given
# and the utilization that it gives is reported.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# The margins keep the cells on the routing grid of 0.48 um in x and 0.42 um in y.
set margin_x [expr {24 * 0.48}]
set margin_y [expr {27 * 0.42}]
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
initialize_floorplan -site CoreSite \
    -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# routing tracks
# The platform's tracks miss the cells' grid. These pitches match it on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
# Every SRAM has its pins along the bottom edge in R0, so MX turns them to face north. None is rotated
# by 90 degrees, which would put its Metal2 pins across their own direction.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set code_ram {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master] && [string match *u_code.u_ram* $name]} {
        set code_ram $inst
    } elseif {[string match RM_IHPSG13_2P_* $master] &&
              [regexp {g_slice\\?\[(\d)\\?\]\.u_slice\.u_(coh|nc)_ram} $name -> slice kind]} {
        set slice_ram($slice,$kind) $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {$code_ram eq "" || [array size slice_ram] != 8} {
    error "expected the code SRAM and eight slice SRAMs, found [llength $macros] macros"
}

set ram_width [microns [[$slice_ram(0,coh) getMaster] getWidth]]
set ram_height [microns [[$slice_ram(0,coh) getMaster] getHeight]]
set channel [expr {($core_height - 4 * $ram_height) / 2.0}]
set west_x $core_x0
set east_x [expr {$core_x1 - $ram_width}]

# slices 0 and 2 north, 1 and 3 south; coherent SRAMs on the outer edge, pins into the channel
# The middle macros stand 2 um apart, because their Metal2 and NWell reach their back edges.
set back_gap 1.0
foreach slice {0 2} x [list $west_x $east_x] {
    place_sram $slice_ram($slice,coh) $x [expr {$core_y1 - $ram_height}] R0
    place_sram $slice_ram($slice,nc) $x [expr {$core_y1 - 2 * $ram_height - $channel + $back_gap}] MX
}
foreach slice {1 3} x [list $west_x $east_x] {
    place_sram $slice_ram($slice,coh) $x $core_y0 MX
    place_sram $slice_ram($slice,nc) $x [expr {$core_y0 + $ram_height + $channel - $back_gap}] R0
}

# code SRAM at the south edge of the centre column, pins north
set code_width [microns [[$code_ram getMaster] getWidth]]
set code_height [microns [[$code_ram getMaster] getHeight]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set code_x [expr {$site_width * round(($centre_x - $code_width / 2.0) / $site_width)}]
place_sram $code_ram $code_x $core_y0 MX

# keep-outs
# Hard blockages keep cells off the pin edge of every SRAM, and rows under the macros are cut.
proc keep_out {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    return $blockage
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        keep_out $x0 [expr {$y0 - $halo}] $x1 $y0
    } else {
        keep_out $x0 $y1 $x1 [expr {$y1 + $halo}]
    }
}
# Rows stop 5 um short of a macro's sides and 2.5 um short of its ends. The macros' NWell reaches their
# edges, 0.225 um beyond the pin edge, and closer cells broke the NWell and nBuLay spacing rules (up to
# 3.2 um), at the sides and at the corners beside a pin edge's keep-out.
cut_rows -halo_width_x 5.0 -halo_width_y 2.5

# Every signal between a slice and the centre column passes the mouth of the slice's channel. Soft
# blockages keep the global placer from packing logic there, while repair buffers may still go in.
set mouth 25.0
foreach slice {0 1 2 3} {
    set coh [$slice_ram($slice,coh) getBBox]
    set nc [$slice_ram($slice,nc) getBBox]
    set y0 [expr {[microns [expr {min([$coh yMax], [$nc yMax])}]] + $halo}]
    set y1 [expr {[microns [expr {max([$coh yMin], [$nc yMin])}]] - $halo}]
    if {$slice < 2} {
        set x1 [microns [$coh xMax]]
        set x0 [expr {$x1 - $mouth}]
    } else {
        set x0 [microns [$coh xMin]]
        set x1 [expr {$x0 + $mouth}]
    }
    [keep_out $x0 $y0 $x1 $y1] setSoft
}

# pins
# Each interface is given its edge and span, and the pin placer keeps bus bits in order within it.
set column_x0 [expr {$core_x0 + $ram_width}]
set column_x1 [expr {$core_x1 - $ram_width}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set slice1_channel_y0 [expr {$core_y0 + $ram_height + $halo}]
set slice1_channel_y1 [expr {$core_y0 + $ram_height + $channel - $halo}]

# Ports go by name. The handles that get_ports returns read as their objects' addresses, and sorting
# those put the bus bits in an order that changed with the memory layout of the run.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            lappend names $name
        }
    }
    return $names
}
proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

set clock_ports [ports {clk rst_n}]
set command_ports [ports {cmd_valid cmd_ready cmd_data[*]}]
# res_ready enables every result register, so it sits in the middle of its bus.
set result_data [ports {res_data[*]}]
set half [expr {[llength $result_data] / 2}]
set result_ports [concat [lrange $result_data 0 [expr {$half - 1}]] [ports {res_valid res_ready}] \
    [lrange $result_data $half end]]
set sample_ports [ports {fe_clk fe_rst_n smp_valid smp_i[*] smp_q[*]}]
set scan_ports [ports {scan_en scan_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $clock_ports -region top:[span [expr {$centre_x - 20}] [expr {$centre_x + 20}]]
set_io_pin_constraint -pin_names $command_ports -region top:[span [expr {$column_x0 + 20}] [expr {$centre_x - 40}]]
# five Metal4 tracks
set pin_pitch 2.4
set result_span [expr {([llength $result_ports] + 2) * $pin_pitch}]
set_io_pin_constraint -pin_names $result_ports -region top:[span [expr {$column_x1 - 20 - $result_span}] [expr {$column_x1 - 20}]]
set_io_pin_constraint -pin_names $sample_ports -region left:[span $slice1_channel_y0 $slice1_channel_y1]
set_io_pin_constraint -pin_names $scan_ports -region bottom:[span [expr {$column_x0 + 20}] [expr {$code_x - 20}]]
foreach group [list $command_ports $result_ports $sample_ports $scan_ports] {
    set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $pin_pitch

# power grid
# Metal1 rails and TopMetal1 straps feed the cells, Metal5 straps run east-west, and the TopMetal1
# straps are the block's supply pins. The SRAMs' supplies are Metal4 stripes that only a Metal5
# macro grid reaches.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run parallel to the rails, so they form a grid of their own. In the rails' grid
# pdngen takes them for the rails' next layer and fails on channel repair (PDN-0179).
define_pdn_grid -name straps -voltage_domains CORE
# Each strap is centred on a row, so that the rails' via stacks beneath keep their spacing to it.
# The pitch is 16 rows.
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 60.48 -offset 17.01
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# figures
set core_box [$block getCoreArea]
set core_um2 [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set report [open $flow_dir/reports/2_floorplan.txt w]
puts $report [format "standard cell area um2 %.0f" $cell_area]
puts $report [format "macro area um2 %.0f" $macro_area]
puts $report [format "core um %.2f x %.2f" [microns [$core_box dx]] [microns [$core_box dy]]]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
puts $report [format "slice channel um %.1f" [expr {$channel - $back_gap}]]
puts $report [format "centre column um %.1f" [expr {$column_x1 - $column_x0}]]
close $report
puts [read [open $flow_dir/reports/2_floorplan.txt]]

write_db $flow_dir/2_floorplan.odb
