read_slang --top acq_slice gold/sync_2ff.sv gold/clock_gate.sv gold/sram_2p_512x32.sv gold/add_tree.sv gold/peak_tracker.sv gold/acq_slice.sv models.sv
proc
cd acq_slice

# partial sums and read words become inputs
rename g_rail[0].partial partial_i
rename g_rail[1].partial partial_q
rename u_coh_ram.u_macro.read_word coh_read_word
rename u_nc_ram.u_macro.read_word nc_read_word
expose -input w:partial_i w:partial_q w:coh_read_word w:nc_read_word

# sram pins become outputs
rename u_coh_ram.u_macro.read coh_read
rename u_coh_ram.u_macro.A_ADDR coh_read_addr
rename u_coh_ram.u_macro.write coh_write
rename u_coh_ram.u_macro.B_ADDR coh_write_addr
rename u_coh_ram.u_macro.B_DIN coh_write_data
expose w:coh_read w:coh_read_addr w:coh_write w:coh_write_addr w:coh_write_data
rename u_nc_ram.u_macro.read nc_read
rename u_nc_ram.u_macro.A_ADDR nc_read_addr
rename u_nc_ram.u_macro.write nc_write
rename u_nc_ram.u_macro.B_ADDR nc_write_addr
rename u_nc_ram.u_macro.B_DIN nc_write_data
expose w:nc_read w:nc_read_addr w:nc_write w:nc_write_addr w:nc_write_data

opt_clean -purge
cd ..
rename acq_slice gold
design -stash gold

read_slang --top acq_slice gate/sync_2ff.sv gate/clock_gate.sv gate/sram_2p_512x32.sv gate/add_tree.sv gate/peak_tracker.sv gate/acq_slice.sv models.sv
proc
cd acq_slice

# partial sums and read words become inputs
rename g_rail[0].partial partial_i
rename g_rail[1].partial partial_q
rename u_coh_ram.u_macro.read_word coh_read_word
rename u_nc_ram.u_macro.read_word nc_read_word
expose -input w:partial_i w:partial_q w:coh_read_word w:nc_read_word

# sram pins become outputs
rename u_coh_ram.u_macro.read coh_read
rename u_coh_ram.u_macro.A_ADDR coh_read_addr
rename u_coh_ram.u_macro.write coh_write
rename u_coh_ram.u_macro.B_ADDR coh_write_addr
rename u_coh_ram.u_macro.B_DIN coh_write_data
expose w:coh_read w:coh_read_addr w:coh_write w:coh_write_addr w:coh_write_data
rename u_nc_ram.u_macro.read nc_read
rename u_nc_ram.u_macro.A_ADDR nc_read_addr
rename u_nc_ram.u_macro.write nc_write
rename u_nc_ram.u_macro.B_ADDR nc_write_addr
rename u_nc_ram.u_macro.B_DIN nc_write_data
expose w:nc_read w:nc_read_addr w:nc_write w:nc_write_addr w:nc_write_data

opt_clean -purge
cd ..
rename acq_slice gate
design -stash gate

# miter
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
memory_map
opt_clean
setundef -zero -init
stat
write_rtlil miter.il
