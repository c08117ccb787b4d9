# Matheson-ACQ revision A in the 125 MHz speed grade, the specification's limits
# Everything but the core clock and the command and result budgets (40% of the core period) is as at 115 MHz.
kind = "block"
kit = "ihp-sg13g2"

# about 33,000 cells planned; the ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 61.09
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# command and result streams, 40% of the 8.0 ns period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# sample input on fe_clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 27.0]

# scan shift at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# code-Doppler hypotheses held at the full sample rate
[[goal]]
figure = "bench_hypotheses"
min = 2048

# the outline of the 115 MHz grade: the same die for a drop-in
[[goal]]
figure = "die_area_um2"
max = 4215000
