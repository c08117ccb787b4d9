read_slang --top peak_tracker gold/peak_tracker.sv
proc
expose w:read_pending w:read_phase w:candidate_valid w:candidate_phase w:peak2_found
design -stash tracker

read_slang --top sequencer gold/sequencer.sv
proc
expose w:search_ready w:peak_issue w:block_active w:fill_full w:fill_active w:fill_block w:fill_interval
expose w:eval_block w:eval_interval w:final_block w:search_delay w:abort_timer w:abort_loaded w:block_cycle
design -copy-from tracker -as peak_tracker peak_tracker
read_verilog -sv -formal second_peak_contract.sv
read_verilog -sv -formal second_peak_sequencer.sv
hierarchy -top second_peak_sequencer
proc
flatten
memory_map
opt_clean
setundef -zero -init
stat
write_rtlil miter.il
