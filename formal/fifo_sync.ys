read_slang --top acq_engine gold/sync_2ff.sv gold/reset_sync.sv gold/clock_gate.sv gold/sram_1p_512x32.sv gold/sram_2p_512x32.sv gold/sample_fifo.sv gold/weight_reg.sv gold/code_gen.sv gold/add_tree.sv gold/peak_tracker.sv gold/acq_slice.sv gold/cmd_decoder.sv gold/sequencer.sv gold/result_if.sv gold/acq_engine.sv models.sv
proc

# the read side's outputs replace the ports, so only the fifo and its resets remain
expose w:sample_incoming w:fifo_data
delete -port o:cmd_ready o:res_data o:res_valid o:scan_out
opt_clean -purge
rename acq_engine gold
design -stash gold

read_slang --top acq_engine gate/sync_2ff.sv gate/reset_sync.sv gate/clock_gate.sv gate/sram_1p_512x32.sv gate/sram_2p_512x32.sv gate/sample_fifo.sv gate/weight_reg.sv gate/code_gen.sv gate/add_tree.sv gate/peak_tracker.sv gate/acq_slice.sv gate/cmd_decoder.sv gate/sequencer.sv gate/result_if.sv gate/acq_engine.sv models.sv
proc

# the read side's outputs replace the ports, so only the fifo and its resets remain
expose w:sample_incoming w:fifo_data
delete -port o:cmd_ready o:res_data o:res_valid o:scan_out
opt_clean -purge
rename acq_engine gate
design -stash gate

# miter
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
memory_map
opt_clean
setundef -zero -init
stat
write_rtlil miter.il
