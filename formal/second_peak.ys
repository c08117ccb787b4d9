read_slang --top peak_tracker gold/peak_tracker.sv
proc
expose w:read_pending w:read_phase w:candidate_valid w:candidate_phase w:peak2_found
rename peak_tracker peak_tracker_gold
design -stash gold

read_slang --top peak_tracker gate/peak_tracker.sv
proc
expose w:read_pending w:read_phase w:candidate_valid w:candidate_phase w:peak2_found
rename peak_tracker peak_tracker_gate
design -stash gate

design -copy-from gold -as peak_tracker_gold peak_tracker_gold
design -copy-from gate -as peak_tracker_gate peak_tracker_gate
read_verilog -sv -formal second_peak_contract.sv
read_verilog -sv -formal second_peak_env.sv
hierarchy -top second_peak_env
proc
flatten
memory_map
opt_clean
setundef -zero -init
stat
write_rtlil miter.il
