# Revision B of the functional mode. It is read after constraints/func.sdc, whose clocks, derates,
# drivers, loads and exceptions stand, and replaces the maximum delays of the command and result
# streams. The minimum delays of 0 ns are kept.

# command and result streams at half the core period, rounded up to 50 ps (4.35 ns at 8.695 ns, 4.0 ns at
# 8.0 ns), with port_budget and core_period from constraints/func.sdc
set revision_b_budget [port_budget 0.5 $core_period]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $revision_b_budget [get_ports {cmd_data[*] cmd_valid res_ready}]
set_output_delay {*}$core -max $revision_b_budget [get_ports {cmd_ready res_data[*] res_valid}]
