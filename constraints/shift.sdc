source /opt/signoff/sdc.tcl

# clocks
# The tester shifts both chains' clocks at 20 MHz.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]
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
# Shift mode holds scan_mode and scan_en high. Every scan flop then takes its scan input, the clock
# gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# scan chains
# chain 0 holds the fe_clk registers and chains 1 to 7 the clk registers
set front_end [at_mean_arrival fe_clk]
set core [at_mean_arrival clk]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 20.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 20.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$front_end -max 20.0 [get_ports {scan_in[0]}]
set_input_delay {*}$front_end -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$front_end -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$front_end -min 0.0 [get_ports {scan_out[0]}]

# functional ports
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$front_end -max 20.0 $sample_inputs
set_input_delay {*}$front_end -min 0.0 $sample_inputs
set core_inputs [get_ports {cmd_data[*] cmd_valid res_ready}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {cmd_ready res_data[*] res_valid}]
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# resets
# With the synchronizers bypassed the resets reach every register directly. The tester holds them
# released while shifting, so their delay is bounded by the crossing limit and hold is not checked.
set resets [get_ports {rst_n fe_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# sample FIFO crossings
# The same bounds as in functional mode, for the paths that pass no scan multiplexer.
set write_sync [get_cells {u_fifo.g_pointer_sync*.u_write_to_read.stage1*}]
set read_sync [get_cells {u_fifo.g_pointer_sync*.u_read_to_write.stage1*}]
set fifo_words [get_cells {u_fifo.memory*}]

# A Gray pointer changes one bit at a time, so a bound under one core period keeps its bits within one
# cycle at the first synchronizer stage. The bound ends on those stages, because synthesis merges a
# pointer's top bit with its binary count. Hold is not checked across the asynchronous boundary.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fe_clk] -to $write_sync
set_false_path -hold -from [get_clocks fe_clk] -to $write_sync

# the read pointer into the fe_clk synchronizers, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $read_sync
set_false_path -hold -from [get_clocks clk] -to $read_sync

# A FIFO word is written at least two core cycles before the synchronized write pointer lets the read
# side take it, so only its delay into the clk domain is bounded.
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
