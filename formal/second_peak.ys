read_slang --top peak_tracker gold/peak_tracker.sv
rename peak_tracker peak_tracker_gold
design -stash gold

read_slang --top peak_tracker gate/peak_tracker.sv
rename peak_tracker peak_tracker_gate
design -stash gate

# one sequencer, whose look at the trackers the observer needs
read_slang --top sequencer gold/sequencer.sv
proc
expose w:search_ready w:peak_issue
design -copy-from gold -as peak_tracker_gold peak_tracker_gold
design -copy-from gate -as peak_tracker_gate peak_tracker_gate
read_verilog -sv -formal second_peak_observer.sv
hierarchy -top second_peak_observer
proc
flatten
memory_map
opt_clean
setundef -zero -init
stat
write_rtlil miter.il
