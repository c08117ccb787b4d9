include = ["signoff/acq_engine_125.limits.toml", "signoff/acq_engine.power.toml"]
name = "acq_engine_125"
design = "build/design/acq_engine_125.json"

# release 2.0: revision A, timed in the 125 MHz grade
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# the core period of the grade, which the SDC reads
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the runs of release 1.3's fixes, beyond the twelve that the bench holds
[[extra_bench]]
top = "acq_engine_tb"
files = ["tb/acq_engine_tb.sv"]
plusargs = ["+test=no_code", "+test=fe_start"]

# START decisions at distances across both 16-bit halves of S - N, with N
# walked past 2^15 and 2^16
[[extra_bench]]
top = "start_distance_tb"
files = ["tb/start_distance_tb.sv"]
plusargs = ["+test=distance"]

# clock-domain crossings
# In shift mode scan_mode bypasses every reset synchronizer and the tester holds both resets released,
# so the resets reach the registers directly and only the chains shift.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "fe_rst_n"]
reason = "shift mode bypasses the reset synchronizers, and the resets are held released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["fe_rst_n"]
to = ["u_fe_reset_seen.stage1"]
reason = "the front-end reset is sampled as data in the clk domain by a two-stage synchronizer, for the status register"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
to = ["u_fifo.g_pointer_sync*.u_write_to_read.stage1", "u_fifo.g_pointer_sync*.u_read_to_write.stage1"]
reason = "the sample FIFO's Gray pointers change one bit at a time and pass two-stage synchronizers into the other domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage*", "u_wr_reset_sync.stage*", "u_fe_reset_sync.stage*"]
reason = "the core reset is asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fe_rst_n"]
to = ["u_fe_reset_sync.stage*"]
reason = "the front-end reset is asserted asynchronously and released through the fe_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["sample_i", "sample_q"]
reason = "a FIFO word is written two core cycles before the synchronized write pointer lets the read side take it"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

# hand-off views that the chip integrates, committed as the build writes them
[[rebuilt]]
committed = "handoff/revision_a/acq_engine.lef"
built = "build/handoff/acq_engine.lef"

[[rebuilt]]
committed = "handoff/revision_a/acq_engine_slow.lib"
built = "build/handoff/acq_engine_slow.lib"

[[rebuilt]]
committed = "handoff/revision_a/acq_engine_fast.lib"
built = "build/handoff/acq_engine_fast.lib"

[[rebuilt]]
committed = "handoff/revision_a/acq_engine_125_func.sdc"
built = "build/handoff/acq_engine_125_func.sdc"

[[rebuilt]]
committed = "handoff/revision_a/acq_engine_125_shift.sdc"
built = "build/handoff/acq_engine_125_shift.sdc"

# scan chains in shift order, for chip test
[[rebuilt]]
committed = "handoff/revision_a/acq_engine_scan_chains.txt"
built = "build/handoff/acq_engine_scan_chains.txt"
