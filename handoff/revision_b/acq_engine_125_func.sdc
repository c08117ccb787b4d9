# Written by 'make handoff-b' from the routed database.
###############################################################################
# Created by write_sdc
###############################################################################
current_design acq_engine
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2600 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name fe_clk -period 61.0900 [get_ports {fe_clk}]
set_clock_uncertainty -setup 0.2600 fe_clk
set_clock_uncertainty -hold 0.0500 fe_clk
set_propagated_clock [get_clocks {fe_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[0]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[10]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[11]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[12]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[13]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[14]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[15]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[16]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[17]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[18]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[19]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[1]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[20]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[21]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[22]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[23]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[24]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[25]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[26]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[27]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[28]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[29]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[2]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[30]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[31]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[3]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[4]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[5]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[6]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[7]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[8]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[9]}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_valid}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_ready}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 3.2000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_mode}]
set_input_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_mode}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[0]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[1]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[2]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[3]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[0]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[1]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[2]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[3]}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_valid}]
set_input_delay 27.0000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {smp_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_ready}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {cmd_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[0]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[10]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[11]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[12]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[13]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[14]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[15]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[16]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[17]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[18]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[19]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[1]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[20]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[21]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[22]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[23]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[24]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[25]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[26]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[27]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[28]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[29]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[2]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[30]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[31]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[32]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[33]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[34]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[35]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[36]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[37]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[38]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[39]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[3]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[40]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[41]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[42]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[43]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[44]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[45]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[46]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[47]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[48]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[49]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[4]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[50]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[51]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[52]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[53]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[54]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[55]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[56]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[57]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[58]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[59]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[5]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[60]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[61]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[62]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[63]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[6]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[7]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[8]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[9]}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_valid}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {res_valid}]
set_output_delay 0.0000 -clock [get_clocks {fe_clk}] -min -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 3.2000 -clock [get_clocks {fe_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.write_gray[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 3.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_slice[2].u_slice.g_tap[23].g_rail[1].sample[1]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_fifo.memory[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][0]$_DFFE_PP__18991}]\
           [get_cells {u_fifo.memory[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][1]$_DFFE_PP__18992}]\
           [get_cells {u_fifo.memory[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][2]$_DFFE_PP__18993}]\
           [get_cells {u_fifo.memory[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][3]$_DFFE_PP__18994}]\
           [get_cells {u_fifo.memory[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][4]$_DFFE_PP__18995}]\
           [get_cells {u_fifo.memory[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][5]$_DFFE_PP__18996}]\
           [get_cells {u_fifo.memory[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][6]$_DFFE_PP__18997}]\
           [get_cells {u_fifo.memory[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][7]$_DFFE_PP__18998}]\
           [get_cells {u_fifo.memory[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][0]$_DFFE_PP__18999}]\
           [get_cells {u_fifo.memory[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][1]$_DFFE_PP__19000}]\
           [get_cells {u_fifo.memory[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][2]$_DFFE_PP__19001}]\
           [get_cells {u_fifo.memory[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][3]$_DFFE_PP__19002}]\
           [get_cells {u_fifo.memory[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][4]$_DFFE_PP__19003}]\
           [get_cells {u_fifo.memory[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][5]$_DFFE_PP__19004}]\
           [get_cells {u_fifo.memory[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][6]$_DFFE_PP__19005}]\
           [get_cells {u_fifo.memory[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][7]$_DFFE_PP__19006}]\
           [get_cells {u_fifo.memory[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][0]$_DFFE_PP__19007}]\
           [get_cells {u_fifo.memory[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][1]$_DFFE_PP__19008}]\
           [get_cells {u_fifo.memory[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][2]$_DFFE_PP__19009}]\
           [get_cells {u_fifo.memory[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][3]$_DFFE_PP__19010}]\
           [get_cells {u_fifo.memory[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][4]$_DFFE_PP__19011}]\
           [get_cells {u_fifo.memory[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][5]$_DFFE_PP__19012}]\
           [get_cells {u_fifo.memory[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][6]$_DFFE_PP__19013}]\
           [get_cells {u_fifo.memory[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][7]$_DFFE_PP__19014}]\
           [get_cells {u_fifo.memory[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][0]$_DFFE_PP__19015}]\
           [get_cells {u_fifo.memory[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][1]$_DFFE_PP__19016}]\
           [get_cells {u_fifo.memory[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][2]$_DFFE_PP__19017}]\
           [get_cells {u_fifo.memory[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][3]$_DFFE_PP__19018}]\
           [get_cells {u_fifo.memory[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][4]$_DFFE_PP__19019}]\
           [get_cells {u_fifo.memory[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][5]$_DFFE_PP__19020}]\
           [get_cells {u_fifo.memory[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][6]$_DFFE_PP__19021}]\
           [get_cells {u_fifo.memory[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][7]$_DFFE_PP__19022}]\
           [get_cells {u_fifo.memory[4][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][0]$_DFFE_PP__19023}]\
           [get_cells {u_fifo.memory[4][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][1]$_DFFE_PP__19024}]\
           [get_cells {u_fifo.memory[4][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][2]$_DFFE_PP__19025}]\
           [get_cells {u_fifo.memory[4][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][3]$_DFFE_PP__19026}]\
           [get_cells {u_fifo.memory[4][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][4]$_DFFE_PP__19027}]\
           [get_cells {u_fifo.memory[4][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][5]$_DFFE_PP__19028}]\
           [get_cells {u_fifo.memory[4][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][6]$_DFFE_PP__19029}]\
           [get_cells {u_fifo.memory[4][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][7]$_DFFE_PP__19030}]\
           [get_cells {u_fifo.memory[5][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][0]$_DFFE_PP__19031}]\
           [get_cells {u_fifo.memory[5][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][1]$_DFFE_PP__19032}]\
           [get_cells {u_fifo.memory[5][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][2]$_DFFE_PP__19033}]\
           [get_cells {u_fifo.memory[5][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][3]$_DFFE_PP__19034}]\
           [get_cells {u_fifo.memory[5][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][4]$_DFFE_PP__19035}]\
           [get_cells {u_fifo.memory[5][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][5]$_DFFE_PP__19036}]\
           [get_cells {u_fifo.memory[5][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][6]$_DFFE_PP__19037}]\
           [get_cells {u_fifo.memory[5][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][7]$_DFFE_PP__19038}]\
           [get_cells {u_fifo.memory[6][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][0]$_DFFE_PP__19039}]\
           [get_cells {u_fifo.memory[6][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][1]$_DFFE_PP__19040}]\
           [get_cells {u_fifo.memory[6][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][2]$_DFFE_PP__19041}]\
           [get_cells {u_fifo.memory[6][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][3]$_DFFE_PP__19042}]\
           [get_cells {u_fifo.memory[6][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][4]$_DFFE_PP__19043}]\
           [get_cells {u_fifo.memory[6][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][5]$_DFFE_PP__19044}]\
           [get_cells {u_fifo.memory[6][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][6]$_DFFE_PP__19045}]\
           [get_cells {u_fifo.memory[6][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][7]$_DFFE_PP__19046}]\
           [get_cells {u_fifo.memory[7][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][0]$_DFFE_PP__19047}]\
           [get_cells {u_fifo.memory[7][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][1]$_DFFE_PP__19048}]\
           [get_cells {u_fifo.memory[7][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][2]$_DFFE_PP__19049}]\
           [get_cells {u_fifo.memory[7][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][3]$_DFFE_PP__19050}]\
           [get_cells {u_fifo.memory[7][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][4]$_DFFE_PP__19051}]\
           [get_cells {u_fifo.memory[7][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][5]$_DFFE_PP__19052}]\
           [get_cells {u_fifo.memory[7][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][6]$_DFFE_PP__19053}]\
           [get_cells {u_fifo.memory[7][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][7]$_DFFE_PP__19054}]]\
    -to [get_clocks {clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_fifo.g_pointer_sync[0].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[1].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[2].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[3].u_read_to_write.stage1$_DFF_PN0_}]] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {fe_clk}]\
    -to [list [get_cells {u_fifo.g_pointer_sync[0].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[1].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[2].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[3].u_write_to_read.stage1$_DFF_PN0_}]] 8.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {fe_rst_n}]\
           [get_ports {rst_n}]] 8.0000
set_false_path -hold\
    -from [list [get_cells {u_fifo.memory[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][0]$_DFFE_PP__18991}]\
           [get_cells {u_fifo.memory[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][1]$_DFFE_PP__18992}]\
           [get_cells {u_fifo.memory[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][2]$_DFFE_PP__18993}]\
           [get_cells {u_fifo.memory[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][3]$_DFFE_PP__18994}]\
           [get_cells {u_fifo.memory[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][4]$_DFFE_PP__18995}]\
           [get_cells {u_fifo.memory[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][5]$_DFFE_PP__18996}]\
           [get_cells {u_fifo.memory[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][6]$_DFFE_PP__18997}]\
           [get_cells {u_fifo.memory[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[0][7]$_DFFE_PP__18998}]\
           [get_cells {u_fifo.memory[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][0]$_DFFE_PP__18999}]\
           [get_cells {u_fifo.memory[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][1]$_DFFE_PP__19000}]\
           [get_cells {u_fifo.memory[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][2]$_DFFE_PP__19001}]\
           [get_cells {u_fifo.memory[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][3]$_DFFE_PP__19002}]\
           [get_cells {u_fifo.memory[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][4]$_DFFE_PP__19003}]\
           [get_cells {u_fifo.memory[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][5]$_DFFE_PP__19004}]\
           [get_cells {u_fifo.memory[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][6]$_DFFE_PP__19005}]\
           [get_cells {u_fifo.memory[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[1][7]$_DFFE_PP__19006}]\
           [get_cells {u_fifo.memory[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][0]$_DFFE_PP__19007}]\
           [get_cells {u_fifo.memory[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][1]$_DFFE_PP__19008}]\
           [get_cells {u_fifo.memory[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][2]$_DFFE_PP__19009}]\
           [get_cells {u_fifo.memory[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][3]$_DFFE_PP__19010}]\
           [get_cells {u_fifo.memory[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][4]$_DFFE_PP__19011}]\
           [get_cells {u_fifo.memory[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][5]$_DFFE_PP__19012}]\
           [get_cells {u_fifo.memory[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][6]$_DFFE_PP__19013}]\
           [get_cells {u_fifo.memory[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[2][7]$_DFFE_PP__19014}]\
           [get_cells {u_fifo.memory[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][0]$_DFFE_PP__19015}]\
           [get_cells {u_fifo.memory[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][1]$_DFFE_PP__19016}]\
           [get_cells {u_fifo.memory[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][2]$_DFFE_PP__19017}]\
           [get_cells {u_fifo.memory[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][3]$_DFFE_PP__19018}]\
           [get_cells {u_fifo.memory[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][4]$_DFFE_PP__19019}]\
           [get_cells {u_fifo.memory[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][5]$_DFFE_PP__19020}]\
           [get_cells {u_fifo.memory[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][6]$_DFFE_PP__19021}]\
           [get_cells {u_fifo.memory[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[3][7]$_DFFE_PP__19022}]\
           [get_cells {u_fifo.memory[4][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][0]$_DFFE_PP__19023}]\
           [get_cells {u_fifo.memory[4][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][1]$_DFFE_PP__19024}]\
           [get_cells {u_fifo.memory[4][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][2]$_DFFE_PP__19025}]\
           [get_cells {u_fifo.memory[4][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][3]$_DFFE_PP__19026}]\
           [get_cells {u_fifo.memory[4][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][4]$_DFFE_PP__19027}]\
           [get_cells {u_fifo.memory[4][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][5]$_DFFE_PP__19028}]\
           [get_cells {u_fifo.memory[4][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][6]$_DFFE_PP__19029}]\
           [get_cells {u_fifo.memory[4][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[4][7]$_DFFE_PP__19030}]\
           [get_cells {u_fifo.memory[5][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][0]$_DFFE_PP__19031}]\
           [get_cells {u_fifo.memory[5][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][1]$_DFFE_PP__19032}]\
           [get_cells {u_fifo.memory[5][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][2]$_DFFE_PP__19033}]\
           [get_cells {u_fifo.memory[5][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][3]$_DFFE_PP__19034}]\
           [get_cells {u_fifo.memory[5][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][4]$_DFFE_PP__19035}]\
           [get_cells {u_fifo.memory[5][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][5]$_DFFE_PP__19036}]\
           [get_cells {u_fifo.memory[5][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][6]$_DFFE_PP__19037}]\
           [get_cells {u_fifo.memory[5][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[5][7]$_DFFE_PP__19038}]\
           [get_cells {u_fifo.memory[6][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][0]$_DFFE_PP__19039}]\
           [get_cells {u_fifo.memory[6][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][1]$_DFFE_PP__19040}]\
           [get_cells {u_fifo.memory[6][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][2]$_DFFE_PP__19041}]\
           [get_cells {u_fifo.memory[6][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][3]$_DFFE_PP__19042}]\
           [get_cells {u_fifo.memory[6][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][4]$_DFFE_PP__19043}]\
           [get_cells {u_fifo.memory[6][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][5]$_DFFE_PP__19044}]\
           [get_cells {u_fifo.memory[6][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][6]$_DFFE_PP__19045}]\
           [get_cells {u_fifo.memory[6][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[6][7]$_DFFE_PP__19046}]\
           [get_cells {u_fifo.memory[7][0]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][0]$_DFFE_PP__19047}]\
           [get_cells {u_fifo.memory[7][1]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][1]$_DFFE_PP__19048}]\
           [get_cells {u_fifo.memory[7][2]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][2]$_DFFE_PP__19049}]\
           [get_cells {u_fifo.memory[7][3]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][3]$_DFFE_PP__19050}]\
           [get_cells {u_fifo.memory[7][4]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][4]$_DFFE_PP__19051}]\
           [get_cells {u_fifo.memory[7][5]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][5]$_DFFE_PP__19052}]\
           [get_cells {u_fifo.memory[7][6]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][6]$_DFFE_PP__19053}]\
           [get_cells {u_fifo.memory[7][7]$_DFFE_PP_}]\
           [get_cells {u_fifo.memory[7][7]$_DFFE_PP__19054}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_fifo.g_pointer_sync[0].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[1].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[2].u_read_to_write.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[3].u_read_to_write.stage1$_DFF_PN0_}]]
set_false_path -hold\
    -from [get_clocks {fe_clk}]\
    -to [list [get_cells {u_fifo.g_pointer_sync[0].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[1].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[2].u_write_to_read.stage1$_DFF_PN0_}]\
           [get_cells {u_fifo.g_pointer_sync[3].u_write_to_read.stage1$_DFF_PN0_}]]
set_false_path -hold\
    -from [list [get_ports {fe_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {cmd_ready}]
set_load -pin_load 0.0200 [get_ports {res_valid}]
set_load -pin_load 0.0200 [get_ports {res_data[63]}]
set_load -pin_load 0.0200 [get_ports {res_data[62]}]
set_load -pin_load 0.0200 [get_ports {res_data[61]}]
set_load -pin_load 0.0200 [get_ports {res_data[60]}]
set_load -pin_load 0.0200 [get_ports {res_data[59]}]
set_load -pin_load 0.0200 [get_ports {res_data[58]}]
set_load -pin_load 0.0200 [get_ports {res_data[57]}]
set_load -pin_load 0.0200 [get_ports {res_data[56]}]
set_load -pin_load 0.0200 [get_ports {res_data[55]}]
set_load -pin_load 0.0200 [get_ports {res_data[54]}]
set_load -pin_load 0.0200 [get_ports {res_data[53]}]
set_load -pin_load 0.0200 [get_ports {res_data[52]}]
set_load -pin_load 0.0200 [get_ports {res_data[51]}]
set_load -pin_load 0.0200 [get_ports {res_data[50]}]
set_load -pin_load 0.0200 [get_ports {res_data[49]}]
set_load -pin_load 0.0200 [get_ports {res_data[48]}]
set_load -pin_load 0.0200 [get_ports {res_data[47]}]
set_load -pin_load 0.0200 [get_ports {res_data[46]}]
set_load -pin_load 0.0200 [get_ports {res_data[45]}]
set_load -pin_load 0.0200 [get_ports {res_data[44]}]
set_load -pin_load 0.0200 [get_ports {res_data[43]}]
set_load -pin_load 0.0200 [get_ports {res_data[42]}]
set_load -pin_load 0.0200 [get_ports {res_data[41]}]
set_load -pin_load 0.0200 [get_ports {res_data[40]}]
set_load -pin_load 0.0200 [get_ports {res_data[39]}]
set_load -pin_load 0.0200 [get_ports {res_data[38]}]
set_load -pin_load 0.0200 [get_ports {res_data[37]}]
set_load -pin_load 0.0200 [get_ports {res_data[36]}]
set_load -pin_load 0.0200 [get_ports {res_data[35]}]
set_load -pin_load 0.0200 [get_ports {res_data[34]}]
set_load -pin_load 0.0200 [get_ports {res_data[33]}]
set_load -pin_load 0.0200 [get_ports {res_data[32]}]
set_load -pin_load 0.0200 [get_ports {res_data[31]}]
set_load -pin_load 0.0200 [get_ports {res_data[30]}]
set_load -pin_load 0.0200 [get_ports {res_data[29]}]
set_load -pin_load 0.0200 [get_ports {res_data[28]}]
set_load -pin_load 0.0200 [get_ports {res_data[27]}]
set_load -pin_load 0.0200 [get_ports {res_data[26]}]
set_load -pin_load 0.0200 [get_ports {res_data[25]}]
set_load -pin_load 0.0200 [get_ports {res_data[24]}]
set_load -pin_load 0.0200 [get_ports {res_data[23]}]
set_load -pin_load 0.0200 [get_ports {res_data[22]}]
set_load -pin_load 0.0200 [get_ports {res_data[21]}]
set_load -pin_load 0.0200 [get_ports {res_data[20]}]
set_load -pin_load 0.0200 [get_ports {res_data[19]}]
set_load -pin_load 0.0200 [get_ports {res_data[18]}]
set_load -pin_load 0.0200 [get_ports {res_data[17]}]
set_load -pin_load 0.0200 [get_ports {res_data[16]}]
set_load -pin_load 0.0200 [get_ports {res_data[15]}]
set_load -pin_load 0.0200 [get_ports {res_data[14]}]
set_load -pin_load 0.0200 [get_ports {res_data[13]}]
set_load -pin_load 0.0200 [get_ports {res_data[12]}]
set_load -pin_load 0.0200 [get_ports {res_data[11]}]
set_load -pin_load 0.0200 [get_ports {res_data[10]}]
set_load -pin_load 0.0200 [get_ports {res_data[9]}]
set_load -pin_load 0.0200 [get_ports {res_data[8]}]
set_load -pin_load 0.0200 [get_ports {res_data[7]}]
set_load -pin_load 0.0200 [get_ports {res_data[6]}]
set_load -pin_load 0.0200 [get_ports {res_data[5]}]
set_load -pin_load 0.0200 [get_ports {res_data[4]}]
set_load -pin_load 0.0200 [get_ports {res_data[3]}]
set_load -pin_load 0.0200 [get_ports {res_data[2]}]
set_load -pin_load 0.0200 [get_ports {res_data[1]}]
set_load -pin_load 0.0200 [get_ports {res_data[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {res_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cmd_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_q[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.0000 [current_design]
