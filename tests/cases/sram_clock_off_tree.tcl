set database $::env(TARGETS_DB)
set out_dir $::env(FLOW_DIR)/own/fault
file mkdir $out_dir
read_db $database

# the code SRAM's clock pin taken off its tree leaf and hung on the clock port
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm A_CLK]
        $pin disconnect
        $pin connect $clock
        puts "sram_clock_off_tree: [$inst getName]/A_CLK on [$clock getName]"
    }
}

write_db $out_dir/sram_clock_off_tree.odb
