source /opt/signoff/sdc.tcl

# clocks
# The core period is the speed grade's: the sign-off configuration of each grade gives it as the mode's
# variable CORE_PERIOD_NS, and the flow passes the one of the grade that the layout is closed at.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
    error "constraints/func.sdc: CORE_PERIOD_NS, the core period of the speed grade in ns, is not set"
}
set core_period $::env(CORE_PERIOD_NS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fe_clk -period 61.09 [get_ports fe_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is tied low in functional operation, so the reset synchronizers are never bypassed.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation. The flow sets scan_controls_free to leave it free, so that
# placement and repair also see the shift paths.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# sample input
set front_end [at_mean_arrival fe_clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$front_end -max 27.0 $sample_inputs
set_input_delay {*}$front_end -min 0.0 $sample_inputs

# command and result budgets: 40% of the core period, rounded up to 50 ps (3.5 ns at 8.695 ns, 3.2 ns at
# 8.0 ns); revision B widens them in eco/func_b.sdc
proc port_budget {share period} {
    return [expr {ceil($share * $period * 20.0 - 1e-6) / 20.0}]
}
set core_budget [port_budget 0.4 $core_period]

# command stream
set core [at_mean_arrival clk]
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core -max $core_budget $command_inputs
set_input_delay {*}$core -min 0.0 $command_inputs
set_output_delay {*}$core -max $core_budget [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# result stream
set result_outputs [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core -max $core_budget [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max $core_budget $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# scan ports
# chain 0 holds the fe_clk registers and chains 1 to 7 the clk registers
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $core_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$front_end -max $core_budget [get_ports {scan_in[0]}]
set_input_delay {*}$front_end -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$front_end -max $core_budget [get_ports {scan_out[0]}]
set_output_delay {*}$front_end -min 0.0 [get_ports {scan_out[0]}]

if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    # With scan_en free, each domain times it against its own clock, as the tester drives it. It switches
    # a tester period (50 ns) ahead of the next edge, so its paths to clk registers get five core cycles.
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$front_end -max $core_budget -add_delay $scan_enable
    set_input_delay {*}$front_end -min 0.0 -add_delay $scan_enable
    set_multicycle_path -setup 5 -from [get_clocks clk] -through $scan_enable -to [get_clocks clk]
    set_multicycle_path -hold 4 -from [get_clocks clk] -through $scan_enable -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks fe_clk]
    set_false_path -from [get_clocks fe_clk] -through $scan_enable -to [get_clocks clk]
}

# crossing bound
# A bound of one core period, at most the 8.0 ns that the limits allow, on each asynchronous path below.
set crossing_bound [expr {min(8.0, $core_period)}]

# resets
# Both resets are asserted asynchronously and released through reset_sync in each domain. Their
# delay to the synchronizers is bounded by the crossing limit, and hold is not checked.
set resets [get_ports {rst_n fe_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# sample FIFO crossings
set write_sync [get_cells {u_fifo.g_pointer_sync*.u_write_to_read.stage1*}]
set read_sync [get_cells {u_fifo.g_pointer_sync*.u_read_to_write.stage1*}]
set fifo_words [get_cells {u_fifo.memory*}]

# A Gray pointer changes one bit at a time, so a bound of at most one core period keeps its bits within
# one cycle at the first synchronizer stage. The bound ends on those stages, because synthesis merges a
# pointer's top bit with its binary count. Hold is not checked across the asynchronous boundary.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to $write_sync
set_false_path -hold -from [get_clocks fe_clk] -to $write_sync

# the read pointer into the fe_clk synchronizers, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_sync
set_false_path -hold -from [get_clocks clk] -to $read_sync

# A FIFO word is written at least two core cycles before the synchronized write pointer lets the read
# side take it, so only its delay into the clk domain is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
