include = ["signoff/acq_engine_125.limits.toml", "signoff/acq_engine.power.toml"]
name = "acq_engine_fix_moved"
design = "build/design/acq_engine_fix_moved.json"

# the planted copy of revision A with one of its spare cells moved by a site, which frozen must refuse
[files]
synth = "build/planted_synth/1_synth.v"
odb = "build/planted_moved/6_final.odb"
gds = "build/planted_moved/6_final.gds"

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

# revision A's routed database is the start, and the fix is made in metal from its spare cells
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only fix: every cell stays where revision A placed it, and only wires and vias change"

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
